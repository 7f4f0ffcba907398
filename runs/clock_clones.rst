Lane clock gate clones
======================

The release 1.1 clock tree misses both of its aims at the slow corner: the
registers' mean clock arrival is 6.31 ns (aim below 4 ns) and their skew
0.599 ns (aim below 0.25 ns). Each of the 16 lane clock gates drives 912
registers, four lanes spread over up to 3.2 by 1 mm, and the tree reaches
the westmost gates by long detours. Three ways of cloning the gates were
built on the released placement (``flow/clock_gates.tcl``, sourced by the
tree stage before the trunk) and judged at the tree stage and at global
route, and a fourth built the top of the tree for the clones. None reached
the aims, so the release keeps the tree of release 1.1.

Cause
-----

Clock path traces on the tree stage at the slow corner show where the time
goes. The trunk reaches its tap at the sinks' centre in 1.04 ns. From the
tap the tree builder grows a binary tree that doubles back on itself at 0.15
to 0.17 ns a level: it reaches the middle of the lane band at about 3.6 ns
and the die edges at 4.7 to 4.9 ns, with one branch taking 4 mm of wire to
a gate 1.7 mm from the tap. Behind every gate, clone or not, the builder then
adds a tree of its own, 4 to 11 levels and 0.7 to 2.0 ns after the gate's
0.35 ns. In release 1.1 the gates sit near the middle and are reached at 3.6
to 4.5 ns. A clone placed with its registers moves its gate out to the end of
the longest top branches and still gets 5 to 8 levels behind it, so the
insertion delay rises. The latest pins are the ring control registers behind
the microphone stream gate, 2.0 to 2.2 ns after it, which cloning the lane
gates does not touch.

Trials
------

Each clone has the cell, clock, enable and test enable of its gate, a clock
net of its own and a place at its group's centre; the original instance
keeps the first group.

.. list-table::
   :header-rows: 1

   * - trial
     - grouping
     - clones
   * - v1
     - clusters by place, about 228 registers each
     - 64, of 31 to 522 registers
   * - v2
     - one clone per lane; the group's 40 registers outside its lanes join the nearest lane
     - 64, of 218 to 258 registers
   * - v3
     - v2, with the read data and operand registers of each group on clones of their own
     - 96

Clock arrival of the ``clk_core`` registers in mode ``func``, mean and skew in
ns, on the placement estimate at the tree stage and the routing estimate at
global route.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - release 1.1
     - v1
     - v2
     - v3
   * - tree
     - ss
     - 6.082 / 0.190
     - 6.633 / 0.228
     - 6.348 / 0.207
     - 6.849 / 0.259
   * - tree
     - tt
     - 3.533 / 0.194
     - 3.834 / 0.200
     - 3.667 / 0.179
     - not run
   * - global route
     - ss
     - 6.234 / 0.333
     - 6.733 / 0.299
     - 6.450 / 0.360
     - 7.063 / 0.410
   * - global route
     - ff
     - 2.544 / 0.306
     - 2.727 / 0.244
     - 2.610 / 0.234
     - not run

Worst slack in ns from the stage logs, and global route overflow in tracks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - v1
     - v2
     - v3
   * - tree, setup func ss
     - 0.30
     - 0.18
     - 0.10
     - 0.27
   * - global route, setup func ss
     - 0.19
     - -0.59
     - 0.11
     - 0.13
   * - global route, setup shift ss
     - 0.43
     - 0.88
     - 0.04
     - 0.21
   * - global route, hold ff
     - 0.10
     - 0.09
     - 0.11
     - 0.11
   * - overflow
     - 2,545
     - 1,797
     - 1,834
     - 1,918

v1 splits lanes across clones, and a path inside one lane, from
``g_group[5].g_lane[2].acc[23]`` on one clone to ``held[12]`` on the
original gate, lost the shared clock path that had cancelled between them and
failed setup by 0.59 ns. v2 is the least bad and still adds 0.27 ns of
insertion. In v3 the SRAM clock pins spread over 0.70 to 0.80 ns. In v2 the
repair after the tree buffers the two enable nets, which feed 64 gate
inputs, into 27 nets, and the clock gating check holds with +1.12 ns of setup
at ss and +0.86 ns of hold at ff at global route.

A tree built for the clones
---------------------------

The fourth trial builds the top of the tree itself (settings and scripts in
``runs/clock_trial_tree.diff``, against commit 9abf9d7). The 16 lane gates
become sdlclkp_4 and are split into 322 clones, one for each compact cluster
of about 48 registers; the 2,551 registers and SRAM clock pins on the root
clock are grouped the same way behind 61 clkbuf_8. A tree of 330 clkinv_16
halves the branches at their median over six levels, with an inverter every
450 um, down to 64 regional taps that feed about six clones or group
buffers each, and hangs on the trunk (west half on its middle buffer, east
half on the tap). Each stream gate gets its own branch from the nearest trunk
buffer. The builder then grows only the leaf trees below the clones and group
buffers (``clock_tree_synthesis -clk_nets``), and 3,312 clkbuf_2 pad the
early branches to the latest in three rounds, the last on global routes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - tree stage
     - global route
   * - latest register arrival ss (ns)
     - 6.08
     - 6.06
     - 6.17
   * - register skew ss / tt / ff (ns)
     - 0.190 / 0.194 / 0.223 (tree stage)
     - 0.406 / 0.238 / 0.181
     - 0.377 / 0.246 / 0.223
   * - setup func ss (ns)
     - +0.30 / +0.19
     - +0.35
     - +0.07
   * - hold ff (ns)
     - +0.10 / +0.10
     - +0.10
     - +0.12
   * - overflow (tracks)
     - 2,545
     - 
     - 2,111

A variant padded on placement estimates alone reached 0.217 ns of skew at ss
at the tree stage, but 0.41 ns at global route, with setup +0.03 ns.

The insertion delay is set by the stage delays at the slow corner and the
spread of the branches. A clkbuf_16 stage costs 0.35 to 0.5 ns and a
clkinv_16 stage about 0.2 ns, so the taps are reached at about 1.8 ns. The
branch clock pins then arrive between 3.4 and 5.7 ns: 0.4 to 0.5 ns in the
gate and 0.6 to 1.0 ns in the builder's leaf trees, which add a buffer every
150 to 300 um whatever distance is asked. The stream registers, spread over
about 1.5 mm behind two gates that stay as they are, are the latest branches,
and padding lifts every other branch to them, so the insertion delay equals
that branch. After global routing the northern branches come out 0.2 to 0.4
ns later than the placement estimate, which raises the skew again and costs
the setup slack between stream and root registers. The pads add area and
clock power (8.8% of the total against 7.5%). ``repair_clock_tree
-max_skew`` changed nothing.

Result
------

Four different trials missed both aims, and the two that came nearest in
skew ended global route with less setup slack than release 1.1, so the
release keeps the tree of release 1.1 and the clock records stay as they
are. Reaching 4 ns would need earlier taps off a faster trunk and a faster
leaf level than the builder gives, and the stream gates split as well.

Not run: detailed routing and the final extraction of any trial, and the
equivalence check of a netlist with cloned gates.
