Antenna, slew and clock repairs of the base
===========================================

The closing run ``signoff-8`` failed the base layout ``route-13`` on three
items that the flow's own reports passed. Each now has a step in the flow
(commit 122f74d), and layout ``route-15`` passes all three.

Antenna
-------

The sign-off's antenna check failed one net:

.. code-block:: text

   Net: net28470
     Pin:   u_rev.u_bank\[1\].u_macro/csb1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met3
         Partial area ratio: 2056.53
         Required ratio:  400.00 (Side area) (VIOLATED)

The route stage's check read the same net at 2,086 against an allowed ratio
of 2,956, since it counts a diffusion on the net that the sign-off's check
does not, so the antenna repair saw nothing to do. The routed nets are now
written as DEF and checked by the open checker that the sign-off runs
(``flow/antenna_check.tcl``). Each gate input that fails gets a diode just
outside its macro's halo, or beside its cell, the net is routed again, and
the check runs once more, stopping the flow if anything still fails. On the
first layout with this step (``route-14``, the flow of commit cd5db81 with
the step added) the check found the same chip select, placed one
``diode_2`` 0.2 um from where the script put it, and passed after the net was
routed again. On ``route-15`` it found nothing.

Slew
----

Three pins were over the 0.75 ns limit at ss, worst ``antload114/A`` and
``u_fwd.save_data[12]/D`` at 0.835 ns. The antenna repair on the global
routes adds load gates and buffers after the drive repair, and the global
route report already showed ``antload114/A`` at 0.85 ns. The drive repair
now runs once more after the antenna repair. On ``route-14`` and
``route-15`` the global route report has no signal pin over its limit, and
the final extraction none.

Clock
-----

Two port registers arrived late at ss, worst ``u_rev.bank_din[23]``, the
first register of chain 5, at 6.977 ns against the port registers' mean of
6.198 ns. Its branch leaves the root tree through an ``inv_12`` that drives
0.33 pF of wire at a 0.53 ns slew, followed by six single-fanout pads
(``buf_6``, ``clkbuf_1``, ``clkbuf_2``) that the tree builder added to
balance it on its placement estimate, where the branch looked on time. On the
global routes it is already 0.55 ns late.

The global route stage now times every register's clock pin on the global
routes and takes padding buffers out of branches that end more than 0.2 ns
after the mean, one a pass, keeping any buffer behind a slow input edge
(``flow/clock_balance.tcl``). Run by hand on the global routes of
``route-13``:

.. code-block:: text

   clk_core pass 1: 17832 registers, arrival 6.273 to 7.005, mean 6.450 ns
     clkbuf_16_6_0_clk_core_trunk_2_out out of a branch ending at 7.005 ns, 0.153 ns earlier
   clk_core pass 2: 17832 registers, arrival 6.273 to 6.861, mean 6.450 ns
     clkbuf_17_6_0_clk_core_trunk_2_out out of a branch ending at 6.861 ns, 0.145 ns earlier
   clk_core pass 3: 17832 registers, arrival 6.273 to 6.710, mean 6.450 ns
     clkbuf_18_5_0_clk_core_trunk_2_out out of a branch ending at 6.710 ns, 0.170 ns earlier
   clk_core pass 4: 17832 registers, arrival 6.273 to 6.611, mean 6.449 ns

On ``route-15`` the tree builder's tree came out with every branch within
0.16 ns of the mean on the global routes (5.874 to 6.121 ns), so the step
took nothing out; the change that moved the tree is the kept buffer on the
unread input ``s_axis_tlast``, which the stitch stage now adds for the
revision and which shifts the later placement. The step is therefore proved
on ``route-13``'s routes and not yet on a layout of a whole run.

Results
-------

Sign-off checks ``antenna``, ``clocks``, ``electrical`` and ``slack`` run
alone on ``route-15``, against the closing run on ``route-13``:

.. list-table::
   :header-rows: 1

   * - item (ss, mode ``func``)
     - ``route-13``
     - ``route-15``
   * - antenna violations
     - 1
     - 0
   * - pins over the slew limit
     - 3 (0.835 ns)
     - 0 (worst 0.352 ns)
   * - port register skew of ``clk_core``
     - 0.779 ns
     - 0.118 ns
   * - register skew of ``clk_core`` (flow's clock report)
     - 0.939 ns
     - 0.441 ns
   * - mean insertion delay at the registers
     - 6.20 ns
     - 6.16 ns
   * - setup, hold (hold at ff)
     - +0.448, +0.090 ns
     - +0.385, +0.078 ns
   * - global route overflow
     - 2,435
     - 2,242

The checks that were not run on ``route-15`` (DRC, LVS, power and the rest)
run in the closing whole run.
