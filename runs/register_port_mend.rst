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
(extracted, not the sign-off). No sign-off run was made on these layouts.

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
through six slew buffers after a ``nor2_1``, a repair detour that a timing
ECO on the routed base should remove; it was not tried.

Global route overflow stays near 2,000 tracks and moves with placement, now
mostly in the gap between forward banks 0 and 1 (1,255 tracks on
``route-23``, met2 at 112% and met4 at 105%). The nets through it run between
the bottom channel and the lane band: forward read data, bank address and
lane logic.

Not run: the sign-off on any of these layouts, the project's checks on them,
``make signoff``.
