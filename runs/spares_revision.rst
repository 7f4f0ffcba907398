Spare cells and the revision in metal
=====================================

Release 1.1's base had no spare cells, so its end-of-utterance revision
added 266 cells and moved 11, and would have needed every mask again after
tapeout. Layout ``route-13`` (commit 7ee2185, the base of the closing run
``signoff-8``) carries 2,701 spare cells, and the revision is rebuilt on it
by a script that rewires spares in the metal and via layers alone. The script
adds, removes, moves and resizes no cell, fill included. The revision misses
setup at the slow corner, by 5.0 ns on the script's own estimate, and is not
signed off.

Spare plan
----------

The specification's section Spare cells gives the kinds, counts and places.
The floorplan check on the stitched design of ``route-13``:

.. code-block:: text

   region                cells um2   spares um2     rows um2     util  with spares
   lane_band                669441         7387      1043044    64.2%        64.9%
   hub                       50849         7938       507149    10.0%        11.6%
   northwest_channel         26857         3304       119079    22.6%        25.3%
   overall                 1259623        22495      2839598    44.4%        45.2%  (target 55%, spares left out)
   spare cells: 2701

The 2,701 spares (217 flops, 38 ties) are 2.3% of the base's 115,112 cells
and take 0.022 mm2. Global route overflow was 2,435 tracks, against 2,545 in
release 1.1.

The revision's patch
--------------------

``flow/eco_patch.tcl`` takes the revision's netlist into a scratch copy of
the routed base. The layout tool's netlist update reports 5 registers that
come, 8 that change kind, and about 200 new gates. The script writes the
change by signal, and takes in the 84 base gates whose inputs change, since
without them the patch ran back and forth between spares and base gates (an
earlier trial's worst path crossed between the pool and base gates eight
times). The patch is then mapped onto the spare kinds for speed against a
2 ns clock. The need of ``route-13``, against the pool within reach:

.. list-table::
   :header-rows: 1

   * - kind
     - need
     - pool
     - pool over need
   * - ``nand2_1``
     - 71
     - 190
     - 2.7
   * - ``inv_1``
     - 58
     - 170
     - 2.9
   * - ``nor2_1``
     - 44
     - 100
     - 2.3
   * - ``o21ai_1``
     - 41
     - 140
     - 3.4
   * - ``a21oi_1``
     - 23
     - 90
     - 3.9
   * - ``nand3_1``
     - 18
     - 30
     - **1.7**
   * - ``o22ai_1``, ``a22oi_1``
     - 14, 11
     - 40, 30
     - 2.9, 2.7
   * - ``nor3_1``, ``xnor2_1``, ``xor2_1``
     - 10, 9, 7
     - 30, 30, 30
     - 3.0, 3.3, 4.3
   * - ``buf_4``
     - 8
     - 100
     - 12
   * - ``sdfrtp_1``: free clock, stream gates
     - 3, 1 + 1
     - 10, 9 + 10
     - 3.3, 9
   * - ``sdfstp_1``: stream gates
     - 4 + 4
     - 9 + 10
     - 2.3

The mapping follows the base netlist, and on the four bases of the trials
the count of one kind moved by up to half (``nand2_1`` 49 to 76). The pool
was sized at about two and a half times the largest need seen, but
``nand3_1`` rose from 10 to 18 on ``route-13`` and stands at 1.7 times its
need, below the plan's factor of two. The drive repairs below took 140 of
the pool's 200 buffers.

Building the revision
---------------------

The script places each new cell on the free spare of its kind with the least
wire to its placed neighbours, and repairs drive with spares: before routing
on nets longer than 120 um (weak spares) or lengthened by over 150 um (base
nets), and after routing in four rounds on the drivers of failing setup
paths whose slew exceeds 0.5 ns. Trials on the trial bases, worst setup
slack and total at ss in mode ``func`` on the global routing estimate of the
routed revision:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - WNS (ns)
     - TNS (ns)
   * - 1
     - each new cell on the spare nearest the mean place of its neighbours
     - -19.81
     - -1,149
   * - 2
     - cells taken in the order of how much of their surroundings is placed
     - -12.08
     - -991
   * - 3
     - the spare with the least wire to the neighbours; stronger spares and buffers on long nets before routing
     - -6.96
     - -444
   * - 4
     - four routed rounds of drive repair on failing paths
     - -4.32
     - -296
   * - 5
     - base gates with changed inputs taken into the patch
     - -4.10
     - -275
   * - ``route-13``
     - pool at two and a half times the need, with 200 buffers; hold repair with spare delay cells
     - -5.01
     - -347

Each trial ran on a base of its own, since the spare plan changed with it,
and the figures move by about 2 ns between bases for the same script. Hold
closes: the one miss, at a new register's data input, took a spare delay
cell.

Why setup is missed
-------------------

The worst endpoints are the chunk sequencer's restart and pass registers and
the ring controls, about 70 of them 4 to 6 ns short. Their paths run from the
spare flops that now hold ``top``, through the changed pass-start logic and
the base's comparators and sequencer logic, 25 to 30 stages in all. In the
base the same endpoints have about 1 ns of slack (``fwd_info_count[1]``: 13.8
ns arrival against 19.2 ns in the revision). The revision adds four to six
stages of spares, and its spares sit 50 to 200 um from the base gates that
they feed, so stages that cost 0.2 to 0.4 ns in the base cost 0.5 to 1.5 ns
with the extra wire on a weak drive. The restart registers sit beside the
register port, 1.1 mm west of the pool, and every path to them crosses that
distance on spare buffers. Release 1.1's revision met the same paths with
+0.189 ns because the tool placed and sized each new cell where it served
and resized base cells, which a metal-only change cannot.

Masks
-----

The revision rewires 955 to 966 nets on the trials, twice the nets that it
touches, because the router moves neighbouring wires, clock nets among them,
on every routing layer to make way. Holding the touched nets below met4 cut
the revision's met4 segments from 907 to 283 on a trial, but did not remove
them. The change therefore needs the masks li1, mcon, met1, via, met2, via2,
met3, via3 and met4; via4, met5 and every layer below li1 keep the base's.
Keeping met4 and via3 would need the held nets written as fixed wires in a
scratch copy and the patch's wires spliced back into the base, which was not
done.

The sign-off's frozen check holds every layer that its table names
unchanged. Run ``eco-6`` named the rewired layers there and failed each of
them (724 changes on li1 and mcon, 887 on met1, 108 on via3 and met4), while
ports, pins, pin order, outline, clock tree, placement and base layers all
passed with no exception. With the table naming via4 and met5 instead (commit
619ec4a), the frozen check alone on the same layout passed 9 of 9 items.

Equivalence and scan
--------------------

The revision's new registers sit on spare flops that keep their own names,
and the eight flops that held the old bits of ``top`` keep theirs, so the
proof by function of the closing run found no relation for 209 registers of
the RTL and ended without an answer after 819 s. Naming the spare flops' output
nets alone after their registers changed nothing. With the spare flops
themselves named after the registers that the script put on them, in the
proof's copy only, and the old flops moved aside, the revision of a trial
base was proved equivalent in 13 s (commit 6d278cf).

The closing run's revision broke scan chains 3 and 5: their patterns came out
2 and 11 shifts early, because buffers on scan links, whose inputs the
revision's netlist had rewired, were taken into the patch with the gates.
The patch now leaves out the 579 buffers and inverters that only carry scan
links (commit 9e054a2), and the scan shift of a trial base's revision passed
through all 16 chains.

The revision at commit 5690d0d
------------------------------

After the run, the revision script of commit 5690d0d was run on the release
base ``route-13`` by hand, outside a whole run (the same steps as ``make
eco-layout``, in a folder of its own). Its patch is mapped onto 322 gates;
every kind now has at least twice its need in the pool (``nor2_1`` lowest, at
2.3 times, and ``nand3_1`` at 2.5). It used 455 spares and changed no cell,
touched 888 nets (273 met4 segments), and its routed netlist was proved
equivalent to the patched RTL in 12 s, with the scan shift passing through
all 16 chains. Setup at ss in mode ``func`` stays about 4.4 ns short on the
script's estimate (worst ``u_rev_addr.run_write``, total -205 ns).

Pool along the patch
--------------------

The worst paths of the revision of commit 5690d0d hop between the pool's
rings, whose consecutive cells sat 50 to 230 um apart, through chains of
three and four spare buffers that each repair round had added in series
(about 1.5 ns on the worst path), while the patch's connections lie within
about 20 um of the registers of ``rev_addr``. Three changes followed, each
tried on a base of its own (the flow of commit cd5db81 with them, runs
``eco-8`` to ``eco-10``):

- The pool became 24 clusters of about 50 cells, each at a centre of a
  k-means grouping of the registers that the patch reads and changes,
  found by name: 14 among ``rev_addr``'s, 6 among ``chunk_seq``'s, 2 among
  ``axis_in``'s beat counters and 2 beside the restart registers. About half
  of its gates are of the second drive, and it holds ``buf_12`` cells.
- A new cell may take a spare of any drive of its function, since they share
  their pins. After the first pick, the cells move among free spares to
  shorten their nets, with the wire that a cell drives counted once more over
  its drive strength, and two timed rounds weigh the nets of failing paths
  up to eleven times and move the cells again.
- The repair strengthens a spare buffer that is too weak instead of adding
  another in series, puts at most one buffer on a base net, and takes the
  buffer with the least detour. It also repairs patch nets over 0.6 ns of
  slew, and hold is repaired to a margin of 0.15 ns, since the router's
  estimate read the path from ``s_axis_tlast`` to ``last_sampled`` as met
  where the final timing read -0.12 ns.

Final timing at ss in mode ``func``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - slew pins, outputs over capacitance
   * - ``eco-7``
     - commit 5690d0d on ``route-13``
     - -4.06
     - -163.4
     - -0.121 (ss)
     - 181, 3
   * - ``eco-8``
     - pool along the patch, assignment by function, refinement, timed rounds, repair and hold changes
     - -3.56
     - -344.1
     - +0.408 (ss)
     - about 200
   * - ``eco-9``
     - drive weighted in the cost, pool flops of the second drive, wider repair reach
     - -2.88
     - -150.1
     - +0.110 (ff)
     - 231, 1
   * - ``eco-10``
     - more ``nand2`` and ``o21ai`` in the pool, refinement within 400 um
     - -1.87
     - -108.4
     - +0.110 (ff)
     - 137, 3

Setup in mode ``shift`` and at tt and ff is met on ``eco-10``, which used 456
spares and changed no cell. Equivalence, the scan shift and the sign-off were
not run on ``eco-8`` to ``eco-10``. The 319 endpoints that still fail have
three causes. Base gates whose nets the patch lengthens cannot be resized in
metal (``_139639_``, an ``xnor2_1``, takes 1.44 ns at a 1.68 ns slew), so
paths with no spare on them fail too, such as those from ``top[0]`` to the
sequencer, and the repair finds no free buffer beside such a driver, since the
pool's buffers sit in its clusters. The pool's flops are placed at the second
drive, but the base's repair sizes them down, since spare flops must stay free
for the tree builder, so the new registers drive their loads and scan links
with about 1.1 ns of slew. And the path from ``beat_index`` and ``top``
through ``rev_addr`` still crosses 11 to 13 spares.

On the release flow
-------------------

The same script on the bases of the release flow, which also carry the base
repairs of ``runs/base_repairs.rst`` and the kept buffer on ``s_axis_tlast``,
came out further from closing than on the trial bases. ``eco-11`` on
``route-16`` (commit 2eee6df) missed setup at ss by 3.55 ns (TNS -244 ns,
188 slew pins) with hold met at every corner. Its worst endpoint,
``u_chunk_seq.restart_pending[0]``, was driven by a general spare
``o22ai_1`` of the northwest channel at 2.57 ns of slew, and the pool's
flops had been sized down to the first drive by the base's repair. From
commit 1cbc80d the spare flops are kept once the tree is built, and
``eco-12`` on ``route-17`` used them at the second drive:

.. code-block:: text

   timing_func_ss_100C_1v60.log   worst slack max -3.1287   tns max -318.29
   timing_shift_ss_100C_1v60.log  worst slack max  0.6988
   timing_shift_ff_n40C_1v95.log  worst slack min  0.0845

Its worst path runs from ``u_rev_addr.g_stream[0].top[0]`` to
``u_chunk_seq.fetch_word[2]`` through base gates whose loads the patch adds
to: ``_099967_``, an ``inv_1`` now at 0.86 ns of slew, and ``_139639_``, an
``xnor2_1`` at 1.71 ns that takes 1.48 ns. Its capture clock arrives 0.69 ns
before its launch clock. 471 spares were used, no cell changed, and 197 pins
stay over the slew limit at ss. The setup miss is listed in
``signoff/pending`` with these figures.

The spares that ``eco-12`` took, by function (``build/eco/route/spares_used.txt``
gives each one's type and place), and what stays free in the pool, whose
clusters all lie within the script's reach of 600 um of the patch:

.. list-table::
   :header-rows: 1

   * - function
     - pool
     - taken from the pool
     - taken from general clusters
     - left in the pool
   * - ``nand2``, ``nor2``, ``inv``
     - 240, 120, 168
     - 99, 53, 68
     - 0, 2, 0
     - 141, 67, 100
   * - ``o21ai``, ``a21oi``, ``nand3``, ``nor3``
     - 144, 96, 48, 48
     - 48, 30, 23, 7
     - 0, 1, 0, 2
     - 96, 66, 25, 41
   * - ``a22oi``, ``o22ai``, ``xor2``, ``xnor2``, ``mux2``
     - 48, 48, 24, 48, 24
     - 12, 13, 9, 7, 0
     - 0, 0, 0, 0, 1
     - 36, 35, 15, 41, 24
   * - buffers, delay cells
     - 120, 24
     - 77, 1
     - 5, 0
     - 43, 23
   * - ``sdfrtp``, ``sdfstp``
     - 24, 38
     - 5, 8
     - 0, 0
     - 19, 30

After the closing run, the drive repair was given one more remedy: a base
gate on a failing path whose loads the patch adds to hands its function to a
stronger free spare of its kind within 80 um, and stays in place with its
inputs tied (commit 0559ccc). On ``route-17``, run by hand as
``eco-13``, it moved eight base gates (``_139639_`` to an ``xnor2_2`` among
them), and setup at ss in mode ``func`` went from -3.13 to -2.96 ns (TNS
-318 to -258 ns), with 190 slew pins, hold met and the rest as before. The
project's proof found the routed netlist equivalent to the patched RTL in
14 s, and the scan shift passed through all 16 chains. The worst path now
runs from ``u_axis_in.beat_index[2]`` to ``u_rev_addr.run_write`` over 30
stages, with its capture clock 0.82 ns before its launch clock, which a
change in metal cannot move, since the clock tree is frozen with its sinks.

The patch was then mapped against the times that the routed base gives at
its edges, in place of a short clock of its own (commit 32c5674): each base
signal that it reads arrives when the base's timing at ss says, and each
output is due by the earliest required time of the base pins that it drives.
The mapped patch fell from 382 to 304 gates. On ``route-17`` (``eco-14``, by
hand) the revision took 386 spares in place of 471, and setup at ss in mode
``func`` went from -2.96 to -2.78 ns (TNS -258 to -248 ns), with 138 slew
pins in place of 190. The routed netlist is equivalent to the patched RTL,
the scan shift passes through all 16 chains, and the script still stops on
the failing case below. The worst path now runs from
``u_axis_in.beat_index[1]`` through the base gate ``_138990_``, a
``nand2_1`` that drives 0.105 pF at 1.67 ns of slew, to the spare flop that
holds a bit of ``top``, whose stream gate's branch arrives 0.81 ns before the
launching register's. The nearest free ``nand2_2`` and ``buf_4`` lie 134 and
122 um from ``_138990_``, beyond the script's reach of 80 um for a stronger
spare and its allowed detour of 80 um for a buffer. A trial with both at
160 um, by hand on the same base, came out worse (-3.97 ns, TNS -315 ns),
since the stronger spares then pull long wires to their inputs, and the
reaches stay at 80 um.

A larger pool
-------------

On ``eco-15`` 141 of the 158 failing endpoints start at the registers of
``top``, and the most delay on them lies in four base gates: ``_099967_``
(``inv_1``, nine loads where the base gave it four), ``_117457_``
(``nand2_1``), ``_139639_`` (``xnor2_1``, 1.48 ns) and ``_139640_``
(``and3_1``, 1.04 ns). Pool cluster 7 sits within 60 um of all four, but no
free buffer was left within 120 um of them and no free second-drive gate
within 80 um; the nearest free spares were ``inv_1``, ``mux2_1`` and
``xnor2_1``. The pool's clusters therefore got four ``buf_4`` and four
``buf_8`` in place of two, two ``buf_12``, ``inv_4`` and ``xnor2_2`` in place
of one, eight ``nand2_2`` in place of six, and one more each of ``inv_2``, ``nor2_2``, ``o21ai_2`` and
``a21oi_2`` (commit d825799): 1,598 pool cells and 2,961 spares in all.
The base of this pool (``route-18``, in a working folder) routed with the
same flow figures as ``route-17``: setup +0.175 ns and hold +0.085 ns at the
final extraction, 1,985 tracks of global route overflow, 128,710 logic
cells. The unchanged revision script on it (``eco-16``) left fewer and
shallower misses. Four changes of the script were then tried on the same
base, and none was kept:

.. list-table::
   :header-rows: 1

   * - run
     - base and script
     - WNS at ss (ns)
     - TNS (ns)
     - slew pins, outputs over capacitance (flow)
   * - ``eco-14``
     - ``route-17``, script of commit 32c5674
     - -2.78
     - -248.0
     - 138
   * - ``eco-16``
     - ``route-18``, same script
     - -2.15
     - -112.5
     - 47, 1
   * - ``eco-17``
     - ``eco-16`` with net weights that only grow from one timed round to the next, four rounds, and the assignment of the best round kept
     - -2.48
     - -96.8
     - 51 pins over either limit
   * - ``eco-18``
     - ``eco-16`` with a net that already has a spare buffer getting that buffer strengthened, never a second one in series
     - -2.15
     - -127.7
     - 57, 1
   * - ``eco-19``
     - ``eco-16`` with a buffer for the far loads of a first-drive driver taken among ``buf_4`` cells first (2.4 fF of input against 8.9 fF for a ``buf_12``), and among ``buf_4`` and ``buf_8`` for a second-drive driver
     - -2.25
     - -139.4
     - not counted
   * - ``eco-20``
     - ``eco-16`` with every base gate that reads a new cell and drives one taken into the patch as well, until none is left (20 more gates, 299 in all)
     - -2.56
     - -188.3
     - 41, 1

In ``eco-17`` the first round's assignment was the best on placement
estimates (-2.87 ns; the moves of the first round took it to -4.79 ns), so
the refinement was undone. After routing and the repair rounds it ended
0.33 ns worse than the refined assignment of ``eco-16``, so the placement
estimate does not rank assignments well enough to choose among them.
``eco-18`` changed the worst slack by nothing. In ``eco-19`` a ``buf_4``
took the far loads of ``remap27122`` on the worst path, which then took
0.76 ns in place of 1.02, but the spare ``a21oi_2`` behind it ended with
twice the load (39 fF) and took 0.27 ns more, and the worst slack fell by
0.10 ns. ``eco-20`` took the base gates that lie between two cells of the
patch into it, so that the mapping could rebuild those stretches on spares
of the drive that their times ask for. The weak base gates at the patch's new
edge then drove its cells in the pool instead (``_117473_``, an ``o22ai_1``,
1.08 ns at 1.19 ns of slew, and ``_139634_``, an ``xor2_1``, 1.18 ns), and
setup fell by 0.40 ns.

On ``eco-16`` 119 of the 125 failing endpoints start at ``base`` registers
of ``rev_addr``. Their worst path (-2.03 ns) runs from
``u_rev_addr.g_stream[1].base[2]`` to ``g_ring[0].u_ring_ctrl.ring_addr1[0]``
through spares and base gates in turn. The base gates ``remap27122``
(``a21oi_1``, 1.02 ns at 1.08 ns of slew) and ``_117484_`` (``and3_1``, 0.96
ns) now drive a ``buf_12`` that takes the patch's far loads, plus one near
patch load each, and their base loads stay on the weak drive. The worst path
of all (-2.15 ns), from ``u_axis_in.beat_index[1]`` to
``u_rev_addr.run_write``, has 0.32 ns of slack in the base and gains six
spare gates and five spare buffers across pools 11, 5, 3, 9 and 8, 2.9 ns
in all. Its capture clock arrives 0.62 ns before its launch clock (0.31 ns
after reconvergence pessimism).

The closing run of commit d825799 (``eco-21``, ``runs/signoff_10.rst``)
rebuilt ``eco-16`` exactly. The spares that it took, by function
(``build/eco/route/spares_used.txt`` gives each one's type and place), and
what stays free in the pool, whose clusters all lie within the script's
reach of 600 um of the patch:

.. list-table::
   :header-rows: 1

   * - function
     - pool
     - taken from the pool
     - taken from general clusters
     - left in the pool
   * - ``nand2``, ``nor2``, ``inv``
     - 288, 144, 216
     - 58, 39, 46
     - 1, 0, 1
     - 230, 105, 170
   * - ``o21ai``, ``a21oi``, ``nand3``, ``nor3``
     - 168, 120, 48, 48
     - 36, 36, 11, 10
     - 0, 1, 0, 0
     - 132, 84, 37, 38
   * - ``a22oi``, ``o22ai``, ``xor2``, ``xnor2``, ``mux2``
     - 48, 48, 24, 72, 24
     - 12, 13, 12, 8, 0
     - 0, 0, 0, 0, 0
     - 36, 35, 12, 64, 24
   * - buffers, delay cells
     - 240, 24
     - 104, 1
     - 3, 0
     - 136, 23
   * - ``sdfrtp``, ``sdfstp``
     - 24, 38
     - 5, 8
     - 0, 0
     - 19, 30

The free cells left in the pool are spread over its 24 clusters, so the
count alone does not show what is left beside a given base gate. Of the ten
buffers of each cluster, clusters 1 and 7, beside the worst paths, used all,
and clusters 3, 5 and 15 used nine.

Failing case
------------

``make eco-spares-selftest`` runs the script on a patch that asks for ten
copies of each new register. It stops before any edit:

.. code-block:: text

   the spares within 600.0 um of the patch cannot cover it:
     sky130_fd_sc_hd__sdfrtp_1 on port clk_core: 25 more needed
     sky130_fd_sc_hd__sdfstp_1 on gate u_mic_gate.u_cell: 37 more needed
     sky130_fd_sc_hd__sdfstp_1 on gate u_pen_gate.u_cell: 37 more needed

Open
----

- Setup of the revision at ss, 2.15 ns short on the flow's extraction of
  ``eco-16`` (TNS -112 ns), and the slew limit on 47 pins. Each base gate of
  the first drive whose net the patch extends, and each one at the patch's
  edge, needs a stronger spare of its function or a buffer within a few tens
  of um. The pool's clusters sit at the centres of register groups, 50 to
  100 um from many of those gates, and the remedies tried within the script
  (``eco-17`` to ``eco-20``) moved the misses between such gates without
  removing them. A plan that puts a buffer and a second-drive spare beside
  each base gate that the known patch reads, found from the patch of the
  synthesized base before placement, has not been tried.
- The capture clocks of the worst endpoints arrive up to 0.62 ns before their
  launch clocks, about 0.3 ns after reconvergence pessimism, which the frozen
  tree keeps.
- met4 and via3 in the change's masks.
