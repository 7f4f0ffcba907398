read_liberty $slow_lib
read_liberty $fast_lib
foreach lib $sram_libs {
  read_liberty $lib
}

# modes and corners
# The SRAMs have a typical view only, which serves both corners.
set_mode shift
set_mode func
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [concat $slow_lib $sram_libs]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_lib $sram_libs]
}

# wires
set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The constraints measure the clock arrival at read time, so they are read
# after the parasitics and read again whenever the tree changes.
# Clock paths are held to the clock pin slew limit at every corner, the slow
# one included, so that the tree is built and repaired to it there.
proc read_constraints {estimate} {
  global func_sdc shift_sdc clock_pin_slew
  estimate_parasitics $estimate
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach mode {shift func} {
    set_mode $mode
    set_max_transition -clock_path $clock_pin_slew [all_clocks]
  }
}

# worst paths of each scene, total slack, and the worst paths of a stage to files
proc report_stage_timing {stage_dir path_count} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts "$scene:"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  }
  report_tns
  report_tns -min
  report_checks -path_delay max -group_path_count $path_count -fields {slew capacitance fanout} \
    -digits 3 > $stage_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count $path_count -fields {slew capacitance fanout} \
    -digits 3 > $stage_dir/hold_paths.rpt
}
