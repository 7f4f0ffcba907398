Third whole sign-off
====================

Run ``signoff-3a`` was started on the layout of commit d7e63a0, which feeds
the grid only at the assumed met5 crossings, and was stopped 15 minutes in.
Its GDS was older than its database: make had kept the final stage's DEF
under a rule without a recipe, read its time before the stage ran, and left
the old GDS in place, so LVS found 2,071,473 database shapes missing from the
GDS. The Makefile now gives those outputs an empty recipe (commit fc990a5).
Two real misses were seen before it stopped:

.. code-block:: text

   FAIL  antenna     _094143_ on met4 at u_out_align.stage_addr[0][3]$_DFFE_PP_/D (ratio 2917.13, at most 2773.88)
   OPEN  electrical  slew/func/ss_100C_1v60: worst u_fwd.u_bank[0].u_macro/addr0[4] 0.7901 ns (at most 0.75)

The flow's own antenna check had passed that net, so the routed nets are now
bridged again to a 10% margin below the rule. The address pin was driven
over 231 um of wire up the west strip, estimated at 0.45 ns by the flow; the
flow's copy of the SRAM Liberty now holds address and mask pins to 0.5 ns
(commit 995e60c).

Run ``signoff-3``: the sign-off command on layout ``route-9`` (outline and
flow of commit a261ae3, RTL of commit 2083296), six cores, 60 minutes, with
``--record``.

.. code-block:: text

   PASS  lock design size bench structure grid antenna coverage crossings
         placement equiv macros parasitics slack corners exceptions clocks
         constrained sdc power routing gatesim ir rtl lvs drc goals
   FAIL  electrical  pending/slew/*: nothing fails under the pending row blstm_enc:electrical:slew/*: remove the row
   OPEN  mutants     all: 23 of 30 caught (at least 26)
   figures: setup_slack_ns=0.32832 hold_slack_ns=0.092023 power_mw=327.33 ir_drop_pct=0.231
            cell_area_um2=1418404 wire_length_um=7515675 clock_skew_ns=0.423 drc_violations=0

The only failure is the pending row of the slew misses of ``signoff-2``,
which no longer occur, and the row was removed. The static drop, now judged
with the grid fed only where the chip's met5 straps cross it (every 180 um),
is 0.23% (4.2 mV) against 3%. The project's own checks passed on the same
layout: equivalence of the final netlist with the RTL, the scan shift
simulation through all 16 chains, the four-state reset simulation and the
floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-8)
     - signoff-3 (route-9)
   * - setup slack, func ss
     - +0.162 ns
     - +0.328 ns
   * - hold slack, worst
     - +0.091 ns
     - +0.092 ns
   * - slew misses
     - 2
     - 0
   * - static drop
     - 0.04%, supplies on every strap
     - 0.23%, supplies at the met5 crossings
   * - power, workload window
     - 326 mW
     - 327 mW
   * - global route overflow
     - 1,883 tracks
     - 2,004 tracks

Run ``signoff-4`` repeated the whole run on the same layout as rebuilt by the
flow of commit 6425a40, byte for byte, after the layout tool's own commands
moved into hooks and the midpass and workload runs lost their end marks. It
ended SIGNOFF OPEN: every check passed, the record check among them, and the
mutant bar is the only item open, as ``signoff/pending`` lists it.
