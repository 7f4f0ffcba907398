source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/route/route.odb
source [file join [file dirname [info script]] timing.tcl]
report_design_area

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $stage_dir/final.v
