Interface
=========

``blstm_enc`` is seen from outside through a feature input stream, an output
stream, a register port and the scan ports. This chapter gives everything that
is visible at those ports and in the registers, so that the block can be
verified from it alone. Arithmetic and the reference model are in the
specification's section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 9.62 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 40 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk_core``
     - four INT8 features, feature ``4k`` in bits 7:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - stream: 0 pen, 1 microphone
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - end of utterance (read by the ECO revision only)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_core``
     - eight bytes of an output frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_core``
     - stream of the frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a frame
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 13
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access complete, one cycle
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs (15 on ``clk_core``, chain 15 on ``clk_reg``)
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, low in the RTL until the chains are stitched

Feature input
-------------

The input follows the AXI4-Stream handshake. A beat is accepted at a rising
edge of ``clk_core`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. Every eight accepted beats form one frame, counted from the first beat
accepted after a core reset. Beat ``k`` of a frame carries features
``4k`` to ``4k+3``, feature ``4k`` in bits 7:0, each a signed byte.

The stream of a frame is the ``s_axis_tuser`` value of its first beat. A later
beat of the same frame with another ``s_axis_tuser`` value still goes to the
frame's stream, and sets ``STATUS.TUSER_ERR``.

Frames of each stream are numbered from 0 in arrival order. Numbering restarts
at 0 after a core reset and after a restart of that stream.

``s_axis_tready`` is registered. Within a frame it stays high once the frame's
first beat has been accepted. At a frame boundary it is high exactly when, in
the cycle before, ``CTRL.ENABLE`` was set, the pass i biases were loaded, no
restart was pending, and in both streams' input rings the slot of the
stream's next frame number (modulo 64) was free. A frame whose first beat
has been accepted is always completed, even if ``CTRL.ENABLE`` is cleared
meanwhile. ``s_axis_tready`` is low during a core reset and until the biases
are loaded after the next enable.

In the base revision ``s_axis_tlast`` is not read. The encoder relies on the
front end to pad each utterance with zero frames to a whole number of 24-frame
chunks plus 12, and on the host to restart the stream before its next
utterance (see Restart).

Output
------

Each output frame is 64 bytes in eight beats. Bytes 0 to 31 are the forward
hidden state ``h_fwd[0..31]`` and bytes 32 to 63 the reverse hidden state
``h_rev[0..31]`` of one input frame, each a signed byte. Beat ``b`` carries
bytes ``8b`` to ``8b+7``, byte ``8b`` in bits 7:0. ``m_axis_tuser`` gives the
stream on all eight beats and ``m_axis_tlast`` is high on beat 7 only.

A frame's eight beats leave without another frame's beat between them, but
``m_axis_tvalid`` may drop between beats. The handshake follows AXI4-Stream:
once ``m_axis_tvalid`` is high, data, user and last stay until the beat is
taken. While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` keep the values of the beat last taken. A core reset clears
``m_axis_tuser`` and ``m_axis_tlast`` from its assertion and leaves
``m_axis_tdata`` as it was, which can be the data of a beat that was not
taken, and which is undefined until the first beat after power-up.

The frames of one stream leave in frame order, frames ``24n`` to ``24n+23``
once reverse pass ``n`` of that stream has ended. The order between the two
streams is free. Input frames that no completed reverse pass covers (the last
12 of an utterance in the base revision) are never sent.

With ``m_axis_tready`` held high, the first frame of a pass leaves within
36 x 261 + 32 cycles of the edge that takes the final beat of its last
look-ahead frame when the reverse lanes are idle at that edge, and within
36 x 261 + 16 cycles of the first frame of the pass before it when the pass
waited for that one. The 32 cycles cover the reverse start of 6 cycles, the
write and read of the frame in the output buffer, and one frame of the other
stream ahead of it on the output.

Register port
-------------

An access starts at a rising edge of ``clk_reg`` at which ``reg_req`` is high,
``reg_ack`` is low and no access is open. ``reg_we``, ``reg_addr`` and
``reg_wdata`` must be stable from the start until the access ends. The access
ends at the edge at which ``reg_ack`` is high. ``reg_ack`` is high for exactly
one cycle, and ``reg_rdata`` holds the read data in that cycle (zero for a
write). ``reg_req`` may stay high to start the next access at the edge after
the end. Without a reset in between, ``reg_ack`` comes at most 16 ``clk_reg``
cycles after the start. ``reg_rdata`` is zero outside ``reg_ack``.

At the specified clock periods, four ``clk_core`` cycles fit in one
``clk_reg`` cycle, and an access that starts at ``clk_reg`` edge ``n`` ends at
the edge given below. This holds for an access that starts at the edge after
the previous one ends as well.

.. list-table::
   :header-rows: 1

   * - access
     - ``reg_ack`` high at ``clk_reg`` edge
   * - write, read of ``CTRL``, ``STATUS`` or an unmapped address, ``WEIGHT`` or ``PARAM`` read refused while busy
     - ``n + 5``
   * - ``WEIGHT`` or ``PARAM`` read performed
     - ``n + 6`` or ``n + 7``, by the phase of the two clocks

These are the times of the RTL and its netlists. In silicon a synchronizer
that samples its input as it changes can take one edge more, so a host
relies on the 16-cycle bound. A write acts in the core at one ``clk_core``
edge between the start of its access and its ``reg_ack``.

The rules of this chapter that count ``clk_reg`` cycles or time (the access
times, the 16-cycle bound, the edges of the first access after a reset and
the 160 ns reset length) hold at the specified periods, ``clk_core`` 9.62 ns
and ``clk_reg`` 40 ns. The handshake itself works at any ratio of the two
clocks, and accesses then take a different number of ``clk_reg`` cycles.

``clk_reg`` may stop, low, while no access is open; the encoder runs on, and a
reset needs both clocks running.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000 to 0x0FFF
     - ``WEIGHT``
     - RW, idle only
     - weight memory of both directions
   * - 0x1000 to 0x10FF
     - ``PARAM``
     - RW, idle only
     - biases and carried forward state
   * - 0x1100
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``, bit 1 ``RESTART_PEN``, bit 2 ``RESTART_MIC``
   * - 0x1101
     - ``STATUS``
     - RO, W1C
     - bit 0 ``BUSY``, bit 1 ``ACCESS_ERR``, bit 2 ``TUSER_ERR``

Every other address reads zero and ignores writes. Unused bits read zero.

``WEIGHT`` word ``{d, u, p, k}`` (bit 11 ``d``, bits 10:8 ``u``, bits 7:6 ``p``,
bits 5:0 ``k``) holds the weights of direction ``d`` (0 forward, 1 reverse),
gate ``p`` (0 i, 1 f, 2 g, 3 o) and operand ``k`` for hidden units ``4u`` to
``4u+3``, unit ``4u+j`` in byte ``j``. Operand ``k`` below 32 is feature
``x[k]``, and operand ``k`` from 32 is ``h_(t-1)[k-32]``.

``PARAM`` word ``w`` (address ``0x1000 + w``):

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 63
     - forward biases, word ``16p + m``: gate ``p``, unit ``2m`` in bits 15:0, unit ``2m+1`` in bits 31:16
   * - 64 to 127
     - reverse biases, same layout from word 64
   * - 128 to 135
     - pen forward ``h``, word ``j``: ``h[4j]`` to ``h[4j+3]``, ``h[4j]`` in bits 7:0
   * - 136 to 151
     - pen forward ``c``, word ``j``: ``c[2j]`` in bits 15:0, ``c[2j+1]`` in bits 31:16
   * - 152 to 159
     - microphone forward ``h``, as pen
   * - 160 to 175
     - microphone forward ``c``, as pen
   * - 176 to 255
     - not used by the encoder, readable and writable

A stream's forward state words are current only while the forward lanes do
not hold that stream's state. They are given for test and debug, and the
host never needs to write them.

``CTRL.ENABLE`` starts and stops the encoder. ``RESTART_PEN`` and
``RESTART_MIC`` request a restart of that stream when written with 1, read 1
until it is done, and ignore a write of 0. A write of 1 while the restart is
pending joins it.

``STATUS.BUSY`` is 1 while a forward step, a reverse pass, a state swap, a
bias load or a restart is in progress, while a frame with both halves written
waits to be sent, or while ``CTRL.ENABLE`` is set. A step's end and the
frames that it completes are counted without a gap, so once ``BUSY`` reads 0
with the encoder disabled, no frame is sent before the next enable. Work that
waits for the next enable (frames that lack their forward half, reverse passes
that have not started, and in the ECO revision the restart at the end of an
utterance) does not hold ``BUSY``.
``ACCESS_ERR`` and ``TUSER_ERR`` are sticky and are cleared by writing 1.

Memory accesses
~~~~~~~~~~~~~~~

``WEIGHT`` and ``PARAM`` accesses are performed only while ``STATUS.BUSY`` is
0. At any other time a write is dropped, a read returns zero, and
``STATUS.ACCESS_ERR`` is set. This is the one rule for weights, biases and
state, so a memory that the encoder is reading never sees a write, and a
running pass never mixes old and new weights.

The contents of the weight and parameter memories are undefined after power-up
and are kept through either reset. Only the forward state words are changed by
the encoder: they are cleared by every restart, including the one after a core
reset.

Operation
---------

Enable
~~~~~~

When ``CTRL.ENABLE`` is set, the encoder first loads the pass i biases into
the lanes of each direction that is idle, and then raises ``s_axis_tready``. A
direction that is still running loads them during its pass o, as in every
step, and since memory writes are refused while busy its biases cannot have
changed. Frames are then
taken, stepped and sent as described in the specification's section Chunk
sequencing. Clearing ``CTRL.ENABLE`` lowers ``s_axis_tready`` at the next
frame boundary. No new reverse pass then starts. A running step, state swap
or pass completes. While reverse pass ``n`` of a stream runs, the forward
direction still steps that stream's frames up to frame ``24n-9``, whose output
slots the pass writes into, so that the pass can end. Apart from those, at
most one more forward step starts, which the sequencer chose while the
previous step ran. Frames with both halves written are sent.
``STATUS.BUSY`` falls when all of that is over. Frames that have only their
reverse half, and frames left in the rings, wait for the next enable, which
reloads the pass i biases, and do not hold ``STATUS.BUSY``.

Restart
~~~~~~~

A restart of stream ``s`` ends an utterance. It is requested through ``CTRL``
and is also performed for both streams after every core reset. While it is
pending, ``s_axis_tready`` is low at frame boundaries, so a frame being
received is completed first. The sequencer starts no new reverse pass of
``s`` and drops the passes of ``s`` that are ready but not started. A running
pass of ``s`` finishes, and while the encoder is enabled the forward steps of
every frame of ``s`` up to the last frame of that pass's chunk still run, so
that all of its frames are sent. While the encoder is disabled only the
forward steps that a running pass needs start (see Enable), so the restart
completes without an enable once that pass has ended and the frames with both
halves written have been sent. Frames of a pass that ended while the encoder
was disabled and that lack their forward half are stepped and sent if the
encoder is enabled, with its biases loaded, when the restart takes effect.
Every other frame of ``s`` in its ring and output buffer, including a frame
completed after the request, is then discarded. It writes zero to the forward state words of
``s``, drops the lanes' copy if the forward lanes hold ``s``, and starts the
frame numbering of ``s`` at 0. The other stream carries on, whether the
encoder is enabled or not. The host requests a restart after it has received
the last output frame of an utterance, that is frame ``24n+23`` of the
utterance's last chunk.

Simultaneous requests
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write to ``WEIGHT`` or ``PARAM`` while busy
     - dropped, ``ACCESS_ERR`` set
   * - restart of a stream while its reverse pass runs
     - the pass completes and, while enabled, its frames are stepped and sent
   * - ``RESTART_x`` written with 1 in the cycle its previous restart completes
     - the new request is taken and a second restart runs
   * - ``STATUS.TUSER_ERR`` cleared in the cycle a mismatched beat sets it
     - it stays set
   * - ``CTRL.ENABLE`` set while a direction is running
     - that direction keeps its biases, the idle one is loaded
   * - both streams complete a look-ahead in one cycle
     - cannot happen, since one input beat is accepted per cycle
   * - reverse passes of both streams ready
     - issued in the order their look-ahead frames completed
   * - forward frames of both streams ready
     - the frame that arrived first is stepped first
   * - both streams have a complete output frame
     - order free
   * - ``CTRL.ENABLE`` cleared in mid-frame
     - the frame is completed, then ``s_axis_tready`` falls
   * - ``CTRL`` written with ``ENABLE`` and a restart bit together
     - both take effect; input waits for the restart. Frames of a pass that ended while the encoder was disabled and that lack their forward half are stepped and sent or discarded, by a few cycles of timing

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. Each must be held low for at least
160 ns (four ``clk_reg`` periods) with both clocks running. They may be
asserted alone or together, at any time.

``rst_core_n`` alone clears all core state: ``CTRL.ENABLE`` is 0, the rings
and output buffers are empty, frame numbering starts at 0, ``STATUS`` errors
are clear, and after release a restart of both streams runs and clears the
forward state. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
assertion. The memory macros' address, data and enable pins change only at
clock edges. A write that the weight banks or the parameter memory take at
the first ``clk_core`` edge in reset is the write in flight, whole, with its
own address and data. From the second edge every macro is deselected. Stored
weights and biases therefore survive.

No register access starts at a ``clk_reg`` edge after ``rst_core_n`` has
fallen. A request that the port first sees after the fall waits until the
port has seen, through a synchronizer, the core leave reset and finish its
restart, and the access is then performed. The first access after a core
reset therefore sees ``CTRL`` at 0 and ``STATUS.BUSY`` at 0.

An access that is open when ``rst_core_n`` falls is cut from the third
``clk_reg`` edge after the fall, once the fall has passed a two-flop
synchronizer in the ``clk_reg`` domain. If its ``reg_ack`` has not yet risen
it ends with ``reg_ack`` and read data zero, unless the first or second
``clk_reg`` edge after the fall raises its ``reg_ack``, in which case it can
also end as it would without the reset. A write in it has been performed
exactly once or not at all. An access whose ``reg_ack`` is already high is
not changed. A fall of ``rst_core_n`` at a ``clk_reg`` edge can move these
edges by one, and an access whose start edge meets the fall can start and be
cut.

``rst_reg_n`` alone clears the register port's handshake: ``reg_ack`` and
``reg_rdata`` are low and no access is open. The encoder and ``CTRL`` are not
affected. A write that is open when ``rst_reg_n`` falls is performed exactly
once, with its own address and data, or not at all. Within the minimum reset
time the core side finishes the access that the reset cut.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset the register port starts no access before the edge given
below. The rising edges of each clock are numbered from the release, edge 1
being the first after the reset pin rises. The core leaves reset at
``clk_core`` edge 2 and ends the restart of both streams at edge 63.

.. list-table::
   :header-rows: 1

   * - reset released
     - first ``clk_reg`` edge at which an access can start
   * - ``rst_reg_n`` alone
     - edge 5
   * - ``rst_core_n`` alone
     - the third ``clk_reg`` edge after ``clk_core`` edge 63
   * - both
     - the later of the two

A request that is high at that edge starts there, and one raised later starts
at the first edge as usual. Either then ends as the table of access times
gives. A reset pin that rises at a clock edge, or a ``clk_core`` edge 63 that
meets a ``clk_reg`` edge, can move the first edge by one.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 40 ns,
every clock gate passes the clock, and the resets come straight from the
pins. There are 16 chains, 15 on ``clk_core`` and chain 15 on ``clk_reg``.
In functional mode both ``scan_en`` and ``scan_mode`` must be 0.
