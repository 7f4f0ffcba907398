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
report_stage_timing $stage_dir 5
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $stage_dir/final.v
