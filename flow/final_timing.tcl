source [file join [file dirname [info script]] settings.tcl]
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set stage_dir $build_dir/final
set_thread_count $threads

# one corner and mode a session
# The constraints take the mean clock arrival of the corner loaded, so each
# corner and mode is timed alone, with its own parasitics, as at sign-off.
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $stage_dir/final.odb
read_spef $stage_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# worst paths, totals and limits
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns
report_tns -min
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 4 \
  > $stage_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 4 \
  > $stage_dir/hold_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_${mode}_$corner.rpt
