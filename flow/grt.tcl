source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/grt
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/cts/cts.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global routes
# Overflow is accepted here, so that the database and the congestion report
# are written. The report then stops the flow over the overflow limit.
global_route -allow_congestion -congestion_report_file $stage_dir/overflow.rpt

# repair on the routes
# scan_en is a constant in both modes, which would keep its tree out of the
# repair, so its case is lifted in each mode while the repair runs. Cells
# that the tree builder and hold repair moved since placement leave that
# tree over its slew limit otherwise.
proc repair_electrical {} {
  global scan_enable_port repair_slew_margin repair_cap_margin
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports $scan_enable_port]
  }
  set_mode func
}

source [file join [file dirname [info script]] clock_balance.tcl]

read_constraints -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The nets that the repair makes are routed only at the end of its round,
# some of them around congestion, so their drivers are checked again on
# those routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental

# antennas
# The repair's load gates and buffers add load to nets that were repaired for
# slew before, so their drivers are repaired once more.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# setup on the final routes
# The electrical repairs after the timing repair buffer nets that the
# incremental routes took around congestion, and a few paths across the bank
# gaps missed by more than a nanosecond behind their chains. A last setup
# repair runs on these routes, and the drivers of the nets that it makes are
# checked again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_antennas -report_file $stage_dir/antennas.rpt
check_placement

# routed timing
report_stage_timing $stage_dir 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

write_db $stage_dir/grt.odb
