Mutant survivors and the register port timing
=============================================

The whole runs ``whole4`` (base) and ``eco1`` (end-of-utterance revision)
caught 23 and 25 of 30 drawn mutants against a bar of 26. Two survivors of
both revisions moved the register port by one ``clk_core`` cycle. Mutant 6
re-arms the core side of the handshake one cycle late after every access, and
mutant 14 releases the core reset one cycle early. At the ports either shows
only as a ``reg_ack`` one ``clk_reg`` edge late or early, which the 16-cycle
bound of the chapter Interface allowed. Mutant 0 drops the last-step flag of
a reverse pass whose step is recorded while no other step is pending. In the
revision a one-step pass that starts with the reverse lanes idle does that,
and no case held one.

The chapter Interface now gives the ``reg_ack`` edge of every access at the
specified clock periods (``n + 5``, and ``n + 6`` or ``n + 7`` for a memory
read that is performed), and the first ``clk_reg`` edge at which the port
takes an access after each reset: edge 5 after ``rst_reg_n`` rises, and the
third ``clk_reg`` edge after ``clk_core`` edge 63 after ``rst_core_n`` rises,
when the restart of both streams ends. The testbench times every access at
40 ns to its edge, 1,434 of them in ``reset_sweep`` with 153 held over a core
reset and 76 over a register port reset. The ``eco`` case ends with a pen
utterance of one frame, which the generator appends after the other
utterances so that their data stays as it was. In the revision, mutant 0
then never sends that frame and the run stops on the watchdog. The chapter
also gives what ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` show
while ``m_axis_tvalid`` is low, and the bench checks it in every cycle.

.. code-block:: text

   6,all,caught,test=reset_sweep,"rtl/reg_if.sv:215: the value after 'if (!request_seen) begin' stuck at 0 ..."
   14,all,caught,test=reset_sweep,rtl/sync_bit.sv:12: u_core_reset_sync.meta stuck at 1
   BENCH FAIL reset_sweep: reg_ack came at clk_reg edge 34, expected 33 (request seen at 28)
   BENCH FAIL reset_sweep: reg_ack came at clk_reg edge 721, expected 722 (request seen at 700, held over a core reset)
   0,all,caught,"test=eco_base,revision=eco","../../var/cache/blstm_build/eco/rtl/chunk_seq.sv:591: 'rev_active ? ..."
   BENCH FAIL eco_base: no beat or register access for 40000 cycles (pen 91 of 92 and mic 91 of 91 frames received)

A one-cycle shift of the core reset moves the first access only when
``clk_core`` edge 63 and a ``clk_reg`` edge fall on either side of each
other, so of the three reset runs only the sweep, which places the reset at
every phase of the two clocks, catches mutant 14.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - ``whole4``
     - ``tb5_mut``
     - ``eco1``
     - ``tb5_eco_mut``
   * - 0
     - ``chunk_seq.sv`` last-step flag of a step recorded alone, stuck at 0
     - survived
     - survived
     - survived
     - caught, ``eco_base``
   * - 6
     - ``reg_if.sv`` core side re-armed a cycle late
     - survived
     - caught, ``reset_sweep``
     - survived
     - caught, ``reset_sweep``
   * - 14
     - ``sync_bit.sv`` core reset synchronizer one flop short
     - survived
     - caught, ``reset_sweep``
     - survived
     - caught, ``reset_sweep``
   * - 18
     - ``chunk_seq.sv`` output slot check of a pass's first step, stuck at 1
     - survived
     - survived
     - caught, ``stall``
     - caught, ``eco_base``
   * - 24
     - ``chunk_seq.sv`` ``!fwd_step_start`` in ``fwd_try``, stuck at 1
     - survived
     - survived
     - survived
     - survived
   * - 29 (30 in the revision)
     - ``chunk_seq.sv`` ``rev_info_write`` never reset
     - survived
     - survived
     - survived
     - survived
   * - 31 (base only)
     - ``chunk_seq.sv`` ``front_ready`` never reset
     - survived
     - survived
     - not drawn
     - not drawn
   * - total
     - bar 26
     - 23 of 30
     - 25 of 30
     - 25 of 30
     - 28 of 30

The base revision stays one below the bar. Its mutant 0 cannot be reached,
because the last step of a base pass never waits for its output slot and is
always recorded behind the step before it, and its passes always span 35
frames, so no first step is a last one. For the same reason no first step
writes, and mutant 18 guards the output slot of one that does. Mutants 24, 29
and 31 leave every output unchanged in every cycle of all twelve runs (port
traces of each mutant and of the unmutated design compared cycle by cycle,
data included while its valid is low), and the check's proofs of their
equivalence did not end within its time. The bench's twelve runs take 27.8 s
together in ``tb5_mut`` and 29.0 s in ``tb5_bench``, against 28.2 s in
``whole4``, and coverage is unchanged at 99.65% of lines and 99.17% of
branches. The gate-level check ``tb5_gates`` passed all twelve runs on the
base's synthesized and final netlists, from three random starts and from all
ones. The revision's netlists were not simulated.

The revision's run ``tb5_eco_mut`` caught 28 of 30, which meets its bar, and
its pending row was removed. Its mutant 18 is now caught by ``eco_base``,
which runs before ``stall``. Its bench takes 27.9 s.
