Notch abstract
==============

The specification puts the chip's feature front end in the notch of the
block, the 1140 x 950 um corner that the L leaves free at the northeast. The
block's LEF gave only the bounding box as the macro size, so a chip could
route through the notch but place nothing there. The abstract now carries the
L as its outline on an overlap layer, which the project defines in a LEF of
its own because the kit's technology LEF has none, and the views add a step
that opens the notch to the chip's placement. These runs show whether the
layout tool honours the outline and check the delivered views on a small top
level (``make check-abstract``, script ``scripts/abstract_check.tcl``, build
folder ``build/blstm_enc/abstract_check``), at four threads.

Top-level floorplan
-------------------

The check reads only the kit's technology LEF, the overlap layer (as a
technology LEF, after the kit's), the kit's cell LEF and the block's LEF. No
SRAM view and no Liberty file is needed. The die is 3600 x 2500 um with rows
of ``unithd`` over all of it, and the block is placed at the origin in R0 as
a fixed macro. After the notch step, tap cells are inserted every 14 um. A
generated front end of 35 lanes (the 32 data bits, ``tvalid``, ``tlast`` and
``tuser`` of ``s_axis``), each of five flop and buffer stages, runs from
input pins on the north die edge above the notch to the block's feature pins
on the notch edge. Its 350 cells belong to a region that is the notch, and
they are placed by the global and then the detailed placer. The check then
requires that every one is placed, that ``check_placement`` finds no fault,
and that every cell lies inside the notch and off the L. Each run takes under
a second.

Cause
-----

The layout tool reads the overlap layer only when its LEF is read as a
technology LEF. Read as a cell library, the layer is dropped with a warning,
and the abstract's outline then names an undefined layer. Once the layer is
read, the outline stays on the block's master as two rectangles, but no step
of the placement uses it:

- Row cutting, alone or within tap insertion, cuts every row around the
  whole bounding box, so the notch keeps no row.
- With the rows left uncut, global placement of the notch region stops for
  want of free rows, and 350 cells put in the notch by hand are moved out of
  it by detailed placement, 486 um on average and 866 um at most.
- The same holds with the block's placement status locked or cover, and with
  its class ``BLOCK SOFT`` or ``BLOCK BLACKBOX``. Hard placement blockages do
  not cut rows.
- Only a master of class ``COVER`` or ``RING`` is skipped by both placers.

Fix
---

The abstract keeps its class ``BLOCK``, its size and its obstructions on li1
to met4, and adds the outline as a polygon on the layer ``OVERLAP``. The step
``blstm_enc_notch.tcl`` (procedure ``open_notch``, from
``flow/open_notch.tcl``) is run by the chip after the block is placed and
before taps are inserted or rows are cut. It reads the outline from the
placed block, cuts the rows to it grown by a halo, sets hard placement
blockages over the same rectangles and marks the block's master as a cover
macro. The check uses a halo of 5 um, the margin that the block keeps inside
its own outline. Without overlap shapes the step keeps the whole bounding box
closed, so the abstract's old form leaves the notch shut, as it did.

.. list-table::
   :header-rows: 1

   * - abstract
     - notch step
     - rows in the notch
     - front end in the notch
     - ``check_placement``
     - check
   * - old form: no outline (self-test, ``plain``)
     - yes
     - 0
     - 0 of 350, none placed
     - faults on all 350
     - FAIL
   * - outline widened to the bounding box (self-test, ``box``)
     - yes
     - 0
     - 0 of 350, none placed
     - faults on all 350
     - FAIL
   * - delivered, base revision
     - no
     - 0
     - 0 of 350, none placed
     - faults on all 350
     - FAIL
   * - delivered, base revision
     - yes
     - 346 rows, 853,236 sites
     - 350 of 350
     - no faults
     - PASS
   * - delivered, end-of-utterance revision
     - yes
     - 346 rows, 853,236 sites
     - 350 of 350
     - no faults
     - PASS

The check on the delivered base views:

.. code-block:: text

   overlap shapes of blstm_enc: 2 0.000 0.000 3420.000 1400.000, 0.000 1400.000 2280.000 2350.000
   rows in the notch: 346 with 853236 sites
   front end cells: 350
   check_placement: no faults
   front end cells placed in the notch: 350 of 350
   abstract check: PASS

The front end was placed between x 2616 and 2999 um and y 1708 and 2119 um,
between its pins and the block's. The self-test on the two bounding-box
forms:

.. code-block:: text

   box: FAIL overlap outline covers 8037000 um2, the L 6954000 um2
   box: FAIL no rows in the notch
   box: FAIL global placement: GPL-0303
   box: FAIL detailed placement: DPL-0036
   box: FAIL check_placement: DPL-0033
   box: FAIL 350 front end cells are not placed
   box: abstract check: FAIL (6)
   plain: FAIL overlap outline covers 0 um2, the L 6954000 um2
   plain: FAIL no rows in the notch
   ...
   plain: abstract check: FAIL (6)
   selftest: the check failed on both bounding-box forms

The run without the step ended with the same placement failures behind the
line ``FAIL no rows in the notch``, after the row cutting had removed the
notch with the bounding box.

Not checked
-----------

- Routing to the block. One trial routed the placed front end: the detailed
  router left 212 violations (125 metal spacing, 87 shorts), all at the
  block's pins, 208 of them at the ``s_axis`` pins on the notch edge and 4
  at ``clk_core``. The result was the same to the byte with the block left a
  block for routing, so the step does not cause them. They lie between the
  wires entering the pins and the obstructions around the pin cut-outs, and
  the trial's router had none of the platform's further rules. Neither cause
  was pursued.
- The chip's power grid over the block while its master is a cover macro,
  clock tree synthesis, timing repair and filler insertion in the notch.
- The placers of another tool. OpenROAD, with the overlap layer in a
  run-time copy of the technology LEF, kept hand-placed cells in the notch
  in detailed placement, but its global placement left 142 of the 350 region
  cells outside the notch, and its placement check flagged the block.
