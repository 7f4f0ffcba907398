source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/route/route.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1

# extracted timing
# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_mode func
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "$scene:"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $stage_dir/final.v
