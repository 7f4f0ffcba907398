include = "signoff/blstm_enc.limits.toml"
name = "blstm_enc-eco"
design = "build/eco/design.json"
patience = 3

[vars]
layout = "build/eco"
base = "build/blstm_enc"

# The synthesized revision with each new register, and each register whose
# reset value changes, named after the spare flop that holds it, since the
# flops of the base keep their names in a change in metal.
[files]
synth = "$layout/synth/synth_spares.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

# The revision is a script on the routed base database that rewires spare
# cells in the metal and via layers alone. Every cell, the fill included,
# keeps its type and place, and the clock tree stays as it is. The check holds
# the layers named here unchanged: the change rewires li1 to met4 and their
# cuts, since the router moves neighbouring wires on every routing layer to
# make way, and leaves via4 and met5 as they are.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["via4", "met5"]

# at most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/blstm_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blstm_enc_shift.sdc"]

[power]
workload = "test=workload,revision=eco +load_period_ns=40 +reg_period_ns=40"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$base/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit gives the SRAM address and mask pins a 0.04 ns slew limit, the largest input slew of its tables, which no cell meets; they are held to the 0.75 ns slew limit that the constraints set on the design"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the floorplan, and scan_out is tied low until then"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each domain that they clear"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.q"]
modes = ["func"]
reason = "the synchronized core reset, asserted at once, stops the register port from starting an access. A fall at the start edge can only leave the one state bit that the start sets as it was, and the access payload loads without it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode scan_mode takes the resets from the pins past the synchronizers, and the tester holds them high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_level", "u_reg_if.ack_level", "u_reg_if.core_up"]
reason = "the four-phase request and acknowledge levels of the register port, and the core's out-of-reset flag on which the port cuts an open access, each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.core_ready"]
reason = "the core's ready flag passes a two-flop synchronizer into the register port clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_we", "u_reg_if.hold_addr", "u_reg_if.hold_wdata"]
reason = "the access is held in the register port clock and loaded into the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.response"]
reason = "the response is held in the core until the request falls, and is loaded into reg_rdata once the synchronized acknowledge is seen"

[[retimed]]
registers = ["u_rev_addr.g_stream[*].top[*]"]
reason = "the bits of the frame count whose reset value turns to 1 move to spare set flops, while the reset flops that held them keep their names, since a change in metal renames no cell; the comparison with the synthesized revision pairs them by the spare names"

