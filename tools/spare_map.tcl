set options $argv

# the spare types alone, and a tie cell for the constants, which the spare ties give
read_liberty [dict get $options -liberty]
set_dont_use {sky130_fd_sc_hd__*}
unset_dont_use [lmap cell [concat [dict get $options -cells] conb_1] {string cat sky130_fd_sc_hd__ $cell}]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count 1

read_rtl -top eco_patch [dict get $options -rtl]

# The patch sits between registers of the base. With the base's times at its
# edges it is built against the core clock with those port delays, and
# otherwise for speed against a short clock of its own, ports at the edges.
if {[dict exists $options -sdc] && [dict get $options -sdc] ne ""} {
  read_sdc [dict get $options -sdc]
} else {
  create_clock -name patch -period [dict get $options -period]
  set_input_delay 0 -clock patch [all_inputs]
  set_output_delay 0 -clock patch [all_outputs]
}
synthesize
write_netlist [dict get $options -netlist]
report_cell_usage -flat > [file rootname [dict get $options -netlist]]_cells.txt
report_checks > [file rootname [dict get $options -netlist]]_paths.txt
