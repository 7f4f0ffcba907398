# clocks
create_clock -name clk_core -period 9.62 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan shift is off, so the clock gates follow their enables and the scan muxes take functional data
set_case_analysis 0 [get_ports scan_en]
# scan_mode selects the synchronized resets
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports reg_* -filter "direction == input"]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_* -filter "direction == output"]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# feature input on clk_core
set core [at_mean_arrival clk_core]
set features [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core -max 3.9 $features
set_input_delay {*}$core -min 0.0 $features
set_output_delay {*}$core -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# output stream on clk_core
set_input_delay {*}$core -max 4.8 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set stream [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core -max 4.8 $stream
set_output_delay {*}$core -min 0.0 $stream

# register port on clk_reg
set port [at_mean_arrival clk_reg]
set requests [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$port -max 22.0 $requests
set_input_delay {*}$port -min 0.0 $requests
set responses [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$port -max 22.0 $responses
set_output_delay {*}$port -min 0.0 $responses

# crossing between clk_core and clk_reg
# the handshake passes two-flop synchronizers, so only the wire and logic delay into the first stage is bounded
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# same bound towards clk_core
set_max_delay 9.62 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# same towards clk_core
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# resets
# both resets assert asynchronously and are released by synchronizers, so the pin is bounded like a crossing
set_max_delay 9.62 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# the release is timed from the synchronizers, so the pins have no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# scan chains, 0 to 14 on clk_core and 15 on clk_reg
# the chain ports carry no functional data, and are given the output stream's budget
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core : $port}]
    set_input_delay {*}$clock -max 4.8 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 4.8 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# slew
# the SRAM address and mask pins are held to this design limit in place of the kit's 0.04 ns, which no cell meets
set_max_transition 0.75 [current_design]
