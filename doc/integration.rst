Integration notes
=================

``blstm_enc`` is delivered as a hard block for the chip's top level: GDS, LEF,
a timing model per corner, the netlist, parasitics and the constraints of both
modes. ``make`` builds all of them from the repository, for the base
revision into ``build/blstm_enc/handoff`` and for the end-of-utterance
revision into ``build/eco/handoff``. Both revisions have the same outline,
pins, grid and clock tree, so either can replace the other at the top without
a change there.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``blstm_enc.gds``
     - the block with the kit cells and the SRAM layouts merged
   * - LEF
     - ``blstm_enc.lef``
     - the bounding box as the macro size, the L as a polygon on the layer ``OVERLAP`` and as obstructions on li1 to met4, signal pins cut out of the obstructions by the layer's wide-metal spacing, and the supply pins where the chip's met5 straps cross the met4 straps
   * - overlap layer
     - ``overlap.lef``
     - the definition of the layer ``OVERLAP``, read after the kit's technology LEF as a technology LEF
   * - notch step
     - ``blstm_enc_notch.tcl``
     - the procedure ``open_notch``, which opens the notch to the chip's placement
   * - Liberty
     - ``blstm_enc_<corner>.lib``
     - one timing model per corner, functional mode only (see Timing models)
   * - netlist
     - ``blstm_enc.v``
     - Verilog of the routed block with scan, without tap, decap and fill cells
   * - SPEF
     - ``blstm_enc_<corner>.spef``
     - parasitics per corner, extracted by OpenROAD's extractor with the kit's maximum, nominal and minimum RC rules for the slow, typical and fast corner, the same extraction that the block was signed off with
   * - SDC
     - ``blstm_enc_<mode>_<corner>.sdc``
     - the constraints of each mode at each corner, with the block's clock arrival written into the port delays (see Constraints)

Placing the block
-----------------

The notch is open to the chip's cells. The abstract gives the block's true
outline on the overlap layer, as LEF provides for a rectilinear block, but
the layout tool's placers take a placed block's bounding box and ignore that
outline. The chip therefore reads ``overlap.lef`` as a technology LEF after
the kit's, places the block as a fixed macro, and calls ``open_notch`` with
the block's instance and a halo before it inserts taps or cuts rows. The
procedure cuts the rows to the outline grown by the halo, covers the same
rectangles with hard placement blockages, and marks the block's master as a
cover macro, which the placers skip. It must be called again on a design read
back from DEF, because DEF does not keep the macro's class. With a halo of
5 um, the margin that the block keeps inside its own outline, the notch holds
346 rows, and a front end of 351 cells is placed there with no placement fault
(``make check-abstract``, run record Notch abstract).

Routing to the block
--------------------

Every signal pin is a rectangle 2 um long, at right angles to its edge, on a
routing track of the layer that the table gives. The top's wire must enter it
on that layer from outside the outline, since the layers above and below are
obstructed over the pin.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - pitch at least
   * - ``s_axis_*``
     - notch, east-facing, set back 0.4 um from the outline
     - met3
     - 22.44 um
   * - ``clk_*``, ``rst_*``, ``reg_*``, ``scan_*``
     - west
     - met3
     - 1.36 um
   * - ``m_axis_*``
     - south
     - met2
     - 4.14 um

The kit's technology LEF sets ``USEMINSPACING OBS OFF``, so a router keeps
the wide-metal spacing from the block's obstructions. Each pin is therefore
cut out of the obstruction on its layer by that spacing (0.4 um on met3,
0.28 um on met2), and the cut-out on the notch edge reaches the outline. The
block keeps its own wires of other nets out of every cut-out, which ``make
check-abstract`` verifies on the GDS, so the cut-out is free for the top's
wire of the pin's net.

The same check routes a front end in the notch to all 36 ``s_axis`` pins, its
clock to ``clk_core``, and a buffer outside the block to each of the other
185 pins on the west and south edges, globally and in detail on met1 to met4,
with no router violation (run record Notch abstract). The chip's power grid over a block marked as a
cover macro, clock tree synthesis, timing repair and filler insertion in the
notch were not run.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - model
     - corner
     - mode
     - written from
   * - ``blstm_enc_ss_100C_1v60.lib``
     - ss, 1.60 V, 100 C, maximum RC
     - functional
     - ``blstm_enc_func.sdc`` without its ``set_driving_cell`` lines
   * - ``blstm_enc_tt_025C_1v80.lib``
     - tt, 1.80 V, 25 C, nominal RC
     - functional
     - the same
   * - ``blstm_enc_ff_n40C_1v95.lib``
     - ff, 1.95 V, -40 C, minimum RC
     - functional
     - the same

Each model is written in a session with only its own corner loaded, from the
routed block and that corner's SPEF, with the clock tree in its arcs. The
driving cells are left out because the model writer would count them into
every arc. Scan shift has no model. The top times shift through the block's
netlist and SPEF of each corner with that corner's shift constraints, flat or
with the netlist and SPEF read as a hierarchy (``read_spef -path``).

Clocks
------

``clk_core`` (9.62 ns) and ``clk_reg`` (40 ns) are asynchronous and enter on
the west edge. The top must not time paths between them beyond the block's
own ``set_max_delay`` of one core period. The table gives the insertion delay
from each clock pin to the block's registers and SRAM clock pins in functional
mode on layout ``route-25``, whose tree balances the SRAM
clock pins with the registers and takes the spare flops as sinks (clock
report of the final stage, on the extraction that the sign-off uses). Each
figure is the mean over the sinks and the range from the earliest to the
latest, with 5% OCV. Shift mode arrives 0.01 to 0.04 ns later with the same
range. Release 1.1 had 6.31 ns (5.81 to 7.05) at the registers and 6.41 ns at
the SRAM clock pins at ss.

.. list-table::
   :header-rows: 1

   * - clock pin
     - sinks
     - ss mean (spread)
     - tt mean (spread)
     - ff mean (spread)
   * - ``clk_core``
     - 17,837 registers
     - 6.38 ns (5.92 to 7.02)
     - 3.63 ns (3.34 to 4.01)
     - 2.45 ns (2.24 to 2.70)
   * - ``clk_core``
     - 26 SRAM clock pins
     - 6.42 ns (5.97 to 6.91)
     - 3.64 ns (3.37 to 3.95)
     - 2.44 ns (2.25 to 2.66)
   * - ``clk_reg``
     - 90 registers
     - 1.38 ns (1.30 to 1.46)
     - 0.78 ns (0.73 to 0.83)
     - 0.53 ns (0.49 to 0.57)

The port budgets count from the mean arrival at the registers, not from the
clock pin. An input delay of 3.9 ns therefore means that the top's data must
reach the pin 3.9 ns after the clock edge as the block's registers see it,
which is the edge at the clock pin plus the mean insertion delay above. The
delivered SDC files carry that arrival as a number (see Constraints). The
timing models carry the insertion delay in their arcs, so a top that times
the block through its model needs no more than its own clock arrival at the
block's clock pins.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, in and out
     - driver of the inputs
     - load on the outputs
   * - ``s_axis_*``
     - ``clk_core``
     - 3.9 ns
     - ``sky130_fd_sc_hd__buf_4``
     - 10 fF (``s_axis_tready``)
   * - ``m_axis_*``
     - ``clk_core``
     - 4.8 ns
     - ``sky130_fd_sc_hd__buf_4`` (``m_axis_tready``)
     - 20 fF
   * - ``reg_*``
     - ``clk_reg``
     - 22 ns
     - ``sky130_fd_sc_hd__buf_2``
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - chains 0 to 14 ``clk_core``, chain 15 ``clk_reg``
     - 4.8 ns
     - ``sky130_fd_sc_hd__buf_4``
     - 10 fF

In shift mode every port has 20 ns of its 40 ns period outside the block,
with ``sky130_fd_sc_hd__buf_2`` driving the inputs and 10 fF on the outputs.
The minimum input and output delay is 0 ns on every port. Both resets are
bounded like crossings, by one core period from the pin.

Constraints
-----------

One SDC file is delivered for each mode and corner, for each revision. Every
file stands alone. It sources no file and uses only SDC commands with
``set`` and ``expr``, so any timer reads it with the block's netlist and the
SPEF of the same corner.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - cell library
     - parasitics
   * - ``blstm_enc_func_ss_100C_1v60.sdc``
     - functional
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``blstm_enc_ss_100C_1v60.spef``
   * - ``blstm_enc_func_tt_025C_1v80.sdc``
     - functional
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``blstm_enc_tt_025C_1v80.spef``
   * - ``blstm_enc_func_ff_n40C_1v95.sdc``
     - functional
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``blstm_enc_ff_n40C_1v95.spef``
   * - ``blstm_enc_shift_ss_100C_1v60.sdc``
     - scan shift
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``blstm_enc_ss_100C_1v60.spef``
   * - ``blstm_enc_shift_tt_025C_1v80.sdc``
     - scan shift
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``blstm_enc_tt_025C_1v80.spef``
   * - ``blstm_enc_shift_ff_n40C_1v95.sdc``
     - scan shift
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``blstm_enc_ff_n40C_1v95.spef``

The block's own constraints give each port budget against a reference pin,
the clock pin of the register whose arrival is nearest the mean of the
clock's registers, so that the budget counts from the edge as the port
registers see it. The delivered files count from the edge at the block's
clock pin instead, and write the arrival at that register into each delay:

.. list-table::
   :header-rows: 1

   * - delay
     - written as
   * - input, maximum
     - budget + late arrival
   * - input, minimum
     - budget + early arrival
   * - output, maximum
     - budget - early arrival - credit
   * - output, minimum
     - budget - late arrival + credit

The early and late arrivals differ by the 5% derate on the clock path. The
credit is the pessimism that the timer removes where the clock path of the
register that drives an output and that of the reference register share the
tree. It differs from port to port (0.02 to 0.49 ns), so output delays are
written per group of ports with the same credit. The header of each file
lists both arrivals of each clock and the reference register. For example,
``s_axis_*`` inputs have a maximum delay of ``3.9 + 6.5314`` ns in the
functional file at ss, because ``clk_core`` reaches the reference register
at the latest 6.5314 ns after its edge at the pin. Clocks are always propagated,
because the arrivals are those of the routed tree.

On the same layout and corner, each delivered file gives the same worst setup
and hold slack at every port as the block's own constraints in the layout
tool, within 1 ps
(``make check-sdc``, and ``make eco-check-sdc`` for the end-of-utterance
revision). OpenSTA reads the delivered files to the same port slacks within
3 ps. Note that it reads the block's own constraints differently on outputs,
where it takes the reference register's late arrival for setup and the early
one for hold, so the delivered files, and not the block's own, should be
used there. The two revisions' arrivals differ by under 1 ps, but each
revision's files belong to its own layout.

The numbers assume that the top's registers on the other side of each port
see the clock edge when the block's port registers do. Where the top's clock
reaches its own registers that face the block at another time, the top
replaces the arrival in each delay with its own, counted from the edge at the
block's clock pin (negative where its registers see the edge first). The
budget stays as written. The credit belongs to the block's own tree and is
dropped together with the arrival, since the top's timer removes whatever
pessimism its registers' clock path shares with the block's.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block. Each must be held low for at least 160 ns
with both clocks running, and they may be asserted alone or together at any
time. ``rst_core_n`` alone clears the encoder and its registers and keeps the
weights and biases in the SRAMs. ``rst_reg_n`` alone clears only the register
port's handshake. The chapter Interface, section Resets, gives what each
reset does at the ports and the first cycle at which each side takes an access
after it.

Power
-----

The supply pins are ``vccd1`` and ``vssd1``. The block's grid ends on met4
straps (1.6 um wide, 54.4 um pitch, vertical), and nothing of the block is on
met5, which may pass over the whole block. The chip's met5 straps are assumed
horizontal, 3.1 um wide, every 180 um from y = 90 um in block coordinates,
with vias at every crossing, and the LEF's supply pins are exactly those
crossings. The static drop of 0.23% at 327 mW was judged with the block fed
there, so it holds only for that grid: the chip must keep that pitch, offset
and width over the block. The chip's own drop adds to the block's, so the
top's budget must leave room for the block's share.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - length, base revision
     - length, end-of-utterance revision
   * - 0 to 14
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 1,188 or 1,189
     - as base
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 90
     - 90

The flops are muxed-D with no lockup latch, since no chain mixes clocks. In
shift mode the tester drives ``scan_en`` and ``scan_mode`` to 1, runs both
clocks at 40 ns and holds both resets high, and every clock gate passes the
clock. ``scan_mode`` also takes the resets from the pins past their
synchronizers. In functional mode both must be tied or driven to 0.
The chains hold the 221 spare flops too, and the end-of-utterance revision
keeps them as they are, its new registers being spare flops already in
place. ``make check-scan`` and ``make eco-check-scan`` shift a pattern through
every chain of each routed netlist, and ``build/blstm_enc/stitch/chains.txt``
lists each chain's flops in order.

End-of-utterance revision
-------------------------

The base revision ignores ``s_axis_tlast``: the front end pads each utterance
with zero frames to a whole number of chunks plus 12, and the host restarts
the stream after its last output frame. The end-of-utterance revision reads
the mark, ends the utterance at the marked frame, emits only the frames
received and needs neither padding nor a host restart. It awaits the front-end
owner's approval of that marking. Its ports, outline, pins, grid and clock
tree are those of the base revision, so either revision replaces the other
without a change at the top. A front end that marks no frame sees the base
revision's behaviour from both.

The base revision carries 2,961 spare cells (specification, section Spare
cells), and the end-of-utterance revision is built from them alone: every
cell, fill included, keeps its type and place, so a change after tapeout
needs new masks only for li1, mcon, met1, via, met2, via2, met3, via3 and
met4. The router moves neighbouring wires on those layers to make way, so
met4 and via3 are among them; via4, met5 and every layer below li1 are
unchanged. The revision of this release misses setup at the slow corner and
is not signed off (README, section Status).

Estimates
---------

The SRAM macros have a typical-only Liberty view. Every figure that rests on
it is an estimate: the SRAM read and write path slacks, the SRAM clock pin
arrivals, the SRAM share of power (3 mW each, from the specification) and of
the static drop. The block's timing models carry the 10% derate that the
constraints give those macros.
