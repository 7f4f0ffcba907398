Disable, STATUS.BUSY and core reset repairs
============================================

Four faults broke rules of the chapter Interface in both revisions. Each now
has a test in the project's bench that fails on commit 23bcf76 and passes
after the repair (commits 3451e69 for the tests, 412c90e for the RTL). The
repair was laid out as a new layout run of the whole block, so no ECO script
or patch on the routed base of release 1.2 was written for it, and the
end-of-utterance revision was made again from the spares of the new base.

Faults, causes and repairs
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - A reverse pass running when the encoder was disabled could wait for ever for an output slot, so ``STATUS.BUSY`` never fell and a restart requested meanwhile stayed pending.
     - The next step of a running pass waits for its output slot, which only a forward step can free, and ``chunk_seq`` started forward steps only while enabled.
     - While disabled, the forward direction steps the frames more than 32 below the end of the running pass's chunk, whose slots the pass writes. In the ECO revision a pending restart that waits for its forward steps and the next enable no longer holds ``busy``.
   * - ``STATUS.BUSY`` read 0 for one cycle at the end of every forward step and reverse pass, before the frames that the step completed were ready to send.
     - ``busy`` read the steps' write-out flags and ``send_ready``, but not the one-cycle pulses ``fwd_done`` and ``pass_done`` between them.
     - ``busy`` counts both pulses. The other hand-offs that ``busy`` reads (step start, step records, swaps, bias loads, restart, output streamer) overlap their flags and have no such gap.
   * - A core reset that fell just before a ``clk_reg`` edge could leave the register port in a state that no later access left.
     - The core reset cleared the port's synchronizer of the core's up flag asynchronously, so the port state machine's registers could take the fall at different edges.
     - The core reset reaches the port only as ``core_up`` falling through the two-flop synchronizer. The response has no reset, and the core state codes clear from done to idle through no other state.
   * - A write port of the weight banks or the parameter memory could take a mixed address at the first ``clk_core`` edge of a core reset.
     - The control feeding the pin registers was cleared asynchronously, each register at its own time along the reset tree.
     - That control is cleared by ``memory_rst_n``, the core reset through one more ``clk_core`` register, so the first edge in reset loads the pins from untouched control.

Tests
-----

The bench runs on the RTL of 23bcf76 and of 412c90e. The reset races are
forced in the run ``reset_race``, which the bench has only when it is built
with ``RESET_RACE`` (``make check-reset-race``).

.. list-table::
   :header-rows: 1

   * - test
     - 23bcf76
     - 412c90e
   * - ``midpass``, disable while microphone pass 1 runs (both revisions)
     - ``STATUS.BUSY still set 9664 cycles after the disable during mic pass 1, limit 9657``
     - ``BUSY`` falls after 9,489 cycles (9,609 with a restart), frames 0 to 15 sent
   * - ``eco_base``, disable while the last pass of a 13-frame utterance runs
     - ECO revision: ``STATUS.BUSY still set 9397 cycles after the disable after the end mark of input frame 25, limit 9396``; base passes
     - ``BUSY`` falls after 3,314 cycles (ECO), 11 cycles (base)
   * - ``midpass``, 12 short enables with ``STATUS`` read back to back
     - ``an output beat was taken 4 cycles after STATUS read BUSY 0 with CTRL.ENABLE clear`` (2 of the 12 trials)
     - no beat after a read of ``BUSY`` 0
   * - ``reset_race``, case ``port``
     - ``no reg_ack 50 clk_reg cycles after the start, cut by a core reset``
     - passes
   * - ``reset_race``, case ``save``
     - ``bias word 0 reads 0d6a0000 after the core resets, expected 1cabcb69``
     - passes
   * - ``reset_race``, case ``bank``
     - ``weight word 00000200 reads f16b0509 after the core resets, expected 0e94faf6``
     - passes

The sweep check and the last midpass checks were shown on 23bcf76 with a
scratch copy of the bench in which the first failing check was relaxed, since
the run stops at its first failure. ``make check-reset-race-selftest`` plants
the three races in a copy of the repaired RTL, and each case fails there.
A fifth test, the gap at the end of a reverse pass, was tried and dropped:
one trial takes a whole pass, and only one trial in six hit the gap on
23bcf76. That gap is judged only where the runs read ``STATUS``.

With the repair the port learns of a core reset two ``clk_reg`` edges later
than before, so an access that those edges acknowledge can end normally, and
one that starts at them is cut. The reset sweep takes both outcomes there and
now starts three ``clk_reg`` cycles before the request, so that it still holds
accesses over a reset (38 held, 23 cut, 10 completed with ``reg_ack`` high,
in 306 resets).

Output alignment unit
---------------------

The sign-off's RTL comparison listed every register of ``u_out_align`` as
retimed, with the reason that synthesis joined its tag registers. Synthesis
joins none of them: its register record keeps all 461 bits. The comparison
failed without the entry because synthesis named the bits of the unit's
unpacked arrays by row and bit (``tag_word[0][3]``) while the comparison's
reader of the RTL numbers them over the whole array, row 0 highest
(``tag_word[11]``). The one-bit arrays then paired crosswise and the wider
ones not at all, and 343 registers downstream failed. Judged with the
synthesized netlist in place of the routed one (``--only rtl``):

.. list-table::
   :header-rows: 1

   * - netlist and entry
     - result
   * - synthesis of 23bcf76, entry ``u_out_align.*``
     - 17,681 of 17,682 registers proved, one point on random runs
   * - same, no entry
     - 343 of 17,662 registers differ
   * - synthesis naming array bits as the reader does (d7f4798), no entry
     - 17,707 of 17,707 proved, but its layout (run ``grt-arrays``) overflowed the global routes by 4,171 tracks against the flow's limit of 3,000 (1,695 in the lane band), since the option also changed the netlist beyond the names (102,767 to 103,047 cells); reverted in 42cb3fa
   * - the unit's registers in packed arrays (e2977f0), no entry
     - 17,684 of 17,684 registers, 101 outputs and 765 macro inputs proved

The entry is gone from both configurations, and the routed netlists are
judged in the closing runs below.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - setup, func ss
     - hold, worst
     - overflow
     - revision setup, func ss
   * - ``route-18`` (release 1.2)
     - d825799
     - +0.176 ns (sign-off)
     - +0.092 ns (sign-off)
     - 1,985
     - -2.150 ns, TNS -112.2 ns (``eco-21``, sign-off)
   * - ``route-19``
     - 412c90e
     - +0.165 ns (flow)
     - +0.088 ns (flow, ff)
     - 1,781
     - -3.100 ns, TNS -300.4 ns (``eco-22``, flow)
   * - ``route-20``
     - e2977f0
     - +0.135 ns (flow), +0.275 ns (sign-off)
     - +0.105 ns (shift, ff, sign-off)
     - 2,332
     - see below

``route-20`` differs from ``route-19`` in the output alignment unit's packed
arrays alone, which moved the placement: its global routes overflow by 2,332
tracks (807 in the lane band, against 378 on ``route-19``, and 873 in the bank gaps), within the flow's limit of 3,000,
and the router cleared them with no violation.

Closing runs
------------

``make all`` built both revisions from commit e2977f0 into a new build
folder. The sign-off command then ran whole, with ``--record``, on the base
(``signoff-11``) and on the revision (``eco-23``), one after the other, and
the project's own checks ran on the same build (``make -k equiv-final
equiv-eco check-scan eco-check-scan check-xprop check-floorplan
check-abstract check-sdc eco-check-sdc timing-paths eco-timing-paths
check-reset-race``, all passed). This is the sequence of ``make signoff``
without its first step, which empties the build folder and rebuilds it.

Base revision, ``signoff-11``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 139 s
   PASS  crossings    8 of 8 items passed, 428 s
   PASS  slack        45 of 45 items passed, 577 s
   PASS  rtl          6 of 6 items passed, 933 s
   OPEN  mutants      1 of 2 items passed, 1911 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2999 s
   SIGNOFF OPEN blstm_enc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-10`` (release 1.2)
     - ``signoff-11``
   * - setup slack, worst (func, ss)
     - +0.176 ns
     - +0.275 ns (``cell_state[5]`` to the cell multiplier of a forward lane)
   * - hold slack, worst
     - +0.092 ns (shift, ff)
     - +0.105 ns (shift, ff; func, ff +0.105 ns)
   * - port register skew at ss, ``clk_core``
     - 0.117 ns
     - 0.161 ns
   * - static drop, worst rail
     - 0.24% (4.27 mV at 330.7 mW)
     - 0.16% (2.9 mV at 331.3 mW)
   * - crossings
     - 9 of 9 entries
     - 8 of 8 entries; the core reset's entry for the register port is gone, since no ``clk_reg`` register takes that reset
   * - RTL comparison
     - ``u_out_align`` retimed
     - 17,684 of 17,684 registers, 101 outputs and 765 macro inputs proved, no retimed entry
   * - mutants, all and control logic
     - 25 of 30, 16 of 20
     - 24 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.65%, 99.17%
     - 99.65%, 98.99%
   * - synthesized cells, placed cell area
     - 102,754, 1,435,622 um2
     - 102,880, 1,437,210 um2

The repairs moved the mutant draw in ``chunk_seq``. Three survivors are those
of release 1.2 (0, 18 and 24); the new ones are a restart term that the other
terms mask (27) and two registers without reset that are loaded before they
are read (28, 30). The reasoning for each stands in ``signoff/pending``. No
test was added for them in this round, since the closing runs had started.

End-of-utterance revision, ``eco-23``. The patch applied to the repaired RTL
without fuzz, and the script rewired 393 spares of ``route-20`` (no cell
added, removed, moved or resized, 1,025 nets rerouted):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 726 s
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  rtl          6 of 6 items passed, 954 s
   OPEN  slack        44 of 45 items passed, 509 s
           fail setup/func/ss_100C_1v60: -3.4943 ns (at least 0), g_ring[1].u_ring_ctrl.arrived[1]$_DFFE_PP0P_/Q to u_axis_in.s_axis_tready$_DFF_PP0_/D; 140 of 43159 endpoints miss, by 122.6 ns in all
   OPEN  electrical   8 of 19 items passed, 473 s
           fail slew/func/ss_100C_1v60: 72 pins over; worst spare_pool_2_nand3_2_0/C 3.397 ns (at most 0.75), _129037_/Y 3.396 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst _129037_/Y 98.86 fF (at most 40.29), _107478_/Y 78.54 fF (at most 40.29)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tlast
   PASS  mutants      2 of 2 items passed, 2098 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN blstm_enc-eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-21`` (release 1.2, on ``route-18``)
     - ``eco-22`` (flow, on ``route-19``)
     - ``eco-23`` (on ``route-20``)
   * - setup slack, func ss, and its endpoints
     - -2.150 ns, 125
     - -3.100 ns
     - -3.494 ns, 140 (TNS -122.6 ns)
   * - slew pins at ss, loads over their limit
     - 47, 1
     - not judged
     - 72, 5
   * - hold slack, worst
     - +0.092 ns
     - not judged
     - +0.050 ns (func, ff)
   * - spares rewired
     - 405
     - not recorded
     - 393
   * - mutants, all and control logic
     - 28 of 30, 16 of 20
     - not run
     - 27 of 30, 16 of 20

The same script on three base layouts gave -2.15, -3.10 and -3.49 ns: each
new base layout places the hub and the spare pool's neighbours anew, and the
worst paths run through base gates of the first drive whose loads the patch
adds to (``_129037_``, an ``xnor2_1`` with 98.9 fF at 3.4 ns of slew) and
through spares as far as the northwest channel. The new electrical item is
the sampling flop of ``s_axis_tlast``: the script connects a new register's
inputs to the port's own net and takes the kept port buffer only for the
patch's gates, and taking the buffer's output cleared the flag by which the
script knew it. The script now remembers the buffered net of each port
(commit 635803c), and the revision was made again on the same base and
judged whole (``eco-24``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 914 s
   PASS  rtl          6 of 6 items passed, 1492 s
   OPEN  slack        44 of 45 items passed, 801 s
           fail setup/func/ss_100C_1v60: -3.4737 ns (at least 0), g_ring[1].u_ring_ctrl.arrived[1]$_DFFE_PP0P_/Q to u_axis_in.s_axis_tready$_DFF_PP0_/D; 139 of 43159 endpoints miss, by 112.4 ns in all
   OPEN  electrical
           fail slew/func/ss_100C_1v60: 70 pins over; worst spare_pool_2_nand3_2_0/C 3.395 ns (at most 0.75), _129037_/Y 3.394 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst _129037_/Y 98.8 fF (at most 40.29), _107478_/Y 78.54 fF (at most 40.29)
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 4374 s
   SIGNOFF OPEN blstm_enc-eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

The port-buffer item passes, hold is +0.072 ns (func, ff), 393 spares are
rewired and 1,024 nets rerouted, mutants 27 of 30 and 16 of 20, coverage
99.49% of lines and 98.82% of branches. Setup and the slew and load limits
stay missed for the causes above, and stand in ``signoff/pending`` with the
figures of ``eco-24``. The project's checks of the revision ran again on its
routed netlist (``make -k equiv-eco eco-check-scan eco-check-sdc``) and
passed.
