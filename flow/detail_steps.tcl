source [file join [file dirname [info script]] .. tools pnr_hooks.tcl]

# detailed routes
# Antennas that remain after the repair on global routes are bridged in
# metal, so that no cell is added once the rows are filled. The sign-off check
# found a net 5% over its ratio that this check passed, so the routed nets are
# bridged again to a margin below the rule.
proc route_in_detail {stage_dir} {
  global antenna_diode route_antenna_margin
  route_bridging_antennas $stage_dir/drc.rpt
  repair_antennas $antenna_diode -jumper_only -ratio_margin $route_antenna_margin
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}

# decap and fill
# The rows are filled after routing, with decap cells wherever they fit and
# plain fill in the narrow gaps. The router then checks the result again,
# since the new cells bring metal.
proc fill_and_check {stage_dir} {
  global decap_cells fill_cells
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  check_placement
  detailed_route -check_only -output_drc $stage_dir/drc_filled.rpt
  check_antennas -report_file $stage_dir/antennas.rpt
}
