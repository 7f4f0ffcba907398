ECO revision
============

The ECO revision reads ``s_axis_tlast`` and ends an utterance at its marked
frame, as the specification's section ECO revision describes. The frozen RTL
in ``rtl/`` stays as it is, so that make rebuilds the base database from it.
The change is the patch ``eco/rtl.patch``, which make applies to a copy in
``build/eco/rtl/``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``rev_addr``
     - The per-stream register ``top`` counts the newest frame begun (127
       after a reset or a clear) instead of holding ``base + 35``. A pass
       starts at ``base + 35``, or at ``top`` when that is lower, so the last
       passes of a marked utterance start at its last frame ``t_e``.
   * - ``chunk_seq``
     - Samples ``s_axis_tlast`` with beat 7, marks the stream as ending,
       holds the input, issues the ending stream's remaining passes after
       every queued pass, and requests the stream's restart when its last
       pass is issued. While the encoder is disabled, that restart, once it
       waits for forward steps of its stream, no longer counts in
       ``STATUS.BUSY``, and neither does a restart behind it.
   * - ``blstm_enc``
     - Connections only: ``s_axis_tlast`` to ``chunk_seq``, and the input
       beat signals to ``rev_addr``.

The top level is the third file because neither the pin nor the beat
signals reach the two modules in the base revision.

End of utterance
----------------

A frame whose beat 7 is taken with ``s_axis_tlast`` high is the last frame
``t_e`` of its stream's utterance. The input register lowers
``s_axis_tready`` at that edge, since ``s_axis_tlast`` is read from the pin
in the cycle of beat 7, and the input then stays held for both streams.
Because no frame is taken after the mark, the passes that it makes ready
come after every pass already queued, and they are issued from
``rev_addr``'s stream registers once the pass queue is empty. The pass whose
first step writes its output slot is the last one, and its issue requests
the restart. The restart then waits, as a host restart does, for the running
work of the stream and for every frame up to ``t_e`` to be sent.

``RESTART_x`` reads 1 from the cycle after the mark until the restart ends.
A write of 1 in that time leaves the pending passes in place. While the
encoder is disabled the passes not yet issued and the restart wait for the
next enable without holding ``STATUS.BUSY``, and a pass already running
completes with the forward steps that it needs.

Hooks the base lacks
--------------------

- The base revision counts a stream's frames only inside ``ring_ctrl``. Since
  ``top`` always equals ``base + 35`` there, its seven flops per stream are
  reused as the frame count. Their reset value becomes 127, so synthesis
  names them anew.
- The choice between ``base + 35`` and ``top`` is held in a flop per stream,
  ``short``, loaded from the next values of ``top`` and ``base``. With the
  subtract and compare in the read address path, the routed revision missed
  setup by up to 6 ns before repair and needed more than 300 new cells to
  close.
- ``ring_ctrl`` advances its reverse count by a whole chunk at every pass,
  so after a short last pass the count of unsent frames never reaches
  zero. The restart of an ending stream therefore waits for an empty
  forward queue and no frame ready to send, which ``chunk_seq`` already
  sees, and ``ring_ctrl`` is left unchanged.

The five new flops are ``ending[1:0]`` and ``last_sampled`` in ``chunk_seq``
and ``short`` of each stream in ``rev_addr``.

Physical change
---------------

The revision is made in the metal and via layers alone, from the spare cells
of the routed base (specification, section Spare cells). Its netlist is the
patched RTL synthesized with the base script, with every flop swapped for its
scan twin (``flow/eco_netlist.tcl``). Four steps follow.

#. ``flow/eco_patch.tcl`` takes that netlist into a scratch copy of the
   routed base and writes the change by signal: every input pin of a base
   cell that another output now drives, and every new cell with the outputs
   that drive its inputs. Base gates whose inputs change are taken into the
   patch too, and their copies take over all their loads, so that the patch
   does not pass back and forth between spares and the base gates. Scan pins
   and the chain port buffers are left out, since the chains stay as they
   are.
#. ``flow/eco_map.py`` writes the new logic as a module of assignments, which
   synthesis maps onto the spare types alone (``tools/spare_map.tcl``)
   against the base's times at the module's edges: ``flow/eco_times.tcl``
   reads when each base signal that the patch reads arrives and when each
   base pin that it drives is required, on the routed base's extraction at
   ss. The mapped netlist becomes a list of edits.
#. ``flow/eco.tcl`` carries the edits out on the routed base. Each new cell
   takes the free spare of its function, of any drive, with the least wire
   to its placed neighbours within 600 um, a new register the spare flop of
   its reset kind on the same clock gate or port. Constants come from the
   nearest spare tie, and ``s_axis_tlast`` from the buffer that the base
   keeps beside its pin. The cells then move among the free spares to
   shorten their nets, first by wire, with the wire that a cell drives
   counted again over its drive strength, and then in two rounds timed on
   placement estimates, in which the nets of failing paths weigh more. A
   weak spare on a long net moves onto a stronger spare nearby, and a long
   net or a base net that the patch lengthened gets one spare buffer. The
   touched nets are routed again, and routed rounds give the drivers on
   failing setup paths a stronger spare, hand a weak base gate's function to
   a stronger spare beside it, or strengthen the net's buffer, and put a
   spare delay cell ahead of patch pins that miss hold. A taken spare that
   is given up goes back to its cluster's tie, and a base gate that is given
   up keeps its place with its inputs on the nearest tie.
#. The script fails if any cell of the base, fill included, is added,
   removed, moved or resized, and stops before any edit, naming the kinds
   that it lacks, when the spares in reach cannot cover the patch.

Base cells that the change leaves without loads stay in place, on their old
inputs. The eight ``top`` flops whose reset value turns to 1 stay in their
chains and drive only their scan successors, and their spare successors take
over their loads. Every new register therefore sits in a base chain at its
spare's place, and the revision's chains are those of the base.

Make targets
------------

``eco/eco.mk`` runs from the repository root, included by the Makefile.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``eco-rtl``
     - Copies ``rtl/`` to ``build/eco/rtl/`` and applies the patch with no
       fuzz. A hunk that does not apply fails the target and leaves no copy.
   * - ``eco-bench``
     - Builds the testbench on the patched copy and runs it with
       ``+revision=eco``, which compares with ``expect_eco.hex``.
   * - ``eco-synth``
     - Synthesizes the patched copy into ``build/eco/synth/``.
   * - ``eco-layout``
     - The revision's netlist and the script on the routed base database,
       then GDS, extraction per corner and timing per corner and mode in
       ``build/eco/final/``.
   * - ``eco-timing-paths``
     - The three worst setup and hold paths with their floorplan regions,
       in ``build/eco/final/worst_paths.txt``.
   * - ``eco-handoff``
     - GDS, LEF, netlist, constraints, and timing models and parasitics at
       three corners in ``build/eco/handoff/``.
   * - ``eco-check-scan``
     - The scan shift simulation of the routed netlist through the base
       chains, which the revision keeps.
   * - ``eco-spares-selftest``
     - The revision script on a patch that asks for ten copies of each new
       register, which must stop with what the spares in reach lack.
   * - ``eco``
     - The bench runs, the layout, the hand-off views and the design
       description that the sign-off configuration reads.

The revision's sign-off configuration is ``signoff/blstm_enc_eco.toml``, with
the base limits, a ``[frozen]`` table on the base layout that keeps placement
and base layers with no exception and names the layers that the change
leaves as they are (via4 and met5), and the goal of at most 300 cells added or moved, which now reads 0. The
sign-off compares the routed revision register by register with a copy of
the synthesized revision whose new registers, and the bits of ``top`` whose
reset value changes, are named after the spare flops that hold them
(``eco/spare_names.py``, from the script's record ``build/eco/route/registers.txt``),
since a change in metal renames no cell. ``make equiv-eco`` proves the routed
netlist of the revision equal to the patched RTL.

The midpass and workload runs send no end marks, so they run as in the base
revision and compare with ``expect_base.hex``; the workload run gives the
revision's power figure. Every other case has an ``expect_eco.hex``. A host
restart in the runs that write one either follows the automatic restart or
joins it.
