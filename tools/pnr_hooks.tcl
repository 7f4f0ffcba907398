# Commands of the layout tool that OpenROAD lacks, behind procedures that the
# flow's stage scripts call.

# detailed routes, with the antenna violations left after the repair on the
# global routes bridged in metal
proc route_bridging_antennas {drc_report} {
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
}

# another netlist taken into the routed design: cells and wires that still
# serve stay, and new cells are placed, repaired and routed globally
proc take_netlist {netlist setup_margin} {
  update_layout -setup_margin $setup_margin $netlist
}

# setup and hold repair on extracted wires, which are routed and extracted
# again after each round; slew and load are left as they are
proc repair_on_extracted_wires {setup_margin hold_margin rc_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rc_rules -exact]
}
