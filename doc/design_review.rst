Design review
=============

The plan was reviewed against the requirements before design work started,
and again after a second reading of the plan. Each row gives the failing case
that was shown, its severity, the fix now in the specification, and the test
or run that covers it. Status gives what has been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pen frames 0 to 32 arrive, then only microphone frames. With one forward queue in arrival order every microphone step waits behind pen frame 32, whose output slot frees only after pen pass 0, which needs pen frame 35. The microphone ring fills and the input stalls for good.
     - serious
     - One forward queue per stream. The forward direction takes the oldest queue head whose output slot is free.
     - protocol model (cross-stream case); bench run ``stall``
   * - R2
     - Lanes placed in the channels beside their bank ports filled the top channel to 119% before any register.
     - serious
     - 15 um halos. The channels hold only read data and address registers, and the lanes sit in a lane band between the bank rows, in the spine and in the east region.
     - per-region utilization at the first placement; per-channel congestion at every closure run
   * - R3
     - With 30 um halos the northwest read data pins had their nearest rows 926 to 1,314 um away, about 75 fF against a 27.56 fF limit.
     - serious
     - 15 um halos give the northwest channel about 47 um of rows, and every read data pin drives a register right across the halo.
     - the floorplan check's read data distances; the electrical check on every read data net
   * - R4
     - The gate loop ended in the operand registers at cycle 5, and the broadcast added a sixth cycle before ``h_t`` reached a lane.
     - serious
     - Piecewise-linear activations with power-of-two slopes, so the loop is sigmoid, multiply, round and saturate, gather and broadcast. Both latencies are counted to the lane operand input register.
     - assertions at named signals in the RTL, in every simulation; the 261-cycle step seen at the ports
   * - R5
     - At 30 lanes whole-unit ownership gives a 517-cycle step, and at 16 lanes a lane's two units lie in different banks.
     - serious
     - ``LANES`` is 32. Only 16 and 32 keep the step formula, and only 32 meets the throughput goal.
     - cell count of the first synthesis; the bench's throughput figure
   * - R6
     - Output leaves in bursts of 24 frames, so a figure over all frames reads 399 for a design with 301-cycle steps.
     - serious
     - ``frame_cycles`` runs from the first output frame of the first pass to the first output frame of the last pass, over at least six passes with both streams.
     - bench run ``workload`` (``FIGURE frame_cycles``)
   * - R7
     - After enable or a bias write the idle reverse lanes have no biases, and the 16th bias word arrives 15 cycles after the first operand.
     - serious
     - Each lane holds its next pass's bias. The pass i bias is loaded during pass o, and for both directions at enable, before ``s_axis_tready`` rises. Memory writes are accepted only while idle.
     - bench run ``bias`` (first reverse pass after enable and after a reload); reverse start assertion
   * - R8
     - At about 1.05 mm2 of cells no L-shaped outline of the stated proportions within 7 mm2 reaches 55% over all its rows.
     - serious
     - Utilization is reported per region and overall. The lane regions are planned near 55%, and the overall figure stands against the target with this cause.
     - the utilization report at the first placement and at RTL freeze
   * - R9
     - The plan put all port 0 pins on the bottom edge and all port 1 pins on the top.
     - minor
     - The pin description follows the LEF, and the rows in the 60 um gaps beside each macro hold the registers for its side pins.
     - the floorplan script's pin report; the routing check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two padded pen utterances of 24 frames follow each other. The second starts at frame 36, so its chunk is misaligned, its last 12 real frames wait for input that never comes, and its forward state runs on from the first utterance.
     - serious
     - A per-stream restart (``CTRL``), given after an utterance's last output, discards the padding, clears the forward state and restarts frame numbering.
     - bench runs ``interleave`` (two utterances per stream with a restart between) and ``regs`` (the utterance again after a restart)
   * - S2
     - With ``x[0..31]`` broadcast first in every pass, ``h_t[0]`` reaches the lanes at cycle 32 of the next step, 36 cycles after the final accumulate.
     - serious
     - The operand order is ``x[0]``, ``h[0..31]``, ``x[1..31]``, and the bank address generator maps each slot to its operand. ``h_t[0]`` arrives five cycles after the final accumulate and the step stays at 261 cycles.
     - gate loop assertion at the lane operand input; the 261-cycle step at the ports
   * - S3
     - In the ECO revision a 30-frame utterance is followed at once by the next. The ring's release rule, fixed at multiples of 24, counts the new frames 30 to 47 as read by a pass that has already run.
     - serious
     - Frame numbering restarts at every restart, so chunk boundaries follow the utterance. The ECO revision holds the input after a marked frame and restarts the stream once its last pass has ended, within the sequencer and the reversal address generator.
     - bench case ``eco`` on the ECO revision
   * - S4
     - A weight write while a reverse pass runs either steals a read cycle from four lanes or mixes old and new weights.
     - serious
     - One rule for every memory access: performed only while ``STATUS.BUSY`` is 0, otherwise dropped with ``ACCESS_ERR``. Clearing ``ENABLE`` lets the running pass finish.
     - bench run ``regs``
   * - S5
     - A core reset during an acknowledged write clears the acknowledge while the request is still high, so the core repeats the write after reset. A register port reset can clear the held address while the core samples it.
     - serious
     - Payload registers have no reset. Each domain's reset is passed to the other, and the core reset also stops an access from starting at once. The core side takes a request only after it has seen it low. Reset effects and the 160 ns minimum length are specified.
     - bench runs ``reset_core``, ``reset_reg`` and ``reset_sweep``
   * - S6
     - An asynchronous core reset clears the registers at the SRAM address and enable pins between clock edges, which can open two rows and overwrite stored weights.
     - serious
     - Macro pin registers have no reset and are fed by reset-cleared control. The control of the write ports is cleared one ``clk_core`` edge after the rest of the core, so the first edge in reset takes the write in flight whole or a deselect, never a mix, and the next edge deselects them.
     - bench run ``reset_core`` (weights checked after the reset); the bench's ``reset_race`` run, which forces the captures that a skewed reset tree allows, on the RTL of both revisions; structure of the pin registers in the RTL

Review of the specification
---------------------------

The specification, which changed the operand order, added the restart and
the forward state swap, was reviewed in the same way against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A restart that waits for the frames of completed passes never ends when the encoder is disabled with forward steps still owed.
     - serious
     - A restart lets a running pass finish. While enabled its frames are still stepped and sent, and while disabled only frames with both halves are sent. Everything else is discarded.
     - bench run ``midpass`` (restart while a pass runs, and with a disable)
   * - T2
     - Restarting the stream the lanes hold only dropped the lanes' copy, so the state words kept an old state for the next swap.
     - serious
     - A restart always writes zero to the stream's state words and also drops the lanes' copy.
     - bench run ``interleave`` (restart with the other stream running)
   * - T3
     - Both directions read a ring through port 1, so a forward read could delay the reverse start.
     - serious
     - The reverse direction has priority, and a forward read waits a cycle.
     - reverse start assertion
   * - T4
     - Setting ``ENABLE`` again while a pass runs reloaded the pass i biases over the running pass's next-pass biases.
     - serious
     - Only an idle direction is loaded at enable.
     - bench run ``bias``
   * - T5
     - In the ECO revision a host restart after the last frame could discard the next utterance's first beats.
     - serious
     - The host does not restart streams in the ECO revision, and a write joins the automatic restart. The global input hold is stated.
     - bench case ``eco`` on the ECO revision
   * - T6
     - A register access could start in the two ``clk_reg`` cycles before the register side saw the core reset.
     - minor
     - The register side marks the core in reset asynchronously from ``rst_core_n``.
     - bench run ``reset_sweep``
   * - T7
     - The first memory access after a core reset met the post-reset restart and was refused.
     - minor
     - The register side holds requests until that restart is over.
     - bench run ``reset_core`` (access in the first cycle after reset)
   * - T8
     - A restart during a half-received frame left the frame's fate open.
     - minor
     - The frame is completed and discarded.
     - bench run ``midpass`` (restart written with a disable)
   * - T9
     - "A free slot" allowed a count that overwrote frame ``24n`` while pass ``n`` still read it.
     - minor
     - The slot of the next frame number must be free.
     - protocol model; bench run ``workload``
   * - T10
     - Two same-cycle collisions had no stated outcome.
     - minor
     - Both are in the interface's table of simultaneous requests.
     - bench run ``regs``
   * - T11
     - The throughput divisor could be read as the passes strictly between the first and the last.
     - minor
     - The divisor is 24 times the number of passes less one.
     - bench run ``workload``
   * - T12
     - The two latencies counted their reference edge differently.
     - minor
     - Both count edges after a reference edge. The reverse start limit is five edges after the accepting edge.
     - both assertions

Review of release 1.0
---------------------

Release 1.0's layout, records and hand-off views were reviewed against the
requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The lanes were placed without regard to their banks. Reverse lanes sat 1 to 2.5 mm from reverse banks 0 to 2, half of each bank's read data came round the bank through 60 um gaps (the gap between forward banks 0 and 1 at 104% on met2), and the hub held about 0.5 mm2 of rows at 10%, for 44.3% over all rows against 55%.
     - serious
     - Four arrangements that turn every bank port toward a band of lanes, hold each lane group beside its port and shrink the outline to 55.6% cleared the bank gaps but overflowed the bands and the spine in global routing. The floorplan stays, and the utilization stays listed with its figure and cause.
     - run record Floorplan trials for the 55% starting utilization (placement and global route of each arrangement); the floorplan check
   * - H2
     - The 26 SRAM clock pins were hung on register leaves after the tree was built, 0.28 ns after the registers' mean with 0.50 ns of spread, which cost the worst SRAM read 0.376 ns. Insertion was 6.22 ns at ss for a 9.62 ns period.
     - serious
     - The SRAM clock pins are sinks that the tree builder balances with the registers, and the trunk runs from the west pin to the centre of the sinks. The aims of 4 ns insertion and 0.25 ns register skew are missed, with the clock gates as the cause.
     - clock report per corner (registers, SRAM pins, clock power share); run record Clock balance; sign-off's clock skew
   * - H3
     - A trial route of a front end in the notch left 212 violations at the block's pins, because the pins were cut out of the abstract's obstructions at the minimum spacing while the router keeps the wide-metal spacing from obstructions.
     - serious
     - Pins are cut out at the wide-metal spacing, and the route stage keeps the block's other nets out of the cut-outs.
     - ``make check-abstract`` (routes the notch, west and south pins), and its self-test, which fails on the 1.0 abstract
   * - H4
     - The delivered SDC sourced a file of the sign-off installation (``at_mean_arrival``) that the chip team does not have.
     - serious
     - One standalone file per mode and corner, with the clock arrivals written as numbers.
     - the standalone check on every delivered file; ``make check-sdc`` and ``make eco-check-sdc`` (port slacks against the block's own constraints), and their self-test
   * - H5
     - The base mutant row claimed that the five survivors change no output in any cycle, which no run can show.
     - minor
     - The row gives its evidence, the twelve bench runs compared cycle by cycle for three survivors and the reasoning for each, and no more.
     - the mutant row of the sign-off's pending list; run record Mutant survivors and the register port timing

Review of release 1.1
---------------------

Release 1.1's layout and records were reviewed against the requirements'
ECO rules and the plan's clock and floorplan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The base has no spare cells. The end-of-utterance revision waits for the front end's approval, and if the approval comes after tapeout its 266 added and 11 moved cells would need every mask again.
     - serious
     - The base carries the spare plan of the specification's section Spare cells, and the revision is rebuilt from spares alone, in metal and via layers.
     - the sign-off's ``[frozen]`` check with placement and base layers kept and no exception; ``make eco-spares-selftest`` (the script stops on a patch that the spares in reach cannot cover); the floorplan check's utilization with and without spares
   * - K2
     - Each lane clock gate drives 912 registers over up to 3.2 by 1 mm, and the tree reaches the westmost gates by long detours: insertion 6.31 ns and register skew 0.599 ns at ss, against aims of 4 ns and 0.25 ns.
     - minor
     - Open. Cloning the gates by place, by lane, by lane with the far registers apart, and with a top tree built for 322 clones missed both aims, and the last two lost setup slack at global route; the tree of release 1.1 stays. The stage delays at ss and the stream gates' spread branches set the insertion delay.
     - run record Lane clock gate clones; clock report per corner
   * - K3
     - The output alignment buffers sit at the north edge and the ``m_axis_*`` pins on the south edge, so their 64 data bits and the ``h_t`` writes into them cross the bank gaps that overflow in global routing. No floorplan trial moved them.
     - minor
     - Open, for a later floorplan; the floorplan, pins and grid of release 1.1 are kept in this release.
     - global route overflow per channel in the congestion report
   * - K4
     - ``make -n signoff`` started a whole sign-off run, since make executes every recipe line that holds ``$(MAKE)`` in a dry run, and that line also ran the sign-off command.
     - minor
     - Lines that hold ``$(MAKE)`` run make alone, and the sign-off runs and their tally stand on lines of their own.
     - ``make -n signoff`` with the layout tool and the sign-off command replaced by stubs that record each call: no call recorded
