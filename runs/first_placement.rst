First placement
===============

Run ``place-1``, netlist of 102,926 cells synthesized from the RTL working
tree just before commit 2afa4db (about 450 cells more than that commit
gives), eight threads. Stages floorplan 1 s, scan swap 1 s, grid 3 s,
placement 17 s.

The floorplan placed the thirteen macros by query at their planned
positions and orientations, cut the rows 15 um around each, put the pins on
their edges and swapped all 17,694 flops for scan flops. The 704 SRAM read
data registers were placed across the halos first, and the channels and the
hub were capped in density during global placement.

Utilization per region, standard-cell area over open rows:

.. list-table::
   :header-rows: 1

   * - region
     - utilization
   * - lane band
     - 57.6%
   * - spine
     - 57.7%
   * - east region
     - 59.2%
   * - hub (limit 50%)
     - 28.2%
   * - bottom, top and northwest channels
     - 28.0%, 29.1%, 28.6%
   * - gaps beside macros
     - 18.5%
   * - whole block (target 55%)
     - 46.5%

The lane regions sit near the planned 55%, and the whole block misses the 55%
target for the cause of design review finding R8: the channels on both pin
edges of the weight banks hold only pin registers. The read data registers
lie 23 um from their pins on average and 36 um at most, well within the
100 um that the pins' 0.02756 pF allows (finding R3).

Placed timing at ss with scan flops, clock gates, 5% derates and 0.3 ns
uncertainty, ideal clocks:

.. code-block:: text

   clk_core  WNS +0.51 ns  TNS 0
             u_fwd.g_group[1].g_lane[0].u_lane.resolve_hidden_q -> ...cell_state[5]
   reset recovery  +3.03 ns   crossing  +7.46 ns   clk_reg  +14.6 ns

What was not checked at this stage: routing, hold, and the clock tree.
