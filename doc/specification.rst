Specification
=============

``blstm_enc`` is the encoder of a handwriting and speech recognition chip: a
one-layer bidirectional LSTM with 32 hidden units, latency-controlled, shared
by a pen stream and a microphone stream. It takes 32-feature INT8 frames on a
32-bit AXI4-Stream input and returns, for every frame, 64 bytes that hold the
forward and reverse hidden states on a 64-bit AXI4-Stream output. The
forward direction steps through the frames as they arrive and carries its
state across chunks. The reverse direction runs once per 24-frame chunk, over
the chunk and its 12 look-ahead frames, newest first, from a zero state. A
32-bit register port on its own clock loads weights, biases and control.

The block is one flat level in sky130hd at 104 MHz (9.62 ns) at the slow
corner, with 13 SRAM macros in an L-shaped outline. The ports, registers and
resets are given in the chapter Interface.

Arithmetic
----------

All values are two's complement integers with an implied scale.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
     - range
   * - feature ``x``, hidden state ``h``
     - 8
     - 2^-7
     - -1 to 127/128
   * - weight ``w``
     - 8
     - 2^-5
     - -4 to 3.97
   * - bias ``b``
     - 16
     - 2^-12
     - -8 to 8 (exclusive)
   * - accumulator ``a``
     - 24
     - 2^-12
     -
   * - gate ``i``, ``f``, ``o``
     - 13, unsigned
     - 2^-12
     - 0 to 1
   * - candidate ``g``, ``tanh(c)``
     - 14
     - 2^-12
     - -1 to 1
   * - cell state ``c``
     - 16
     - 2^-12
     - -8 to 8 (exclusive)

Gate accumulation
~~~~~~~~~~~~~~~~~

For each gate ``p`` of unit ``j`` the accumulator starts at the sign-extended
bias and adds 64 products ``w * v``, where ``v`` runs over ``x[0..31]`` and
``h_(t-1)[0..31]``. The sum cannot leave 24 bits (its magnitude stays below
2^21), so no saturation is needed.

Sigmoid and tanh
~~~~~~~~~~~~~~~~

Both are piecewise linear with power-of-two slopes, so that segment select and
slope are one shift-and-add stage. For an integer ``v`` at scale 2^-12:

.. code-block:: text

   A = v >= 0 ? v : -v - 1              (the one's complement, not the negation)
   P = A >= 20480 ? 4096
     : A >=  9728 ? (A >> 5) + 3456
     : A >=  4096 ? (A >> 3) + 2560
     :              (A >> 2) + 2048
   sig(v) = v >= 0 ? P : 4096 - P       (0 to 4096)
   tnh(v) = 2 * sig(2 * v) - 4096       (-4096 to 4096)

Note that ``A`` uses the one's complement for negative inputs. It saves the
incrementer, and the reference model does the same.

Cell update
~~~~~~~~~~~

.. code-block:: text

   i = sig(a_i)   f = sig(a_f)   g = tnh(a_g)   o = sig(a_o)
   c_t = sat16((f * c_(t-1) + i * g + 2048) >> 12)
   h_t = sat8((o * tnh(c_t) + 65536) >> 17)

``>>`` is an arithmetic shift (floor), ``sat16`` clamps to -32768..32767 and
``sat8`` to -128..127. The products are exact.

Directions
~~~~~~~~~~

The forward direction of stream ``s`` starts from ``h = 0`` and ``c = 0``
after a restart, and steps every frame ``t`` of ``s`` in order. Its ``h_t`` is
the forward half of output frame ``t``.

Reverse pass ``n`` of stream ``s`` covers frames ``24n`` to ``24n+35``. It
starts from ``h = 0`` and ``c = 0`` and steps frame ``24n+35`` first and frame
``24n`` last. Its ``h`` after stepping frame ``t`` is the reverse half of
output frame ``t`` for ``t`` up to ``24n+23``, and is dropped for the 12
look-ahead frames.

The reference model in ``model/`` computes exactly this, frame by frame, and
gives the expected output of every test case.

Step schedule
-------------

Lane ``L`` owns hidden unit ``L`` in each direction, and ``LANES`` is 32. A
step is four passes, i, f, g and o, of 64 operand cycles each, followed by a
five-cycle gate loop. Steps of one direction start 261 cycles apart when they
follow back to back::

   step cycles = ceil(128 / LANES) * 64 + 5 = 4 * 64 + 5 = 261

In each pass the operand broadcast to all lanes runs in the order
``x[0]``, ``h_(t-1)[0]`` to ``h_(t-1)[31]``, ``x[1]`` to ``x[31]``. This puts
``h_(t-1)[0]`` in the second operand slot, which the gate loop of the previous
step reaches in time (see Fixed latencies). The bank address generator maps
each slot to its operand number ``k`` (0, then 32 to 63, then 1 to 31), so the
weights keep the logical layout of the register map.

Every lane multiplies the broadcast operand by the weight of its own gate row
and accumulates in 24 bits, starting from the row's bias. The MAC is
pipelined as operand and weight registers, a radix-4 Booth multiplier with a
carry-save result register, and the accumulate. Each lane holds the bias of
its next pass in a register, loaded from the parameter memory during the pass
before. The pass i bias of the next step is loaded during pass o, so an idle
direction already holds it. On enable, the pass i biases of both directions
are loaded before ``s_axis_tready`` rises.

The activations of i, f and g are taken during the following pass. The cell
update and ``tnh(c_t)`` are computed during pass o. The gate loop is then
sigmoid of o (1), multiply by ``tnh(c_t)`` (2), round and saturate into the
lane's ``h`` register (3), gather into the direction's operand registers (4)
and broadcast into the lanes (5).

Weight banks
~~~~~~~~~~~~

Lane ``L`` takes its weights from bank ``L/8``, read port ``(L/4) mod 2``, byte
``L mod 4``. Bank word ``{r, p, k}`` (port ``r``, gate ``p``, operand ``k``)
holds the weights of units ``8b + 4r`` to ``8b + 4r + 3`` of bank ``b``, which
is register address ``{d, u, p, k}`` with ``u = 2b + r``. All eight read ports
of a direction share one 8-bit address ``{p, k}`` per cycle, and each bank
delivers 64 bits a cycle, 256 bits for the direction.

Forward state
~~~~~~~~~~~~~

The forward lanes hold the state (``c`` in each lane, ``h`` in the operand
registers) of one stream at a time. A forward step of the other stream is
preceded by a state swap: the held state is written to its words of the
parameter memory and the new stream's state is read back. A swap takes 29 to
47 cycles from its start to its end, the longest when its state loads yield
to the reverse direction's bias reads. With the write-out of ``h`` and the
settle and commit registers before it, and the first ring read after it,
which yields to reverse reads, a step that follows a swap starts at most
261 + 65 cycles after the step before it. After a restart of the held stream, the lanes hold no stream,
and the next forward step only reads its state.

Fixed latencies
---------------

Both latencies are counted in ``clk_core`` edges after a reference edge, to
the edge that loads the lane operand input register, and are checked by
assertions in the RTL, which run in every simulation. The requirement's six
cycles for the reverse start count the cycle in which the final beat is
presented, so its limit is five edges after the edge that accepts it.

.. list-table::
   :header-rows: 1

   * - latency
     - from
     - limit
     - stages
   * - gate loop
     - the edge that loads the final accumulate of pass o
     - 5 edges, to ``h_t[0]`` in every lane's operand input, when the next step follows back to back
     - sigmoid (+1), multiply (+2), round and saturate (+3), gather (+4), broadcast (+5)
   * - reverse start
     - the edge that accepts the final beat of frame ``24n+35`` into the input register, with the reverse lanes idle
     - 5 edges, to ``x[0]`` of that frame in the reverse lanes' operand input
     - ring address register (+1), ring read (+2), read data register (+3), operand register (+4), broadcast (+5)

Word 0 of the last look-ahead frame was written seven beats before its final
beat, so the ring read does not wait for the final write. The weight fetch of
the first pass starts in the same cycle as the ring read, and the pass i
biases are already in the lanes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - ports
   * - ``u_fwd.u_bank[0:3]``, ``u_rev.u_bank[0:3]``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 128 gate rows x 64 weights per direction
     - port 0 reads, and register access while idle; port 1 reads
   * - ``u_ring_pen``, ``u_ring_mic``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 64 frames x 8 words
     - port 0 input writes, port 1 reads by both directions
   * - ``u_obuf_pen``, ``u_obuf_mic``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 32 frame slots x 16 words (8 forward, 8 reverse)
     - port 0 only, port 1 tied off
   * - ``u_param``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - biases and forward states (register map ``PARAM``)
     - port 0 state swaps, restarts and register access; port 1 bias and state reads

Frame ``t`` of a stream takes ring slot ``t mod 64`` (words ``8(t mod 64)`` to
``8(t mod 64)+7``) and output slot ``t mod 32`` (words ``16(t mod 32)`` to
``16(t mod 32)+15``). Every macro pin is driven from a register that has no
reset and is fed by reset-cleared control, so a core reset never changes an
address or enable pin between edges. The control of the write ports of the
weight banks and the parameter memory (the bank and parameter requests of the
register port, and the state save and zeroing of ``param_ctrl``) is cleared
by ``memory_rst_n``, the core reset taken through one more ``clk_core``
register. The first edge in reset therefore loads those pin registers from a
state that the reset has not yet touched, the write in flight or a deselect,
never a mix of the two, and the second edge deselects them. The other ports
are deselected from the second edge, and what they take at the first is
discarded by the reset. Every read data pin drives one register placed across the
macro's halo, since it may drive at most 0.02756 pF. Read data appears after
the falling edge (the macros have a typical-only Liberty view, derated 10%).

Chunk sequencing
----------------

``chunk_seq`` serves both streams and both directions. Its rules are the
block's main protocol, and were model-checked before the RTL was written (see
Protocol model).

Ring slots. A frame's ring slot is taken when its first beat is written and
released once the forward step of that frame and reverse pass ``t/24`` have
both read it. A reverse pass ``n`` holds frames ``24n`` to ``24n+35``, and
while it runs the ring holds frames ``24n`` to ``24n+63`` at most, which
includes all of pass ``n+1``, so back-to-back passes need no bubble.

Output slots. A frame's output slot is free once frame ``t-32`` of its stream
has been sent (or for ``t`` below 32 after a restart). The forward step and the
reverse step of frame ``t`` each write their half of the slot. The frame is
sent once both halves are in, and sending frees the slot.

Forward queues. There is one forward queue per stream. A frame is queued once
all eight beats are in the ring. The forward direction takes the queue head
whose output slot is free, and if both are, the one that arrived first. A
stream waiting for its output slots therefore never blocks the other stream's
forward steps, which is the fix for the deadlock of design review finding R1.

Reverse passes. Pass ``n`` of a stream is ready once frame ``24n+35`` is in
the ring. Ready passes are issued in the order in which they became ready,
and a pass runs its 36 steps back to back. A reverse step whose output slot is
still taken waits until the slot is sent.

Ring reads. Both directions read a stream's ring through its port 1. The
reverse direction has priority, so its start latency holds, and a forward
read that meets a reverse read waits a cycle.

Input. ``s_axis_tready`` is high at a frame boundary only when, in both rings,
the slot of the stream's next frame number is free, so a frame never stops
half-written. A full ring always holds a ready reverse pass, so input is never
held forever.

Restart. As given in the chapter Interface. The sequencer stops taking input,
lets the running work of the stream finish, clears its ring and output
bookkeeping and its frame counter, writes zero to its forward state words, and
drops the lanes' copy when the lanes hold that stream.

Throughput
----------

The reverse lanes do 36 steps of 261 cycles for every 24 output frames, which
is 391.5 cycles per output frame, whether one or both streams run. The forward
lanes need at most 261 + 65 cycles per frame, with a state swap on every
frame (section Forward state), and are not the limit. The locked goal is at most 400 cycles per frame.

The testbench's sustained workload runs both streams with a ready output for
at least six reverse passes and prints ``FIGURE frame_cycles N``: the cycles
from the first output frame of the first pass to the first output frame of
the last pass, divided by 24 times the number of passes less one.
Because output leaves in bursts of 24, a figure taken over all frames would
hide a slow step (design review finding R6).

Clocks, resets and modes
------------------------

``clk_core`` clocks everything but the register port side of ``reg_if``,
which runs on ``clk_reg``. The register port crosses with a four-phase
request and acknowledge handshake through two-flop synchronizers. The
request's address and data sit in registers without reset, and are stable
for at least two ``clk_core`` cycles before the synchronized request is seen.
Each domain's reset is also passed to the other through a synchronizer, which
ends an open access and holds off a new one. The start of an access also
takes the core reset directly, so that no access starts once the core reset
has fallen, as the chapter Interface states. The start changes one bit of the
port state and the access payload is loaded without it, so a fall at the
start edge leaves the port consistent whichever way it is taken.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper)
sit on each direction's lanes, one per bank read port (eight a direction with
one enable), and on each stream's ring, output and sequencer state when that
stream is idle. In ``shift`` mode ``scan_en`` drives every gate's test enable,
and ``scan_mode`` takes the resets from the pins without the synchronizers.

``clk_core`` enters on the west edge at the lane band. A trunk of
``clkbuf_16`` cells, at most 1200 um apart, carries it along the pin's row to
the centre of its sinks, the mean place of every register and SRAM clock pin
that it reaches, and the tree is built from there. The 26 SRAM clock pins are
sinks of the tree like the registers and are balanced to the same arrival,
since the SRAM Liberty gives no clock tree delay inside the macro. Each clock
gate drives its own branch, which the tree builder balances against the rest.
The aims are an insertion delay below 4 ns and a register skew below 0.25 ns
at the slow corner. Layout ``route-25``, which keeps the tree of release 1.1
with the spare flops among its sinks, reaches neither (clock
report of the final stage, on the extraction that the sign-off uses):

.. list-table::
   :header-rows: 1

   * - ``clk_core``, mode ``func``, layout ``route-25``
     - ss
     - tt
     - ff
   * - insertion delay at registers, mean (earliest to latest)
     - 6.38 ns (5.92 to 7.02)
     - 3.63 ns (3.34 to 4.01)
     - 2.45 ns (2.24 to 2.70)
   * - register skew
     - 0.460 ns
     - 0.308 ns
     - 0.216 ns
   * - SRAM clock pins, mean after the registers' mean
     - 0.041 ns
     - 0.013 ns
     - -0.006 ns
   * - clock network's share of power
     - 7.8%
     - 7.5%
     - 7.7%

Release 1.1 (``route-11``) had 6.31 ns with 0.599 ns of register skew at ss.
The tree builder balances on its placement estimate, and branches that it
pads with chains of small buffers behind a long wire can arrive up to 0.8 ns
late on the extraction, as the root registers of ``route-13`` did. The global
route stage therefore times every register's clock pin on the global routes
and takes padding buffers out of any branch that ends more than 0.2 ns after
the mean, one a pass. On ``route-25`` no branch ended that late (5.910 to
6.271 ns on the global routes, against a mean of 6.049 ns), so it took none
out.
The insertion delay of the builder's tree moves by about 1 ns between
layouts of the same floorplan (7.44 ns on ``route-17``, 6.16 ns on
``route-15``).

The insertion delay is set by the clock gates. Each lane gate drives 912
registers that are placed over up to 3.2 by 1 mm of the lane band and spine,
so its branch takes about 12 levels, and the rest of the tree is padded to
meet it. The register skew comes from the top of the tree, which reaches the
westmost lane gates from the tap by detours of up to 5 mm of wire. These
come out slower on the extraction than the tree builder estimates, so the
registers behind those gates arrive last. ``clk_reg`` has no trunk and
reaches its 90 registers with 0.04 ns of skew. Cloning the lane gates by
place or by lane, and a top tree built for 322 clones, did not reach the aims
and lost setup slack, so the tree stays as it is (run record Lane clock gate
clones). Spare flops are sinks of the tree like the registers beside them.

Full scan uses muxed-D flops in 16 chains: 15 on ``clk_core`` and one on
``clk_reg``. No chain crosses a domain or ends on a synchronizer's first
stage.

ECO revision
------------

The ECO revision reads ``s_axis_tlast``, sampled with beat 7 of a frame, as
the mark of an utterance's last frame ``t_e``. At the mark, every pass ``n``
of that stream with ``24n <= t_e`` that has not yet run becomes ready, runs
from frame ``min(24n+35, t_e)`` down to ``24n`` from a zero state, and emits
frames ``24n`` to ``min(24n+23, t_e)``. The input is held after the marked frame
(both streams', since they share the bus) until the stream's last pass has
ended and its frames have been sent. The stream is then restarted as if the
host had requested it, which now discards nothing. Passes that were ready
before the mark, of either stream, run first, so the hold lasts up to four
reverse passes, about 38,000 cycles. In the ECO revision the host does not
request restarts: ``RESTART_x`` reads 1 from the mark until the automatic
restart ends, and a write of 1 in that time joins it. A host restart pending
when the mark arrives cuts the utterance as in the base revision. A restart
write whose access spans the marked beat either cuts or joins the utterance.
While the encoder is disabled the remaining passes and the restart wait for
the next enable, and the input stays held. They do not hold
``STATUS.BUSY``. A pass that is already running completes, with the forward
steps that it needs, as the chapter Interface states under Enable. A host
restart of the other stream requested meanwhile can wait behind the automatic
one. Every frame received is emitted,
and no padding is needed. The change is confined to ``rev_addr`` and
``chunk_seq``, with the per-stream pass start and end held in registers that
the base revision already has, and five new flops: the end marks of both
streams, the sampled pin, and for each stream the choice between the two
starts of a pass, registered so that the read address path keeps its base
length.

The revision is made from the base's spare cells in the metal and via
layers alone, so that it can follow tapeout. Its new logic, together with the
base gates whose inputs it changes, is mapped onto the spare kinds of section
Spare cells, against the times at which the routed base delivers its inputs
and needs its outputs, and placed on free spares of its function, of any
drive, within 600 um of the cells that it reads and drives. Its new registers go on spare
flops of their reset kind behind the same clock gate, and its constants on the
spare ties. The cells then move among the free spares to shorten their nets,
first by wire alone and then with the nets of failing paths weighted. The
eight bits of ``top`` whose reset value turns to 1 move to set-type spare
flops, and the flops that held them stay in their chains with no other load.
``s_axis_tlast`` is read through the buffer that the base keeps beside its
pin. Long and slow nets take stronger spares or one spare buffer, a weak
base gate that the patch loads hands its function to a stronger spare beside
it, and hold misses take spare delay cells.

Because a change in metal renames no cell, the registers that the revision
puts on spare flops carry the spares' names. The synthesized revision that
the sign-off compares register by register is therefore written with these
registers named after their spare flops, and the comparison with the RTL
lists the bits of ``top`` as moved registers.

Floorplan
---------

The outline is a 3420 x 2350 um rectangle less a 1140 x 950 um notch at its
northeast corner, where the feature front end sits. The width is 1.46 times
the height, and the notch takes a third of the width and 40% of the height.
The L covers 6.95 mm2 (bounding box 8.04 mm2), within the 7 mm2 limit. The
outline was fixed at RTL freeze and never grows.

Twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros (683.1 x 416.54 um, 0.285 mm2
each) and one sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um, 0.191
mm2) take 3.61 mm2. Each macro keeps a 15 um halo in which no row is cut, and
macros stand at least 60 um apart, so the gaps hold rows for the registers at
their side pins. Coordinates below are lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - region
     - extent
     - contents
   * - forward row, R0
     - y 85, banks at x 50, 793, 1536, 2519
     - ``u_fwd.u_bank[0:3]``
   * - bottom channel
     - y 0 to 85
     - forward port 0 read data and address registers
   * - lane band
     - y 501.5 to 893.5
     - lanes, placed without fences: the forward lanes take the western two thirds, the reverse lanes the rest
   * - reverse row, R0
     - y 893.5, same x
     - ``u_rev.u_bank[0:3]``
   * - top channel
     - y 1310 to 1400
     - reverse port 1 and row A port 1 registers
   * - spine
     - x 2219 to 2519, below y 1400
     - operand registers, broadcast roots, bank address generators, output streamer, reverse lanes; output pins below it
   * - east region
     - x 3202 to 3420, below y 1400
     - reverse lanes
   * - northwest row A, MX
     - y 1400, ``u_param`` x 50, ``u_ring_mic`` x 590, ``u_ring_pen`` x 1333
     - port 0 up, port 1 down
   * - northwest channel
     - y 1816.5 to 1923.5
     - port 0 read data registers of rows A and B
   * - northwest row B, R0
     - y 1923.5, ``u_obuf_pen`` x 50, ``u_obuf_mic`` x 793
     - port 0 down, port 1 tied off
   * - hub
     - x 1476 to 2280 above y 1816.5, and x 2016 to 2280 from y 1400
     - input, rings' control, reversal addresses, sequencer, parameter control, output control, and the spare pool of the ECO revision

Each weight bank needs a channel on both pin edges, since port 0 has its data
on the bottom edge and its clock, enables and ``addr0[8:2]`` on the lower
west side, and port 1 its data on the top edge, ``addr1[6:2]`` and ``csb1`` on
the upper east side and ``addr1[8:7]`` on the bottom edge. Every read data pin
may drive 0.02756 pF, about 100 um of routing, so its register is placed right
across the halo. The bottom, top and northwest channels (85, 90 and 107 um)
leave 55 to 77 um of rows after the halos, which holds two ranks of those
registers, and the top and northwest channels are wider than that because
their horizontal tracks carry the ring, parameter and output buffer buses to
the hub and the spine.

Data enters at the notch edge into the hub, goes to the rings, and reaches
both directions through the top channel and the spine. Weights are registered
at each bank edge and reach their lanes within one cycle, through the gaps
between banks for the outer ports. Outputs leave the lanes through the spine
to the output buffers and back down the spine to the south pins.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``s_axis_*``
     - east-facing edge of the notch, x 2280, y 1480 to 2270
   * - ``m_axis_*``
     - south edge under the spine, x 2229 to 2509
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``clk_reg``, ``rst_reg_n``
     - west edge, y 1322 to 1388, at the top channel's mouth
   * - ``reg_rdata``, ``reg_ack``
     - west edge, y 1822 to 1918, at the northwest channel's mouth
   * - ``clk_core``, ``rst_core_n``
     - west edge, y 690 to 705, level with the lane band
   * - ``scan_*``
     - west edge, y 520 to 680, at the lane band's mouth

The west pins sit at the channel mouths, since pins beside the macros put
their wires into the 45 um strip between the west edge and the macros, which
then carried half of the block's global route overflow.

Utilization
~~~~~~~~~~~

Utilization is standard-cell area, with scan flops and clock gates and
without taps, over the rows open to placement. The lane regions (band, spine
and east region) are planned near 55%, the hub at 50% or less so that the
ECO's cells fit without moving neighbours, and the block as a whole stands
against the 55% target.

At RTL freeze the outline was derived again from the measured cell area. The
frozen RTL synthesizes to 1.193 mm2 of cells with scan flops (102,754 cells).
After placement, with the buffers of the placement repair, the lane regions
hold 1.093 mm2 of cells. At 55% they would need 1.99 mm2 of rows, 0.27 mm2
more than they have, and an L of the stated proportions that gives them that
much exceeds 7 mm2. The outline therefore grew only to the limit: the 0.13 mm2
that it allowed went to the top channel (70 to 90 um) and the northwest
channel (77 to 107 um), whose global routes overflowed in every placement of
the earlier outline, and both were clear in every placement after. The
figures of the frozen outline are below (placement of commit a261ae3).

.. list-table::
   :header-rows: 1

   * - region
     - cells (mm2)
     - rows (mm2)
     - utilization
   * - lane band
     - 0.669
     - 1.043
     - 64.1%
   * - spine
     - 0.237
     - 0.390
     - 60.7%
   * - east region
     - 0.187
     - 0.282
     - 66.5%
   * - hub
     - 0.051
     - 0.507
     - 10.0%
   * - channels and gaps
     - 0.114
     - 0.617
     - 18.5%
   * - whole block
     - 1.257
     - 2.840
     - 44.3% (42.0% with the synthesized area alone)

No L of the stated proportions within 7 mm2 that holds the thirteen macros
with channels on both pin edges of the weight banks reaches 55% over all its
rows, so the overall figure stands below the 55% target for that cause
(design review finding R8).

Placing each lane group beside the bank port that feeds it does not change
this. With both bank rows turned so that every port faces a band of lanes,
the lanes held to their ports for global placement, and the outline shrunk
to 3120 x 2350 um less a 1015 x 950 um notch, placement reaches 55.6% and the
bank gaps carry no overflow. The upper part's 0.52 mm2 of rows then hold
0.06 mm2 of cells, so the bands beside the banks run at about 70%, and the
global route overflows by 61,525 tracks in the bands and the spine. The
release floorplan therefore stays as above. The trials and their figures are
in the run record of the floorplan trials.

Spare cells
~~~~~~~~~~~

The base revision carries spare cells so that a change after tapeout, the
end-of-utterance revision among them, can be made in the metal and via
layers alone. They are placed after placement and before the scan chains are
stitched, in clusters of a few rows each, and every cluster has its own tie
cell (``conb_1``). A spare gate has its inputs on the tie's low output and its
output open, and is kept from every later repair and reroute. A spare flop
(``sdfrtp`` or ``sdfstp``) has its data input tied low and its reset or
set tied inactive, takes the clock net of the nearest register of its kind
within 300 um, so the tree builder puts it on that register's leaf, and is
stitched into the chains like any register. Spare flops are left free until
the tree is built, since the tree builder stops at a kept register, and are
kept from then on, so that no repair sizes the pool's flops down. Using a spare flop therefore
changes neither the tree nor the chains. Names start with ``spare_``, then
the cluster.

.. list-table::
   :header-rows: 1

   * - kind
     - general clusters (28)
     - pool (24)
     - total
   * - ``inv_1``, ``inv_2``, ``inv_4``
     - 112, 0, 56
     - 72, 96, 48
     - 384
   * - ``nand2_1``, ``nand2_2``
     - 112, 56
     - 96, 192
     - 456
   * - ``nor2_1``, ``nor2_2``
     - 112, 56
     - 48, 96
     - 312
   * - ``nand3_1``, ``nand3_2``, ``nor3_1``, ``nor3_2``
     - 56, 0, 56, 0
     - 24, 24, 24, 24
     - 208
   * - ``a21oi_1``, ``a21oi_2``
     - 84, 0
     - 48, 72
     - 204
   * - ``o21ai_1``, ``o21ai_2``
     - 84, 0
     - 72, 96
     - 252
   * - ``a22oi_1``, ``a22oi_2``, ``o22ai_1``, ``o22ai_2``
     - 56, 0, 56, 0
     - 24, 24, 24, 24
     - 208
   * - ``xor2_1``, ``xnor2_1``, ``xnor2_2``, ``mux2_1``
     - 28, 28, 0, 56
     - 24, 24, 48, 24
     - 232
   * - ``buf_4``, ``buf_8``, ``buf_12``
     - 56, 56, 0
     - 96, 96, 48
     - 352
   * - ``dlygate4sd3_1``
     - 56
     - 24
     - 80
   * - ``sdfrtp_1``, ``sdfstp_1``
     - 106, 53
     - 0, 0
     - 159
   * - ``sdfrtp_2``, ``sdfstp_2``
     - 0, 0
     - 24, 38
     - 62
   * - ``conb_1``
     - 28
     - 24
     - 52
   * - all
     - 1,363
     - 1,598
     - 2,961

The 2,961 spares are 2.25% of the base's 131,839 standard cells other than
tap, decap and fill cells, beside 128,878 logic cells with the clock tree and
the repair buffers (the final stage's cell count on layout ``route-25``,
``final/cells.txt``). About
2 to 3% is the usual share, and the figure follows from the two needs below,
since a cluster of 43 gates and six flops is about the smallest that gives a
fix of some tens of gates every kind it may need, and the pool is sized from
the known patch.

Late changes in any unit find a general cluster within about 200 um in the
lane band, the spine, the east region and the northwest channel, where the
output buffers are read: clusters sit in a grid of whole pitches over each
region (370 by 196 um in the lane band, 342 by 196 um east of the spine, 300
by 280 um in the spine, 218 by 350 um in the east region, 475 um along the
northwest channel). Each holds two-input and three-input gates, the two
and-or-invert and or-and-invert kinds of the patch, a multiplexer, buffers of
two strengths, delay cells for hold, and up to three flops on the free clock
and three on the nearest lane gate, with a reset and a set type of each.

The pool serves the known revision. Its patch, mapped onto the spare kinds
(section ECO revision), is given in the run record of the revision, and the
pool holds at least twice its need of each function, counting the drive
strengths of one function together, since any of them can take a cell. It
sits where the patch connects: in 24 clusters of about 65 cells, each at the
centre of a group of the registers that the patch reads and changes, found by
name, 14 among those of ``rev_addr``, 6 among those of ``chunk_seq``, 2 among
``axis_in``'s beat counters, and 2 beside ``chunk_seq``'s restart registers,
which sit beside the register port. About two thirds of its gates are of the
second drive or are buffers, which costs little area in the sparse hub. The
patch loads base gates of the smallest drive, which a change in metal cannot
resize, so each of them needs a stronger spare of its function or a buffer
within a few tens of um, and the first builds of the revision used up every
buffer and second-drive gate of the cluster beside its worst paths. The
same cells serve the drive of long nets, such as the stronger cell that a
new gate of release 1.1's revision needed for slew. The pool's flops sit on
both stream gates beside the address generator, for the eight bits of
``top`` whose reset value turns from 0 to 1 and the new ``short`` registers,
and on the free clock elsewhere, for the sequencer's new registers.

The base itself is built for the patch where no spare can help. Before the
scan chains are stitched, the patch is taken into a scratch copy of the
placed base by the same script that later makes the revision, and every base
cell that it names is put at the fourth drive, or the second for a flop:
the cells that it takes over, those whose inputs it drives, and those that
drive its new logic. The gates are kept from the later repairs, which would
size them down for their base loads alone. The patch names 305 base cells,
of which 287 are resized.

Spares count for nothing toward the utilization target. The floorplan
check reports utilization with and without them.

Power
-----

The grid has met1 rails on every row and met4 straps 1.6 um wide at a
54.4 um pitch. Signal routing uses met1 to met4, and nothing is drawn on met5.
The chip's met5 grid meets the block's met4 straps, and the static drop is
judged with feed points where met5 straps are assumed to cross them. The SRAM
supply stripes lie inside each macro on met4, so each is carried out on met4
across the halo and joined to the rails beside the macro. Each SRAM is counted
at 3 mW, an estimate since its model is typical-only. The drop limit is 3% per
rail.

Timing budgets
--------------

The core period is 9.62 ns. Setup uncertainty takes 0.3 ns and the 5% derate
on launch and capture clock paths takes about another 0.1 to 0.2 ns, so each
stage has about 9.2 ns. At the slow corner a full adder or a mux4 takes about
1.2 ns, so a stage is limited to about six adder levels, which is why the MAC
keeps a carry-save register between the Booth multiplier and the accumulate.

SRAM read data arrives about 5.4 ns after the rising edge at the slow corner
with the 10% derate of the typical-only view, which leaves about 3.5 ns to its
register across the halo. The broadcast and the gather span up to 2.2 mm and
take one full cycle each, and so does the weight path from a bank edge
register to its lane. Feature inputs arrive 3.9 ns into the cycle and have
5.7 ns to their first register in the hub. Outputs leave from registers at the
south pins with 4.8 ns of budget outside. ``m_axis_tready`` feeds only a
register, behind a skid buffer, and ``s_axis_tready`` is a register output.
The register port has 22 ns in and out of its 40 ns period. Crossings between
the clocks are bounded by one core period with ``set_max_delay`` and hold cut,
because both sides pass two-flop synchronizers.

Size
----

``LANES`` is 32. Only 16 and 32 keep the step formula, since a lane owns whole
hidden units, and only 32 meets the throughput goal (design review finding
R5).

The planned size is the measured one: 102,754 cells after synthesis of the
frozen RTL (commit 2083296), with 17,705 flops and 18 clock gates, as the
sign-off run ``signoff-3`` counted them (figure ``synth_cells``). The early
estimate of about 85,000 cells assumed 1,200 cells a lane. A lane takes about 1,450, mainly in the cell update, and every lane
keeps its bias, accumulator, gate values and cell state in flops. Sixteen
lanes would give about half the count but miss the throughput, so the size
stands at 32 lanes. The end-of-utterance revision adds 266 cells to the
base layout of release 1.1 and moves 11 (252 and 13 on release 1.0's layout,
run record Final timing).
