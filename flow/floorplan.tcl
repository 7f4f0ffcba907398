source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/floorplan
file mkdir $stage_dir
set_thread_count $threads
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/synth.v"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline
# The database holds the L as a polygon die, which DEF writes as a rectilinear
# DIEAREA. The notch then gets no rows, and the floorplan closes it to routing
# with reserved obstructions, so no blockage is drawn over it.
set x1 $core_margin
set y1 $core_margin
lassign [lrange $die_outline 2 3] x2 _
lassign [lrange $die_outline 6 9] notch_x notch_y _ y2
set core_outline [list $x1 $y1  [expr {$x2 - $core_margin}] $y1 \
  [expr {$x2 - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$y2 - $core_margin}] \
  $x1 [expr {$y2 - $core_margin}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site

# tracks
foreach layer $track_layers {
  make_tracks $layer
}

# macros
set placed_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sram_masters $master] < 0} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set hits {}
  foreach place $macro_places {
    if {[regexp -- [lindex $place 0] $name]} {
      lappend hits $place
    }
  }
  if {[llength $hits] != 1} {
    error "macro $name matches [llength $hits] places"
  }
  lassign [lindex $hits 0] pattern x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $pattern
}
if {[llength [lsort -unique $placed_macros]] != [llength $macro_places]} {
  error "placed [llength $placed_macros] macros for [llength $macro_places] places"
}

# pins
# Pins on the notch edge stop short of it, because the notch is a routing
# obstruction that no shape may touch.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
foreach group $pin_groups {
  lassign $group patterns edge layer_name
  lassign $edge ex1 ey1 ex2 ey2
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  set ports [lsort -dictionary $ports]
  set count [llength $ports]
  if {$count == 0} {
    error "no port matches $patterns"
  }

  # spread the group evenly along its edge, centred on the routing tracks
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$ex1 == $ex2} {
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    set offset [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
  } else {
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set offset [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  if {$ex1 == $ex2} {
    set inner [expr {$ex1 > $die_x1 && $ex1 < $die_x2}]
    set inward [expr {$ex1 == $die_x1 ? 1 : -1}]
  } else {
    set inner [expr {$ey1 > $die_y1 && $ey1 < $die_y2}]
    set inward [expr {$ey1 == $die_y1 ? 1 : -1}]
  }
  set depth [expr {$pin_length / 2 + ($inner ? $notch_pin_inset : 0)}]
  set step [expr {$count > 1 ? 1.0 / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set t [expr {$count > 1 ? $index * $step : 0.5}]
    set along_x [expr {$ex1 + $t * ($ex2 - $ex1)}]
    set along_y [expr {$ey1 + $t * ($ey2 - $ey1)}]
    if {$ex1 == $ex2} {
      set x [expr {$ex1 + $inward * $depth}]
      set y [expr {$offset + round(($along_y - $offset) / $pitch) * $pitch}]
      set size [list $pin_length $width]
    } else {
      set x [expr {$offset + round(($along_x - $offset) / $pitch) * $pitch}]
      set y [expr {$ey1 + $inward * $depth}]
      set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -pin_size $size
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin group"
  }
}

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
