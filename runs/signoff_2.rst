Second whole sign-off, and the closure runs after it
====================================================

Run ``signoff-2``: the sign-off command on layout ``route-8`` (RTL of commit
2083296, flow of commit d24a18e, without and2_0), six cores, 57 minutes,
with ``--record``.

.. code-block:: text

   PASS  lock design size bench structure coverage antenna placement equiv
         grid parasitics slack corners macros exceptions constrained clocks
         sdc routing gatesim lvs drc goals
   FAIL  crossings   u_core_reset_sync.q (clk_core) to u_reg_if.u_sync_core_up.q: no [[crossing]] entry
   FAIL  electrical  slew: 2 pins over; worst load_slew31797/A 0.7528 ns (at most 0.75)
   FAIL  power       the workload runs clk_reg at 7.3 ns, and mode func signs it off at 40 ns
   ERROR ir          the workload's power is not known
   FAIL  rtl         344 of 17661 registers' next states differ; 12 registers of the RTL have no partner: u_out_align.tag_word[*]
   FAIL  mutants     all: 23 of 30 caught (at least 26)
   figures: setup_slack_ns=0.16207 hold_slack_ns=0.091193 synth_cells=102750
            cell_area_um2=1415450 wire_length_um=7298800

Every DRC, LVS, antenna, grid, slack and clock item passed. The fixes that
followed, each checked by an ``--only`` run on the same layout:

.. list-table::
   :header-rows: 1

   * - item
     - fix
     - check
   * - crossings
     - the core reset's crossing into the register side listed as a reset crossing
     - ``--only power,ir,crossings``: 9 of 9
   * - power, ir
     - the power run loads weights at the specified 40 ns register clock and measures the steady traffic window
     - power 325.9 mW (macros 112.6 mW at 3 mW each plus their pins), static drop 0.04% (0.72 mV) with ideal supplies on every met4 strap
   * - rtl
     - u_out_align listed under [[retimed]]; the equivalence check proves the netlist equal register by register
     - ``--only rtl``: passes, one compare point on random cycles
   * - electrical
     - a second repair pass on the updated routes (run b2_4 below)
     - listed in signoff/pending until the next whole run

Closure runs after ``signoff-2`` (flow of commit 74d8ee4), judged with
``--only slack,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global overflow
     - router DRC
     - setup / hold (ns)
     - electrical
     - clocks
   * - route-8 (signoff-2)
     - scan_en repaired on the routes, tree built to the clock pin limit, buffer at every SRAM clock pin, hub density cap 15%
     - 1,883
     - 0
     - +0.162 / +0.091
     - 2 pins, 0.753 ns
     - pass, 96 ps
   * - b2_3
     - no cells in the top channel junction (x 1273 to 1536), slew margin 30%
     - 1,409
     - 0
     - +0.223 / +0.071
     - 2 pins, 0.851 ns
     - 1 pin, 177 ps
   * - b2_4
     - SRAM clock buffers fed one level above the leaf, second repair pass
     - 1,237
     - 0
     - +0.197 / +0.088
     - pass
     - pass, 74.6 ps

Lane regions per bank were tried and rejected at global route (25,044 and
9,888 tracks), since the regions shut shared logic out and pushed it into
the channels. The overflow left in b2_4 sits at the northwest channel mouth
(613 tracks), where about 300 wires between the hub and the west macros'
port 0 meet a 77 um channel, and in the lane band above the gap between
forward banks 1 and 2 (412). No whole sign-off has run on b2_4, and
runs/signoff.csv holds the figures of signoff-2.
