set repo_dir [file normalize [file join [file dirname [info script]] ..]]
source $repo_dir/flow/settings.tcl
source $repo_dir/tools/lef_hooks.tcl
set handoff_dir $build_dir/handoff
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$build_dir/abstract_check"}]
set abstract_lef [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$handoff_dir/$design.lef"}]
set layer_lef [expr {[info exists ::env(LAYER_LEF)] ? $::env(LAYER_LEF) : "$handoff_dir/overlap.lef"}]
set notch_step [expr {[info exists ::env(NOTCH_STEP)] ? $::env(NOTCH_STEP) : "$handoff_dir/${design}_notch.tcl"}]
file mkdir $check_dir

# top-level test floorplan
# The block sits at the origin of a die a little larger than its bounding box,
# and a front end of flops and buffers between the north edge and the block's
# feature input pins must be placed in the notch.
set top_die {0 0 3600 2500}
set block_inst u_enc
set notch_halo 5.0
set front_end_stages 5
set front_end_density 0.6
set feature_pin_start 100.0
set feature_pin_pitch 25.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

if {[catch {

set_thread_count $threads
read_lef $tech_lef
read_layer_lef $layer_lef
read_lef $cell_lef
read_lef $abstract_lef
puts "read: $tech_lef, $layer_lef, $cell_lef, $abstract_lef"

# block outline and notch from the frozen outline
lassign [lrange $die_outline 2 3] outline_x2 _
lassign [lrange $die_outline 6 9] notch_x notch_y _ outline_y2
set block_rects [list [list 0 0 $outline_x2 $notch_y] [list 0 $notch_y $notch_x $outline_y2]]
set notch_box [list $notch_x $notch_y $outline_x2 $outline_y2]

# front end netlist
set lanes {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend lanes "s_axis_tdata\[$bit\]"
}
lappend lanes s_axis_tvalid s_axis_tlast s_axis_tuser
set width [llength $lanes]
set netlist [open $check_dir/notch_top.v w]
puts $netlist "module notch_top (clk, feature);"
puts $netlist "  input clk;"
puts $netlist "  input \[[expr {$width - 1}]:0\] feature;"
set ports {}
for {set lane 0} {$lane < $width} {incr lane} {
  set driver "feature\[$lane\]"
  for {set stage 0} {$stage < $front_end_stages} {incr stage} {
    puts $netlist "  wire fe_q_${lane}_$stage, fe_x_${lane}_$stage;"
    puts $netlist "  sky130_fd_sc_hd__dfxtp_1 fe_flop_${lane}_$stage (.CLK(clk), .D($driver), .Q(fe_q_${lane}_$stage));"
    puts $netlist "  sky130_fd_sc_hd__buf_2 fe_buf_${lane}_$stage (.A(fe_q_${lane}_$stage), .X(fe_x_${lane}_$stage));"
    set driver fe_x_${lane}_$stage
  }
  lappend ports ".[lindex $lanes $lane]($driver)"
}
puts $netlist "  $design $block_inst (.clk_core(clk), [join $ports {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $check_dir/notch_top.v
link_design notch_top
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# floorplan
initialize_floorplan -die_area $top_die -core_area $top_die -site $site
make_tracks
place_inst -name $block_inst -origin {0 0} -status FIRM
set master [[$block findInst $block_inst] getMaster]
set overlap_rects {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
    lappend overlap_rects [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
  }
}
puts "overlap shapes of $design: [llength $overlap_rects] [join $overlap_rects {, }]"
set outline_area 0.0
foreach rect $block_rects {
  lassign $rect x1 y1 x2 y2
  set outline_area [expr {$outline_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set overlap_area 0.0
foreach rect $overlap_rects {
  lassign $rect x1 y1 x2 y2
  set overlap_area [expr {$overlap_area + ($x2 - $x1) * ($y2 - $y1)}]
}
if {abs($overlap_area - $outline_area) > 1.0} {
  fail [format "overlap outline covers %.0f um2, the L %.0f um2" $overlap_area $outline_area]
}

# an empty NOTCH_STEP shows the placement without the step
if {$notch_step ne ""} {
  source $notch_step
  open_notch $block_inst $notch_halo
}
tapcell -tapcell_master $tap_master -distance $tap_distance

# rows in the notch
set notch_rows 0
set notch_sites 0
lassign $notch_box x1 y1 x2 y2
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [expr {min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)}]
  if {[um [$box yMin]] >= $y1 && [um [$box yMax]] <= $y2 && $span > 0} {
    incr notch_rows
    incr notch_sites [expr {int($span / [um [$row getSpacing]])}]
  }
}
puts "rows in the notch: $notch_rows with $notch_sites sites"
if {$notch_rows == 0} {
  fail "no rows in the notch"
}

# pins above the notch
lassign $top_die _ _ die_x2 die_y2
place_pin -pin_name clk -layer met3 -location [list $die_x2 [expr {($notch_y + $outline_y2) / 2.0}]] -force_to_die_boundary
for {set lane 0} {$lane < $width} {incr lane} {
  place_pin -pin_name "feature\[$lane\]" -layer met2 \
    -location [list [expr {$notch_x + $feature_pin_start + $lane * $feature_pin_pitch}] $die_y2] -force_to_die_boundary
}

# front end kept to the notch
set front_end [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] fe_*]
set region [odb::dbRegion_create $block notch]
odb::dbBox_create $region {*}[lmap value $notch_box {expr {round($value * $dbu)}}]
foreach name $front_end {
  $region addInst [$block findInst $name]
}
puts "front end cells: [llength $front_end]"

# placement
if {[catch {global_placement -density $front_end_density} message]} {
  fail "global placement: $message"
}
if {[catch {detailed_placement} message]} {
  fail "detailed placement: $message"
}
if {[catch {check_placement -verbose -report_file_name $check_dir/check_placement.json} message]} {
  fail "check_placement: $message"
} else {
  puts "check_placement: no faults"
}

# every front end cell
set unplaced 0
set outside 0
set on_block 0
foreach name $front_end {
  set inst [$block findInst $name]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $cell cx1 cy1 cx2 cy2
  lassign $notch_box nx1 ny1 nx2 ny2
  if {$cx1 < $nx1 || $cy1 < $ny1 || $cx2 > $nx2 || $cy2 > $ny2} {
    incr outside
  }
  foreach rect $block_rects {
    lassign $rect bx1 by1 bx2 by2
    if {$cx1 < $bx2 && $cx2 > $bx1 && $cy1 < $by2 && $cy2 > $by1} {
      incr on_block
      break
    }
  }
}
set in_notch [expr {[llength $front_end] - $unplaced - $outside}]
puts "front end cells placed in the notch: $in_notch of [llength $front_end]"
if {$unplaced > 0} {
  fail "$unplaced front end cells are not placed"
}
if {$outside > 0} {
  fail "$outside front end cells lie outside the notch"
}
if {$on_block > 0} {
  fail "$on_block front end cells overlap the block's L"
}
write_def $check_dir/notch_top.def

} message]} {
  puts "FAIL abstract check could not run: $message"
  exit 2
}

if {[llength $failures] > 0} {
  puts "abstract check: FAIL ([llength $failures])"
  exit 1
}
puts "abstract check: PASS"
exit 0
