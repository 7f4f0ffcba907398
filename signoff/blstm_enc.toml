include = "signoff/blstm_enc.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/blstm_enc"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blstm_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blstm_enc_shift.sdc"]

[power]
workload = "test=workload +load_period_ns=40 +reg_period_ns=40"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the base revision does not read the end-of-utterance mark"
