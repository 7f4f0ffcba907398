# blstm_enc: the specification's targets (latency-controlled BLSTM encoder, sky130hd)

kind = "block"
kit = "sky130hd"
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 9.62

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.62
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 400

# outline fixed at RTL freeze: 3420 x 2350 um less a 1140 x 950 um notch (6.95 mm2); the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
max = 8037000
