Integration notes
=================

``blstm_enc`` is delivered as a hard block for the chip's top level: GDS, LEF,
a timing model per corner, the netlist, parasitics and the constraints of both
modes. ``make`` builds all of them from the repository, for the base
revision into ``build/blstm_enc/handoff`` and for the end-of-utterance
revision into ``build/eco/handoff``. Both revisions have the same outline,
pins, grid and clock tree, so either can replace the other at the top without
a change there; the end-of-utterance revision reads ``s_axis_tlast``, which
the base revision leaves unread.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``blstm_enc.gds``
     - the block with the kit cells and the SRAM layouts merged
   * - LEF
     - ``blstm_enc.lef``
     - the bounding box as the macro size, with the L drawn by obstructions on li1 to met4 because the kit's technology LEF has no overlap layer (the chip can route through the notch but cannot place cells there), pins cut out of the obstructions by the layer spacing, and the supply pins where the chip's met5 straps cross the met4 straps
   * - Liberty
     - ``blstm_enc_<corner>.lib``
     - one timing model per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) in functional mode, written from the routed block and that corner's parasitics, with the clock tree in its arcs and no driving cell on the ports
   * - netlist
     - ``blstm_enc.v``
     - Verilog of the routed block with scan, without tap, decap and fill cells
   * - SPEF
     - ``blstm_enc_<corner>.spef``
     - parasitics per corner, extracted with the kit's maximum, nominal and minimum RC rules for the slow, typical and fast corner
   * - SDC
     - ``blstm_enc_func.sdc``, ``blstm_enc_shift.sdc``
     - the constraints of both modes, as in ``constraints/``

The SRAM macros have a typical-only Liberty view. Every figure that rests on
it, SRAM timing and the SRAM share of power and drop, is an estimate, and the
block's timing models carry the 10% derate that the constraints give those
macros.

Clocks and resets
-----------------

``clk_core`` (9.62 ns) and ``clk_reg`` (40 ns) are asynchronous and enter on
the west edge. The top must not time paths between them beyond the block's
own ``set_max_delay`` of one core period. Both resets are asserted
asynchronously and released inside the block, and each must be held low for
at least 160 ns with both clocks running.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay outside the block
   * - ``s_axis_*``
     - ``clk_core``
     - 3.9 ns
   * - ``m_axis_*``
     - ``clk_core``
     - 4.8 ns
   * - ``reg_*``
     - ``clk_reg``
     - 22 ns
   * - ``scan_*``, in shift mode
     - either, 40 ns
     - 20 ns

Budgets count from the mean clock arrival at the block's registers, so the
top's clock tree must bring both clocks to the block's clock pins with the
insertion delay the timing model states. The delivered SDC files take that
arrival from the sign-off command's helper (``at_mean_arrival``), which the
top must replace with its own clock arrival at the block.

Power
-----

The block's grid ends on met4 straps (1.6 um wide, 54.4 um pitch, vertical).
The chip's met5 straps are assumed horizontal, 3.1 um wide, every 180 um from
y = 90 um in block coordinates, with vias at every crossing. The block's
supply pins are exactly those crossings, so the chip grid must keep that pitch
and offset over the block. The block's static drop was judged with its feed
points there, and the chip's own drop adds to it, so the top's budget must
leave room for the block's share. Nothing of the block is on met5, and met5 may pass over the
whole block.

Scan
----

The block has 16 scan chains, 15 on ``clk_core`` and one on ``clk_reg``, with
muxed-D flops. In shift mode ``scan_en`` and ``scan_mode`` are 1 and both
clocks run at 40 ns. In functional mode both must be 0.

Base and ECO revisions
----------------------

The base revision ignores ``s_axis_tlast``: the front end pads each utterance
with zero frames to a whole number of chunks plus 12, and the host restarts
the stream after its last output frame. The ECO revision reads the mark, ends
the utterance at the marked frame and needs neither padding nor a host
restart. Macros, pins, grid and clock tree are the same in both.
