End-of-utterance revision on the routed base database
=====================================================

Run ``eco-1``: the revision's script (commit 0c5a90d, the same layout after
the hook change of commit 6425a40, byte for byte) on the routed database of
run ``route-9``, then the sign-off command on ``signoff/blstm_enc_eco.toml``,
six cores, 64 minutes, with ``--record``, and its ``--only power,ir`` rerun
after the workload was named as the revision's run.

Before the patch registered the choice of pass start, the first script on
the routed database missed setup by 6.42 ns on the ring read address path
(``u_rev_addr`` base to ``g_ring[0].u_ring_ctrl.address_index``), through the
new subtract, compare and mux, and the repair needed 712 new cells with the
base cells held, or 264 added and 76 moved with them free, both over the
limit of 300. The registered choice, loaded from the next values of ``top``
and ``base``, moved the subtract off that path; a form that added the frame
increment ahead of the subtract missed by 15 ps through its carry chain, and
the increment was folded into the compares. The last miss of 21 ps, on
``u_rev_addr.run_write``, closed in the script's repair on extracted wires,
once that repair aimed 0.07 ns high: its own timing read 0.05 ns more slack
than the final extraction.

.. code-block:: text

   PASS  lock design size bench structure grid antenna coverage crossings
         placement equiv macros parasitics electrical slack corners frozen
         exceptions clocks constrained sdc routing gatesim rtl lvs drc goals
   FAIL  mutants     all: 25 of 30 caught (at least 26)
   ERROR power, ir   power.workload is plusargs, or one of the bench's runs
   figures: setup_slack_ns=0.25002 hold_slack_ns=0.092023 eco_cells=281
            cells_added=267 cells_moved=14 cells_removed=43 cells_resized=32

   --only power,ir:  power_mw=327.38 ir_drop_pct=0.231

The power and drop items failed to run because the configuration named the
base revision's workload run; with the revision's run name both pass. The
mutant row was added to ``signoff/pending``. ``make equiv-eco`` proved the
routed netlist equal to the patched RTL in 8 seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - base, signoff-3
     - revision, eco-1
   * - setup slack, func ss
     - +0.328 ns
     - +0.250 ns
   * - hold slack, worst
     - +0.092 ns
     - +0.092 ns
   * - cells added, moved (limit 300)
     -
     - 267, 14
   * - registers
     - 17,705
     - 17,710
   * - power, workload window
     - 327.3 mW
     - 327.4 mW
   * - static drop
     - 0.23%
     - 0.23%
   * - clock tree
     -
     - unchanged but for 21 sinks: five new registers and eight bits of ``top``, four a stream, renamed by their reset value
   * - mutants
     - 23 of 30
     - 25 of 30
