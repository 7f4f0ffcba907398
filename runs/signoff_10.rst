Closing whole run of the larger spare pool
==========================================

``make signoff`` ran from a clean checkout of commit d825799, with ``build/``
a link to a new, empty folder. The commit differs from release 1.2's first
closing run (commit 1cbc80d, ``runs/signoff_9.rst``) in the spare pool
alone, which holds twice the buffers and more gates of the second drive
(``runs/spares_revision.rst``, section A larger pool). The run rebuilt both
revisions from the RTL to GDS, ran the sign-off command with ``--record`` on
``signoff/blstm_enc.toml`` (run ``signoff-10``, base layout ``route-18`` with
2,961 spare cells) and on ``signoff/blstm_enc_eco.toml`` (run ``eco-21``, the
revision made on the spares), and then the project's own checks. The base's
final DEF is identical to that of ``route-18`` and the revision's flow figures
to those of ``eco-16``, both built before in a working folder.

Base revision
-------------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2000 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  slack        45 of 45 items passed, 401 s
   PASS  electrical   19 of 19 items passed, 393 s
   PASS  clocks       16 of 16 items passed, 665 s
   PASS  drc          3 of 3 items passed, 3114 s
   SIGNOFF OPEN blstm_enc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the mutant bar, which stands in ``signoff/pending`` as
before, with the same five survivors.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-9``
     - ``signoff-10``
   * - setup slack, worst (func, ss)
     - +0.174 ns
     - +0.176 ns (``u_param_ctrl.save_index[1]`` to ``u_fwd.save_data[12]``)
   * - hold slack, worst
     - +0.085 ns (shift, ff)
     - +0.092 ns (shift, ff)
   * - port register skew at ss, ``clk_core``
     - 0.100 ns
     - 0.117 ns
   * - mean clock arrival at the registers at ss, register skew (flow's clock report)
     - 7.44 ns, 0.399 ns
     - 6.25 ns, 0.420 ns
   * - static drop, worst rail
     - 0.23% (4.17 mV at 332.1 mW)
     - 0.24% (4.27 mV at 330.7 mW)
   * - placed cells, cell area
     - 131,885 (2,649 spares), 1,434,501 um2
     - 131,671 (2,961 spares), 1,435,622 um2
   * - global route overflow
     - 2,073 tracks
     - 1,985 tracks

End-of-utterance revision
-------------------------

The revision is made by the script from spares alone: no cell added,
removed, moved or resized, 405 spares rewired and 765 nets rerouted.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 766 s
   PASS  equiv        6 of 6 items passed, 621 s
   PASS  rtl          7 of 7 items passed, 1455 s
   OPEN  slack        44 of 45 items passed, 520 s
           fail setup/func/ss_100C_1v60: -2.1503 ns (at least 0), u_axis_in.beat_index[1]$_DFFE_PP0P_/Q to u_rev_addr.run_write$_DFFE_PP0P_/D; 125 of 43124 endpoints miss, by 112.2 ns in all
   OPEN  electrical   13 of 19 items passed, 491 s
           fail slew/func/ss_100C_1v60: 47 pins over; worst spare_pool_4_buf_12_1/A 1.629 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _117983_/Y 46.28 fF (at most 40.29)
           fail slew/func/tt_025C_1v80: 8 pins over; worst spare_pool_4_buf_12_1/A 0.9289 ns (at most 0.75)
   PASS  mutants      2 of 2 items passed, 2014 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN blstm_enc-eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Mode ``shift`` repeats the slew misses (50 pins at ss, 8 at tt) and the load
miss. The frozen check passed ports, pins, pin order, outline, clock tree,
placement and base layers with no exception, and held via4 and met5
unchanged. Both comparisons, antenna, clocks, DRC, LVS, the mutants (28 of
30) and the goals (``eco_cells`` 0) passed, and hold is met at every corner
(+0.092 ns, shift, ff).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-15``
     - ``eco-21``
   * - setup at ss, worst and total
     - -3.128 ns, -318.1 ns over 158 endpoints
     - -2.150 ns, -112.2 ns over 125 endpoints
   * - pins over the slew limit at ss, outputs over their load
     - 192, 4
     - 47, 1
   * - pins over the slew limit at tt
     - 42
     - 8
   * - spares rewired, nets rerouted
     - 471, 819
     - 405, 765

The revision's figures improve on ``eco-15`` by the larger pool and by the
two script steps that came after ``signoff-9`` (commits 0559ccc and
32c5674), which ``eco-14`` measured at -2.78 ns on the base of that run.
The remaining misses and their causes are in ``runs/spares_revision.rst``.

Project checks
--------------

The project's own checks in the same ``make signoff`` all passed: the proof
of both routed netlists against their RTL (equivalent, in 9 and 10 s, with
the revision's 13 registers on spare flops named after them), the scan shift
through all 16 chains of both (17,926 flops, 2,644 shifts), the four-state
reset simulation of the synthesized and routed netlists, the floorplan check
(44.4% without spares, 45.3% with them), the abstract check with its trial
route (572 of 572 nets, 222 of 222 pins, no violation), and the comparison of
both revisions' delivered constraints with their own (440 port slacks each
in every mode and corner, at most 0.094 ps apart).

Release run
-----------

After the closing run, ``signoff run --release`` ran on the base
configuration in the same build, into a folder of its own:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1792 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  slack        45 of 45 items passed, 404 s
   PASS  drc          3 of 3 items passed, 2537 s
   SIGNOFF FAIL blstm_enc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

It fails on the mutant bar alone, with every figure of ``signoff-10``.

Not run
-------

``signoff run --release`` was not run on the revision of this commit, since
the whole run takes about an hour. It ran on the closing build of commit
1cbc80d (``runs/signoff_9.rst``), where it failed exactly the items that the
closing run had left open; this run leaves the same items open, with smaller
misses.
