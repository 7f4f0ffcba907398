source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set stage_dir $eco_dir/netlist
file mkdir $stage_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $eco_dir/synth/synth.v
link_design $design
set block [ord::get_db_block]

# scan flops, as in the base revision
source [file join [file dirname [info script]] scan_twins.tcl]
set scan_enable [$block findNet $scan_enable_port]
set swapped [swap_flops $block [scan_twins] $scan_enable]
puts "scan swap: $swapped flops"

# base chains
# Every register of the base revision keeps its place in its chain, also where
# its reset value and so the suffix of its name changed. Registers that the
# revision adds are stitched into the hub chain behind the first register of
# their own module, and registers that it removes are left out.
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {}
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set flops [register_name [$inst getName]] $inst
  }
}
set all_flops $flops
set chains {}
set source [open $build_dir/stitch/chains.txt]
set roots {}
while {[gets $source line] >= 0} {
  lassign $line index position name root
  dict set roots $index $root
  set name [register_name $name]
  if {[dict exists $flops $name]} {
    dict lappend chains $index $name
    dict unset flops $name
  } else {
    puts "left out of chain $index: $name"
  }
}
close $source

set hub_chain [lindex [dict get $scan_chains clk_core] 0]
set chain [dict get $chains $hub_chain]
dict for {name inst} $flops {
  set module [lindex [split $name .] 0]
  set at [lsearch -glob $chain "$module.*"]
  if {$at < 0} {
    error "new register $name has no register of $module in chain $hub_chain"
  }
  set chain [linsert $chain [expr {$at + 1}] $name]
  puts "stitched into chain $hub_chain behind [lindex $chain $at]: $name"
}
dict set chains $hub_chain $chain

# stitch
set chain_file [open $stage_dir/chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach name [dict get $chains $index] {
    set flop [dict get $all_flops $name]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $chain_file "$index $position [string map {\\ {}} [$flop getName]] [dict get $roots $index]"
    incr position
  }

  # the scan output was tied low until now
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  foreach pin [$tied getITerms] {
    if {[$pin isOutputSignal]} {
      $pin disconnect
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

# unused tie cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

close $chain_file

write_verilog $stage_dir/target.v
