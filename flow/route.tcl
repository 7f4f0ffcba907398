source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/route
file mkdir $stage_dir
set_thread_count $route_threads

read_db $build_dir/grt/grt.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
read_constraints -global_routing

# detailed routes
# Antennas that remain after the repair on global routes are bridged in
# metal, so that no cell is added once the rows are filled.
source [file join $repo_dir tools pnr_hooks.tcl]
route_bridging_antennas $stage_dir/drc.rpt

# The sign-off check found a net 5% over its ratio that this check passed, so
# the routed nets are bridged again to a margin below the rule.
repair_antennas $antenna_diode -jumper_only -ratio_margin $route_antenna_margin
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# decap and fill
# The rows are filled after routing, with decap cells wherever they fit and
# plain fill in the narrow gaps. The router then checks the result again,
# since the new cells bring metal.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement
detailed_route -check_only -output_drc $stage_dir/drc_filled.rpt
check_antennas -report_file $stage_dir/antennas.rpt

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
