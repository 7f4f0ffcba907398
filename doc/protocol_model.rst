Protocol model
==============

The ownership and ordering rules of the input rings, the output alignment
buffers and the chunk sequencer are checked by an explicit-state model,
``formal/ring_protocol.m``, written in Murphi for the Rumur model checker. It
holds both streams, the shared input, the forward queues, the one forward and
one reverse direction, the reverse pass queue, the output streamer and the
restart command, at a scaled size. Every event is a rule, and an event that a
state does not allow fails an assertion.

Modelled behaviour
------------------

A frame is one beat. The host offers a frame of either stream when the input
is free, and an offered frame stays on the input until it is accepted, so it
blocks the other stream too. A frame is accepted only while both rings have
room for their stream's next frame and no restart is pending, as the input
rule in the specification's section Chunk sequencing states. Accepting the last look-ahead frame of a
pass puts that pass on the reverse queue.

The forward direction takes the queue head of a stream whose output slot is
free. A forward step is two events. At its start it reads the frame from the
ring and claims the forward half of the output slot. At its end it writes that
half, marks the ring read done and saves the stream's forward state. The
reverse direction runs the passes in queue order, one at a time, newest frame
first. Each of its steps is also a start and an end, and a step that writes
the chunk's frames claims the reverse half at its start. The streamer sends the
oldest unsent frame of either stream once both halves are in, and the choice
between the streams and the time of each send are free, which models an output
consumer that stalls for any time.

The host can stop one stream for good at any point while the other keeps
offering frames. This covers the case of design review finding R1, in which
one stream stops in mid-chunk for longer than its output buffer lasts.

Frames are counted from the oldest unsent frame of their stream, and every
count is shifted down when a frame is sent. The slot index (``t mod 64`` and
``t mod 32``) only renames these positions, so leaving it out removes the ring
position from the state without losing a collision. The output slot of frame
``t`` is free exactly when ``t`` is less than 32 frames after the oldest unsent
frame of its stream, and a ring slot is free exactly when fewer than 64 frames
lie between the oldest unreleased frame and the next frame.

Sizes
-----

The model runs at small sizes that keep the relations of the full design. The
output buffer is longer than a chunk and shorter than a chunk plus its
look-ahead. A stream can fill its output buffer and stop before its first pass
is ready. The ring holds at least two chunks and a look-ahead.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - ``ring_protocol``
     - ``ring_protocol_small``
   * - chunk (``CHUNK``)
     - 24
     - 2
     - 2
   * - look-ahead (``LOOK``)
     - 12
     - 3
     - 2
   * - ring slots (``RING``)
     - 64
     - 8
     - 6
   * - output slots (``SLOTS``)
     - 32
     - 3
     - 2

The small size has as many output slots as a chunk has frames and a ring of
two chunks and a look-ahead, so it checks both limits.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - Assertions at each write that a half is written only into its own
       frame's slot, inside the output buffer and only once. An invariant that
       no frame holds a half beyond the output buffer and that every released
       ring frame has both halves written. Invariants that a running forward
       step and a running reverse pass still find all their frames in the
       ring.
   * - data
     - The streamer sends only the oldest unsent frame, and only with the two
       halves computed for that frame. Each forward step finds the stream's
       forward state from the frame before it, or the zero state for frame 0
       after a restart. Passes start on chunk boundaries.
   * - order
     - Output in time order per stream. Reverse steps read the pass's frames
       newest first and write only the chunk's frames.
   * - deadlock
     - Rumur's deadlock check, in which a state whose only enabled rules lead
       back to itself also counts.
   * - progress
     - Two liveness properties. From every state a state can be reached in
       which every frame of every issued pass has been sent, and one in which
       no restart is pending.

Rumur checks liveness as reachability (from every reachable state some state
that satisfies the property can be reached), not under a fairness assumption.

Results
-------

``make model`` runs the model at both sizes, and once more at the small size
with restarts allowed at any time (``EARLY_RESTART``). ``make model-fault``
runs the variant with one arrival-ordered forward queue for both streams
(``SHARED_FORWARD_QUEUE``) and passes only when Rumur reports the deadlock of
finding R1. Each run uses two threads and is stopped after five minutes. The
verifiers are compiled with ``-O2 -mcx16`` and written with their logs to
``build/formal`` (``MODEL_BUILD``). Rumur comes from the Debian package
``rumur``.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``ring_protocol``
     - 2,947,857
     - 13,501,666
     - 94 s
     - no error
   * - ``ring_protocol_small``
     - 373,413
     - 1,548,632
     - 9 s
     - no error
   * - ``ring_protocol_restart``
     - 1,650,168
     - 7,134,930
     - 50 s
     - no error
   * - ``ring_protocol_fault``
     - 1.5 to 2.5 million
     - 4.9 to 8.2 million
     - 21 to 37 s
     - deadlock

The fault run stops at its first error, so its counts depend on the thread
timing.

Decisions
---------

The following rules were decided while writing the model and hold in every
run above.

* The forward direction may take either stream's ready queue head. Every
  safety check and deadlock freedom therefore hold for the oldest-first rule
  and for any other choice among ready frames, and the order between two
  ready streams only changes latency.
* A step claims its half of the output slot when it starts and writes it when
  it ends. A reverse step whose slot is taken stalls before it starts, never
  in the middle.
* The ring tail advances in frame order over frames whose forward step and own
  reverse pass have both read them. Because a pass reads its chunk newest
  first, a frame can be done before an older one, and it then waits for the
  tail. Reads of the look-ahead frames release nothing.
* At most two passes of a stream wait on the reverse queue, so the queue needs
  four entries. Pass ``n+2`` cannot become ready before pass ``n`` starts,
  because frames ``24n`` to ``24n+83`` would need 84 ring slots.
* A restart request drops the stream's passes that have not started, at once,
  so that the other stream's passes behind them are not held up.
* While a restart waits for a running pass, the forward direction steps, and
  the streamer sends, every frame of the stream up to the end of that pass's
  chunk, not only the chunk's own frames. The forward direction can still be
  behind the start of that chunk, and the chunk's frames cannot be sent before
  the older ones.

Counterexamples
---------------

The one-queue variant deadlocks as in finding R1. In its trace at the small
size one stream sends three frames, one more than its two output slots and one
fewer than its first pass needs, and stops. Its third frame heads the shared
queue and waits for the output slot of its first frame, which is freed only by
its first pass. The other stream keeps sending, fills its six-frame ring
behind that head, and its next frame stays on the input. No frame is stepped
or sent from then on. At full size the case is a stream that sends frames 0
to 32 and pauses while the other stream sends at least 64 frames. The other
stream's output must go on during the pause, and every frame of both streams
must be sent after the paused stream resumes.

Without the last of the decisions above, with only the running chunk's own
frames stepped during a restart, the restart check fails its progress
property. The case is a restart requested while a reverse pass of the stream
runs and the forward direction has not yet stepped the frames before that
pass's chunk.

Each check was also seen to fail when one rule was changed at a time at the
small size. These changed models are not kept, and the table gives the case
that each failure points to.

.. list-table::
   :header-rows: 1

   * - rule changed
     - reported failure
     - case
   * - ring slot released after the reverse read alone
     - invariant, ring and output buffer hold their own frames
     - a pass reads a frame before its forward step, because the forward
       direction waits for output slots
   * - output slot taken one frame early
     - the same invariant
     - a forward step claims the slot of the frame 32 older while that frame is
       unsent, with the output consumer stalled
   * - restart discard while the stream's forward step runs
     - invariant, running forward step keeps its ring slot
     - restart while the forward direction steps a look-ahead frame of that
       stream
   * - one output slot for a chunk of two
     - deadlock
     - the output buffer must hold a whole chunk (32 against 24)
   * - ring of three for a pass of four
     - deadlock
     - the ring must hold a chunk and its look-ahead (64 against 36)
   * - reverse half written by the look-ahead steps
     - assertion, reverse half written into a slot it does not own
     - newest-first order within a pass
   * - reverse step that ignores a taken slot
     - the same assertion
     - a pass starts while the output consumer is stalled

Not modelled
------------

* Beats within a frame, and so the cycle in which ``s_axis_tready`` falls, the
  beat held in the input register, and the reverse start that reads word 0 of
  the last look-ahead frame before its last beat is written. These are cycle
  timing and are covered by the RTL assertions and the testbench.
* The slot address arithmetic (``t mod 64`` and ``t mod 32``), which the
  testbench covers.
* The exact oldest-first choice. It is a special case of the free choice for
  every safety and deadlock check, but the progress properties are checked
  only for the free choice. Keeping the full arrival order made the state count
  too large for five minutes, which is also why the one-queue variant runs at
  the small size.
* ``CTRL.ENABLE``, the end-of-utterance marking of the revised design and the
  step and pass timing.
* A restart outside ``ring_protocol_restart`` is requested only after the last
  output frame of an utterance padded to whole chunks plus the look-ahead, as
  the host must do. Allowing it at any time elsewhere would hide deadlocks,
  since a restart frees the stream's slots.

No cycle-level model of the sequencer is kept. The plan gives ``chunk_seq``
no pipeline between reading the protocol state and writing it back. A step
claims its output slot when it is issued and writes it at its end, and the
message model already splits this into two events with every other event
allowed in between. The state that other units change while a step runs (a
slot freed by the streamer, the ring tail) can only be seen late, and a late
view only delays an issue. If the sequencer RTL adds a stage between its issue
decision and the claim, for example a registered forward choice, two issues
can see the same free slot, and a cycle-level model is then needed.
