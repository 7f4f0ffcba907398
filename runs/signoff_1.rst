First whole sign-off
====================

Run ``signoff-1``: the sign-off command on a snapshot of layout ``route-7``
(flow of commit 8feb73f, RTL of commit 2083296), six cores, 46 minutes.

.. code-block:: text

   PASS  lock design size bench coverage placement antenna grid slack corners
         macros routing exceptions constrained goals
   ERROR rtl structure equiv crossings power ir gatesim(final)
         final.v: Cannot add cell `\clk_core_trunk_0' because a signal with
         the same name was already created
   FAIL  parasitics   3 of 135115 loaded nets have no or partial parasitics:
                      clk_core_trunk_0, clk_core_trunk_1, clk_core_trunk_2
   FAIL  electrical   19 pins over; worst ...obuf_din0[7]/SCE 0.7849 ns (at most 0.75)
   FAIL  clocks       slew/func/tt_025C_1v80: 168.38 ps (at most 150), 3 of 17705 pins
   FAIL  sdc          input_delay/func: scan_in[*]: no [[timing.port]] gives input_ns
   FAIL  lvs          gds/macros: 2 macros differ from their own GDS files
   FAIL  drc          rule/npc.2: 39
   FAIL  mutants      all: 23 of 30 caught (at least 26)
   figures: setup_slack_ns=0.38454 hold_slack_ns=0.084253 bench_frame_cycles=391.5
            synth_cells=102480 cell_area_um2=1377500 wire_length_um=7506500

Causes and fixes:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - netlist checks, parasitics
     - Each clock trunk buffer and its output net had the same name, which a Verilog netlist cannot hold.
     - The nets are named apart (commit ff5c3e9).
   * - lvs gds/macros
     - The GDS stream kept the SRAMs' LEF abstracts, so both SRAM cells held only their pins.
     - The SRAM layouts are read over their abstracts; both cells now equal the kit's GDS layer by layer (commit 01b571c).
   * - drc npc.2
     - All 39 markers lie at an and2_0 beside a decap (31) or a logic cell (8); its implant outline leaves a notch.
     - and2_0 is never used, in synthesis or repair.
   * - sdc
     - The specification gives scan ports no budget in functional mode, and the check wants one behind every delay.
     - The project's configuration gives them the output stream's 4.8 ns (commit 2221636).
   * - electrical
     - scan_en sits under case analysis after stitching, so later repairs never revisit its tree.
     - Repair with the case lifted on scan_en after global routing.
   * - clocks
     - Three register clock pins at the end of long leaf wires, 168 ps at the typical corner.
     - Leaf wires shortened and the tree built to the slew limit at the slow corner.
   * - mutants
     - The seven survivors change nothing visible at the ports.
     - Listed in signoff/pending.

Not judged in this run because of the netlist fault: equivalence,
crossings, structure, power and static IR drop.
