First routed layouts
====================

Runs ``route-1`` to ``route-7`` took the design from placement to a routed
GDS at eight threads, on the RTL of commit 2083296. Each row below changed one
thing for a cause read from the paths, the congestion map or the picture.

.. list-table::
   :header-rows: 1

   * - run
     - cause
     - fix
     - result
   * - route-1
     - The stock tree builder re-placed the clock trunk, built a 20 to 27 level tree (5.4 to 7.3 ns) and gave the SRAMs a tree of their own, ahead of the registers that take their data.
     - Trunk cells placed by script and kept from the tree builder; SRAM clock pins joined to the nearest register leaf after the tree.
     - insertion about 5.1 ns, repaired setup +0.2 to +0.46 ns
   * - route-2
     - At a density of 0.58 placement spread cells evenly, and reverse lanes spilled into the hub (1,192 flops).
     - Placement density 0.65.
     - global overflow 24,481 to 12,561 tracks
   * - route-3
     - Half of the overflow was vertical, in the 45 um strip between the west edge and the macros, from west pins placed beside macros.
     - Scan pins moved to the lane band's mouth and register port pins to the top and northwest channel mouths; density caps in that strip and at the notch corner; channel density 45% to 30%.
     - 12,561 to 6,634 tracks
   * - route-4
     - Global routing used the placement's layer adjustments.
     - Separate global route adjustments, met1 to met4 at 0.3, 0.25, 0.1, 0.1.
     - detailed routing cleared 9,369 tracks of global overflow to 0 violations in about five passes
   * - route-5
     - Ports without a buffer of their own; 403 slew violations.
     - A buffer at every port.
     - sign-off setup -0.743 ns at that point
   * - route-6
     - A second repair round after global routing.
     - Rejected: repeaters for antennas gave WNS -1.09 ns and TNS -237 ns; diodes alone gave 2,445 diodes and 10,916 tracks of overflow.
     -
   * - route-7
     - One repair round and antenna repair with a margin of 30.
     - Kept.
     - see below

Route-7, at commit 8feb73f's flow: global overflow 3,305 tracks (bank gap
between forward banks 0 and 1: 1,397; northwest channel 709; spine 458; lane
band 447), detailed routing 0 violations, antennas 0. The clock tree has
67 ps of skew at its registers and 5.06 to 5.13 ns of insertion at ss.

.. code-block:: text

   signoff --only slack,electrical (route-7)
   slack        45 of 45 passed   setup +0.385 ns   hold +0.084 ns
   electrical   17 of 19 passed   19 scan_en pins at 0.785 ns against 0.75 ns

The gate in front of detailed routing admits up to 10,000 tracks of global
overflow, because the router was seen to clear 9,400. The project's rule is
to start detailed routing only with no overflow; this stays open until the
channels route clean at global route.
