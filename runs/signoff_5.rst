Closing whole run
=================

``make signoff`` ran from a clean checkout of commit 1df3235, with ``build/``
a link to a new, empty folder. It rebuilt both revisions from the RTL to GDS
and their hand-off views (17 minutes), ran the sign-off command with
``--record`` on ``signoff/blstm_enc.toml`` (run ``signoff-5``, 52 minutes) and
on ``signoff/blstm_enc_eco.toml`` (run ``eco-2``, 51 minutes), and then the
project's own checks and reports. The base layout came out byte for byte as
``route-9``, and the revision's as the one of run record Final timing.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1909 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN blstm_enc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1805 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS blstm_enc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The end-of-utterance revision is signed off. The base revision passes every
check but the mutant bar, whose row in ``signoff/pending`` gives each of the
five survivors and why none changes an output of the base revision. Both
equivalence proofs of the routed netlists (``equiv-final``, ``equiv-eco``),
the scan shift through all 16 chains of both netlists, the four-state reset
simulation of the synthesized and routed netlists, the floorplan check and
the abstract check passed.

Dry run
-------

Before it, ``make all`` ran in a clean clone of commit d0eaca6 (22 minutes)
and reproduced the base route and the revision's route byte for byte. The
revision's ``signoff run --only slack,clocks,electrical,frozen,goals`` on that
build (``eco-quick-1``) then failed every check with ``there is no file
build/eco/design.json``: ``make all`` did not build the revision's design
description, which only ``make eco-rtl`` had made in the working build. The
``eco`` target now builds it (commit 1df3235). The rerun
(``eco-quick-2``, without ``goals``, whose figures come from other checks)
passed slack, clocks, electrical and frozen, with setup +0.2325 ns and hold
+0.0455 ns, 1 ps from the flow's final timing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-4``
     - ``signoff-5``
     - ``eco-1``
     - ``eco-2``
   * - setup slack (ns)
     - 0.328
     - 0.328
     - 0.250
     - 0.233
   * - hold slack (ns)
     - 0.092
     - 0.092
     - 0.092
     - 0.046
   * - power (mW), drop
     - 327.3, 0.23%
     - 327.3, 0.23%
     - 327.4, 0.23%
     - 327.4, 0.23%
   * - cells added and moved
     - not applicable
     - not applicable
     - 267 and 14
     - 252 and 13
   * - mutants, control logic
     - 23 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - lines, branches
     - 99.65%, 99.17%
     - 99.65%, 99.17%
     - 99.48%, 98.99%
     - 99.48%, 98.99%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
   * - ``clk_core`` skew at registers (ns)
     - 0.423
     - 0.423
     - 0.423
     - 0.423

The revision's lower slacks come from its new repair margin (run record Final
timing). Its worst setup path and its worst hold path both run in the hub, the
latter from the ``s_axis_tlast`` pin.

Worst paths
-----------

From ``make timing-paths`` and ``make eco-timing-paths`` on the final
extraction, which agrees with the sign-off's slacks within 1 ps here. Setup is
mode ``func`` at the slow corner. Hold is at the mode and corner with the
worst hold: ``shift`` at the fast corner for the base, ``func`` at the fast
corner for the revision.

.. list-table::
   :header-rows: 1

   * - revision, check
     - slack (ns)
     - startpoint
     - region
     - endpoint
     - region
   * - base, setup
     - 0.328
     - ``u_fwd.g_group[1].g_lane[2].u_lane.cell_sum[7]``
     - bottom channel
     - ``u_fwd.g_group[1].g_lane[2].u_lane.cell_state[5]``
     - lane band
   * - base, setup
     - 0.394
     - ``u_fwd.g_group[7].g_lane[2].u_lane.resolve_sum_q``
     - lane band
     - ``u_fwd.g_group[7].g_lane[2].u_lane.cell_state[6]``
     - lane band
   * - base, setup
     - 0.395
     - ``u_fwd.g_group[1].g_lane[3].u_lane.resolve_sum_q``
     - lane band
     - ``u_fwd.g_group[1].g_lane[3].u_lane.cell_state[6]``
     - lane band
   * - base, hold
     - 0.092
     - port ``reg_addr[10]``
     - top channel
     - ``u_reg_if.hold_addr[10]``
     - top channel
   * - base, hold
     - 0.092
     - ``u_rev.bank_din[16]``
     - lane band
     - ``u_rev.u_bank[0]`` ``din0[16]``
     - ``u_rev.u_bank[0]``
   * - base, hold
     - 0.095
     - ``u_rev.bank_din[23]``
     - lane band
     - ``u_rev.u_bank[0]`` ``din0[23]``
     - ``u_rev.u_bank[0]``
   * - revision, setup
     - 0.232
     - ``u_axis_in.beat_index[1]``
     - hub
     - ``u_rev_addr.run_write``
     - hub
   * - revision, setup
     - 0.249
     - ``u_rev_addr.g_stream[0].short``
     - hub
     - ``u_chunk_seq.fetch_word[1]``
     - hub
   * - revision, setup
     - 0.255
     - ``u_rev_addr.g_stream[0].short``
     - hub
     - ``u_chunk_seq.pass_queue[1]``
     - hub
   * - revision, hold
     - 0.045
     - port ``s_axis_tlast``
     - hub
     - ``u_chunk_seq.last_sampled``
     - hub
   * - revision, hold
     - 0.092
     - ``u_rev.bank_din[16]``
     - lane band
     - ``u_rev.u_bank[0]`` ``din0[16]``
     - ``u_rev.u_bank[0]``
   * - revision, hold
     - 0.094
     - port ``reg_addr[10]``
     - top channel
     - ``u_reg_if.hold_addr[10]``
     - top channel

The base revision's worst setup path starts at a lane register that the
placer put in the bottom channel beside forward bank 1, and the next two stay
inside the lane band. These are the cell update's multiply and add of the
forward lanes.

Clocks
------

The sign-off's ``clock_skew_ns`` of 0.423 ns is the spread of the midway clock
arrival over every ``clk_core`` register at the slow corner, on the sign-off's
extraction, and the clock report gives the same figure (run record Clock skew
and the SRAM clock pins). The 67 ps of the first route was the tree builder's
own summary of the registers that it balanced, on its wire estimate. The SRAM
clock pins arrive 0.28 ns after the registers' mean at the slow corner, which
costs the worst SRAM read 0.376 ns of its 1.77 ns of setup slack, gives the
worst write 0.221 ns of setup, and takes about 0.05 ns from the worst write's
hold at the fast corner (0.092 ns left).

Congestion by macro channel
---------------------------

Global routing of the base layout (``build/blstm_enc/grt/congestion.txt``),
unchanged from ``route-9``; the revision reroutes only its own nets.

.. code-block:: text

   channel                            gcells  capacity     usage   use% overflow   hot  peak%    met1   met2   met3   met4
   die                                168300   9730819   8259568  84.9%     2004   208   115%   88.8%  84.6%  85.2%  77.9%
   bottom_channel                       5052    292015    170944  58.5%       14     2   102%   75.5%  49.5%  66.0%  32.5%
   lane_band                           23576   1361206   1001859  73.6%      501     0   100%   85.0%  68.2%  85.3%  48.4%
   top_channel                          5473    316104    194516  61.5%       46     1   105%   80.2%  50.5%  71.1%  33.0%
   spine                                8729    504098    361783  71.8%      256    74   115%   74.1%  76.0%  66.3%  67.4%
   east_region                          6293    366422    224725  61.3%        0     0    88%   68.4%  65.8%  51.8%  52.0%
   northwest_channel                    3424    197636    121333  61.4%        0     0    95%   80.2%  51.4%  70.0%  32.1%
   hub                                 11212    649357    303281  46.7%        3     0   100%   57.0%  48.3%  40.0%  32.6%
   gap u_fwd.u_bank[0] | u_fwd.u_bank[1]    549     31685     23293  73.5%      443    34   104%   55.1% 104.3%  39.0% 100.1%
   gap u_fwd.u_bank[1] | u_fwd.u_bank[2]    549     31685     21195  66.9%        1     0    97%   51.7%  95.4%  36.9%  86.2%
   gap u_obuf_pen | u_obuf_mic           540     31179     11988  38.4%        0     0    69%   51.5%  34.5%  31.3%  27.2%
   gap u_param | u_ring_mic              522     30131     16228  53.9%        0     0    85%   50.1%  72.6%  33.0%  56.4%
   gap u_rev.u_bank[0] | u_rev.u_bank[1]    549     31703     21405  67.5%       13     0    98%   54.1%  96.6%  37.3%  83.2%
   gap u_rev.u_bank[1] | u_rev.u_bank[2]    549     31703     18532  58.5%        0     0    95%   52.3%  79.5%  35.3%  64.7%
   gap u_ring_mic | u_ring_pen           480     27720     12745  46.0%        0     0    90%   44.7%  63.7%  25.3%  45.3%
   bank_gaps                            3738    215806    125386  58.1%      457    34   104%   51.5%  78.5%  34.2%  66.7%

Open and unchecked
------------------

- The base mutant bar: 25 of 30 against 26 (``signoff/pending``).
- The starting utilization (44.3% against 55%) and the global route overflow
  (2,004 tracks), both listed in ``signoff/pending`` under the project's own
  keys with their causes.
- SRAM timing, power and drop rest on the typical-only SRAM model and are
  estimates.
- The release runs are recorded in run record Release runs.
