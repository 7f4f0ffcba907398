source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/route
file mkdir $stage_dir
set_thread_count $route_threads

read_db $build_dir/grt/grt.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
read_constraints -global_routing

source [file join [file dirname [info script]] detail_steps.tcl]
route_in_detail $stage_dir
fill_and_check $stage_dir

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
