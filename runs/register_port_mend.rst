Register port start and patch drivers
=====================================

The register port started an access at the first or second ``clk_reg`` edge
after ``rst_core_n`` fell, because its only view of the core reset was the
synchronized ``core_up_seen``, and acknowledged it at the third edge with
read data zero while the core was in reset, so a write was lost. The start now
also takes the core reset itself (commit 2e2efdc). The bench's
``reset_sweep`` run has nine new cases; on the port of 17c90aa all fail:

.. code-block:: text

   BENCH FAIL reset_sweep: reg_ack seen at clk_reg edge 4 after rst_core_n fell, with rst_core_n still low,
   for a request first seen at edge 1: the access did not wait for the core to leave reset and finish its restart

All twelve runs pass on both revisions of 2e2efdc, and so does the reset race
run.

Layouts
-------

Every figure below is the flow's own final timing at ss in mode ``func``
(extracted, not the sign-off). Sign-off ran on ``route-25`` alone (below).

.. list-table::
   :header-rows: 1

   * - layout, revision
     - change
     - base setup
     - overflow
     - revision setup, TNS
     - revision slew pins at ss, tt
   * - ``route-21``, ``eco-25``
     - the mend alone
     - +0.365 ns
     - 1,675
     - -2.178 ns, -188.8 ns
     - 93, 8
   * - ``route-22``, ``eco-26``
     - the 177 base cells that drive the patch at the placed base sized up at stitch
     - +0.129 ns
     - 1,675
     - -2.928 ns, -264.8 ns
     - 82, 11
   * - ``route-23``, ``eco-27``
     - as ``route-22``, with the gates kept from later repairs (commit 0d50ae7)
     - +0.012 ns
     - 2,013
     - -1.818 ns, -125.6 ns
     - 57, 0
   * - ``route-24``, ``eco-28``
     - as ``route-23``, with every base cell that the patch names (305) sized and kept; not committed
     - -1.329 ns (2 endpoints)
     - 1,475
     - -1.329 ns, -41.3 ns
     - 26 and 2 outputs over load, 6
   * - ``route-25``, ``eco-29``
     - as ``route-24``, with a last setup repair on the final global routes (commit 1927401)
     - +0.222 ns
     - 1,494
     - -1.065 ns, -26.2 ns
     - 4, 0
   * - release 1.2 (``route-18``, ``eco-21``, sign-off)
     -
     - +0.176 ns
     - 1,985
     - -2.150 ns, -112.2 ns
     - 47 and 1 output, 8

On ``route-22`` the repairs after stitching sized the drivers down again
(``_112474_`` went from ``xnor2_4`` back to ``xnor2_1``), so they are now kept.
On ``route-23`` the slowest revision stages are base gates that the patch on
the routed base reads but that the patch on the placed base had taken over
(``_136312_``, ``_113506_``, ``xor2_1``), which ``route-24`` also sizes. The
base setup miss of ``route-24`` is one forward lane path
(``cell_state[10]`` to a ``carry_bit`` register of ``g_group[4].g_lane[2]``)
through six slew buffers after a ``nor2_1``. The global route stage repaired
setup before it repaired slew and load, and its last electrical rounds put
the buffers in and left the path at -1.51 ns. The stage now ends with one
more setup repair on the final global routes, followed by one electrical
round (commit 1927401). On ``route-25`` that repair resized 8,393 cells and
added 968 buffers; the routed netlist is still proved equivalent to the RTL,
the scan shift passes through all 16 chains, and the base setup slack is
+0.222 ns.

Global route overflow moves with placement and stays mostly in the gap
between forward banks 0 and 1: 1,090 of the 1,494 tracks on ``route-25``
(met2 at 110% and met4 at 104%), 1,255 of 2,013 on ``route-23``. On
``route-23`` the nets through it ran between the bottom channel and the lane
band: forward read data, bank address and lane logic.

Sign-off
--------

``make all`` built both revisions of commit 1927401 into an empty build
folder; its figures equal those of an earlier build of the same commit at
the same thread count. The sign-off command then ran whole on each revision,
one after the other (``signoff run signoff/blstm_enc.toml -j 6 --record``
and the same for ``signoff/blstm_enc_eco.toml``), and the project's checks
ran on the same build (``make -k equiv-final equiv-eco check-scan
eco-check-scan check-xprop check-floorplan check-abstract check-sdc
eco-check-sdc timing-paths eco-timing-paths check-reset-race``, all passed).

.. code-block:: text

   SIGNOFF OPEN blstm_enc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN blstm_enc-eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -1.063 ns (at least 0), u_axis_in.beat_index[1]$_DFFE_PP0P_/Q to u_rev_addr.run_last$_DFFE_PP0P_/D; 71 of 43159 endpoints miss, by 26.03 ns in all
   fail slew/func/ss_100C_1v60: 4 pins over; worst spare_pool_7_buf_4_0/A 0.8922 ns (at most 0.75), spare_pool_7_o21ai_1_2/A1 0.8922 ns (at most 0.75)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``signoff-10``, ``eco-21``)
     - release 1.3 (``signoff-11``, ``eco-24``)
     - commit 1927401 (``signoff-12``, ``eco-29``)
   * - base setup, hold
     - +0.176 ns, +0.092 ns
     - +0.275 ns, +0.105 ns
     - +0.223 ns, +0.104 ns
   * - global route overflow
     - 1,985
     - 2,332
     - 1,494
   * - revision setup at ss, endpoints, TNS
     - -2.150 ns, 125, -112.2 ns
     - -3.474 ns, 139, -112.4 ns
     - -1.063 ns, 71, -26.0 ns
   * - revision slew pins and outputs over load at ss
     - 47 and 1
     - 70 and 5
     - 4 and 0
   * - the same at tt, at ff
     - 8, none
     - 15 and 2, 6
     - none, none
   * - spares rewired
     - 405
     - 393
     - 381
   * - base mutants, revision mutants
     - 25 of 30, 28 of 30
     - 24 of 30, 27 of 30
     - 24 of 30, 27 of 30

The revision's worst path runs from ``u_axis_in.beat_index[1]`` through 24
gates to ``u_rev_addr.run_last``: base gates that the patch takes in, now of
the fourth drive, and spares of five of the pool's clusters (0, 7, 9, 10
and 11). The four pins over the slew limit are on the net of the spare
``spare_pool_7_o22ai_1_0``, an ``o22ai`` of the first drive, which drives the
spare buffer that the script put in for one of its loads and two spare
inputs; the script's third repair round found five slow drivers and fixed
none.

Not run: ``signoff run --release`` on either revision, and ``make signoff``
as one command (its steps ran one by one, as above).
