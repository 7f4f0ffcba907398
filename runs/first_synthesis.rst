First synthesis
===============

Run ``synth-1``, the RTL of commit 9c50da1, slow corner,
four threads, 14 s.

The whole design was synthesized at full size with ``LANES`` at 32:

.. code-block:: text

   cells          102471
   flops           17704
   clock_gates        18
   buffers           746
   macros             13
   cell_um2      1081861

The count is 21% above the plan's estimate of 85,000, and a lane takes about
1,450 cells against 1,200. The cell update is the excess: one shared
multiplier of 14 x 16 bits forms ``f*c``, ``i*g`` and ``o*tanh(c)`` and takes
about 540 cells, against 350 planned for the whole update. Flops are 17,700
against 12,000, since every lane keeps its bias, accumulator, gate values and
cell state in registers and the weight banks have replicated pin registers.

``LANES`` stays at 32. The count is far nearer 85,000 than the 42,000 or so
that 16 lanes would give, and 16 lanes would break the bank mapping and the
throughput goal (design review finding R5). The count is within the locked
planned size of 170,000.

The synthesis estimate of the layout meets 9.62 ns with 0.05 ns to spare.
Its raw timing report, with ideal clocks and 293 high-fanout nets left for
placement to buffer, is not a measure of the design.
