Closing whole run of release 1.2
================================

``make signoff`` ran from a clean checkout of commit 1cbc80d, with ``build/``
a link to a new, empty folder. It rebuilt both revisions from the RTL to
GDS, ran the sign-off command with ``--record`` on ``signoff/blstm_enc.toml``
(run ``signoff-9``, base layout ``route-17`` with 2,649 spare cells) and on
``signoff/blstm_enc_eco.toml`` (run ``eco-15``, the revision made on the
spares), and then the project's own checks. Both final DEFs are identical to
those of ``route-17`` and ``eco-12`` built before in a working folder (same
SHA-256), so the flow's figures of those runs hold for this one.

Base revision
-------------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2671 s
   PASS  slack        45 of 45 items passed, 636 s
   PASS  clocks       16 of 16 items passed, 1198 s
   PASS  antenna      1 of 1 items passed, 322 s
   PASS  electrical   19 of 19 items passed, 616 s
   SIGNOFF OPEN blstm_enc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the mutant bar, which stands in ``signoff/pending`` as
before. The antenna, slew and port skew misses of ``signoff-8`` are gone
(``runs/base_repairs.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-8``
     - ``signoff-9``
   * - setup slack, worst (func, ss)
     - +0.448 ns
     - +0.174 ns (``s_axis_tvalid`` to ``u_chunk_seq.stream_awake[1]``)
   * - hold slack, worst
     - +0.090 ns
     - +0.085 ns (shift, ff)
   * - port register skew at ss
     - 0.779 ns
     - 0.100 ns
   * - register skew at ss, flow's clock report
     - 0.939 ns
     - 0.399 ns
   * - mean clock arrival at the registers at ss
     - 6.20 ns
     - 7.44 ns
   * - antenna violations, slew pins over the limit
     - 1, 3
     - 0, 0
   * - static drop, worst rail
     - 0.23% (4.07 mV at 331.6 mW)
     - 0.23% (4.17 mV at 332.1 mW)
   * - placed cells, cell area
     - 131,676 (2,701 spares), 1,449,100 um2
     - 131,885 (2,649 spares), 1,434,501 um2

End-of-utterance revision
-------------------------

The revision is made by the script from spares alone: no cell added,
removed, moved or resized, 819 nets rerouted.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 915 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  rtl          7 of 7 items passed, 1854 s
   OPEN  slack        44 of 45 items passed, 696 s
           fail setup/func/ss_100C_1v60: -3.1278 ns (at least 0), u_rev_addr.g_stream[0].top[0]$_DFFE_PP1P_/Q to u_chunk_seq.fetch_word[2]$_DFFE_PP0P_/D; 158 of 43124 endpoints miss, by 318.1 ns in all
   OPEN  electrical   11 of 19 items passed, 665 s
           fail slew/func/ss_100C_1v60: 192 pins over; worst spare_pool_4_nor3_2_0/B 2.131 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 4 pins over; worst _138990_/Y 135.9 fF (at most 93.39)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN blstm_enc-eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

The frozen check passed ports, pins, pin order, outline, clock tree,
placement and base layers with no exception, and held via4 and met5
unchanged. The comparison with the synthesized revision, whose new
registers carry the names of the spare flops that hold them, and the
comparison with the RTL, with the bits of ``top`` listed as moved registers,
both passed, where ``eco-6`` had failed them on names. Antenna, clocks, DRC,
LVS, the mutants (28 of 30) and the goals (``eco_cells`` 0) passed. Setup at
ss in mode ``func`` and the slew and load limits on the same nets are open
and listed, for the causes in ``runs/spares_revision.rst``. Hold passed at
every corner (worst +0.085 ns, shift, ff), and the inherited antenna and
port skew misses of ``eco-6`` are gone with the base's.

Project checks
--------------

The project's own checks in the same ``make signoff`` all passed: the proof
of both routed netlists against their RTL (equivalent, with the revision's
spare flops named after their registers), the scan shift through all 16
chains of both, the four-state reset simulation of the synthesized and
routed netlists, the floorplan check (44.4% without spares, 45.2% with
them), the abstract check with its trial route (572 of 572 nets, 222 of 222
pins, no violation), and the comparison of both revisions' delivered
constraints with their own (440 port slacks each in every mode and corner,
at most 0.1 ps apart).

Release runs
------------

After the closing run, ``signoff run --release`` ran on both configurations
in the same build, each into a folder of its own (``--out``), one after the
other. The release bars take an open item as a failure.

.. code-block:: text

   base revision, signoff/blstm_enc.toml --release
   FAIL  mutants      1 of 2 items passed, 3083 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  slack        45 of 45 items passed, 736 s
   PASS  drc          3 of 3 items passed, 4544 s
   SIGNOFF FAIL blstm_enc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   end-of-utterance revision, signoff/blstm_enc_eco.toml --release
   FAIL  electrical   11 of 19 items passed, 625 s
           fail slew/func/ss_100C_1v60: 192 pins over; worst spare_pool_4_nor3_2_0/B 2.131 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 4 pins over; worst _138990_/Y 135.9 fF (at most 93.39)
   FAIL  slack        44 of 45 items passed, 653 s
           fail setup/func/ss_100C_1v60: -3.1278 ns (at least 0), u_rev_addr.g_stream[0].top[0]$_DFFE_PP1P_/Q to u_chunk_seq.fetch_word[2]$_DFFE_PP0P_/D; 158 of 43124 endpoints miss, by 318.1 ns in all
   PASS  frozen       9 of 9 items passed, 882 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  rtl          7 of 7 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 4187 s
   SIGNOFF FAIL blstm_enc-eco (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults

Both verdicts are SIGNOFF FAIL, on exactly the items that the closing run
left open and ``signoff/pending`` lists: the base's mutant bar (25 of 30
caught against 85%), and the revision's setup and slew at ss. Every figure
equals the closing run's (base setup +0.1744 ns, hold +0.0845 ns, 332.1 mW;
revision setup -3.1278 ns, 192 slew pins). Release 1.2 is therefore not
signed off.

Not run
-------

The revision script's two later steps (commits 0559ccc and 32c5674) were
run by hand on ``route-17`` (``eco-13``, ``eco-14``) but not in a whole run.
