source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/taps/netlist
file mkdir $stage_dir

# The revision's netlist with the base scan flops, for the patch that the
# placed base would take. The chains do not matter here, since the patch
# leaves scan pins out.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(ECO_SYNTH)
link_design $design
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_twins.tcl]
set swapped [swap_flops $block [scan_twins] [$block findNet $scan_enable_port]]
puts "scan swap: $swapped flops"

write_verilog $stage_dir/target.v
