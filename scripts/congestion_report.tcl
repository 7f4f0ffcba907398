source [file join [file dirname [info script]] .. flow settings.tcl]
set design_db $::env(CHECK_DESIGN)

# The usage is that of the global routes, which a stage that routes
# globally leaves in the database.
read_db $design_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL no global routes in $design_db"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]

lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level && [$layer getRoutingLevel] <= $top_level} {
    lappend layers $layer
  }
}

# gaps between neighbouring macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set regions [dict merge [list die [list [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]] $congestion_regions]
set gap_boxes {}
foreach left $macros {
  foreach right $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= 2 * $macro_spacing * $dbu && $y2 > $y1} {
      set box [lmap value [list [$a xMax] $y1 [$b xMin] $y2] {expr {$value / double($dbu)}}]
      set name [string map {\\ {} .u_macro {}} "gap [$left getName] | [$right getName]"]
      dict set regions $name [list $box]
      lappend gap_boxes $box
    }
  }
}
dict set regions bank_gaps $gap_boxes

proc region_of {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# gcell sums by region and layer
set totals {}
dict for {name boxes} $regions {
  foreach layer $layers {
    dict set totals $name [$layer getName] {0 0 0}
  }
  dict set totals $name hot 0
  dict set totals $name cells 0
  dict set totals $name peak 0.0
}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0 / $dbu}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0 / $dbu}]
    set inside {}
    dict for {name boxes} $regions {
      if {[region_of $x $y $boxes]} {
        lappend inside $name
      }
    }
    if {[llength $inside] == 0} {
      continue
    }
    set cell_capacity 0
    set cell_usage 0
    set figures {}
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      lappend figures [$layer getName] $capacity $usage
      set cell_capacity [expr {$cell_capacity + $capacity}]
      set cell_usage [expr {$cell_usage + $usage}]
    }
    foreach name $inside {
      foreach {layer capacity usage} $figures {
        lassign [dict get $totals $name $layer] sum_capacity sum_usage sum_overflow
        dict set totals $name $layer [list [expr {$sum_capacity + $capacity}] [expr {$sum_usage + $usage}] \
          [expr {$sum_overflow + max(0, $usage - $capacity)}]]
      }
      dict set totals $name cells [expr {[dict get $totals $name cells] + 1}]
      if {$cell_capacity > 0} {
        set ratio [expr {double($cell_usage) / $cell_capacity}]
        if {$ratio > 1.0} {
          dict set totals $name hot [expr {[dict get $totals $name hot] + 1}]
        }
        if {$ratio > [dict get $totals $name peak]} {
          dict set totals $name peak $ratio
        }
      }
    }
  }
}

# report
set layer_names [lmap layer $layers {$layer getName}]
puts "global route congestion by channel, usage over capacity in tracks of all gcells whose centre lies inside"
puts [format "%-34s %6s %9s %9s %6s %8s %5s %6s  %s" channel gcells capacity usage use% overflow hot peak% \
  [join [lmap name $layer_names {format "%6s" $name}] " "]]
dict for {name figures} $totals {
  set capacity 0
  set usage 0
  set overflow 0
  set by_layer {}
  foreach layer $layer_names {
    lassign [dict get $figures $layer] layer_capacity layer_usage layer_overflow
    set capacity [expr {$capacity + $layer_capacity}]
    set usage [expr {$usage + $layer_usage}]
    set overflow [expr {$overflow + $layer_overflow}]
    lappend by_layer [expr {$layer_capacity > 0 ? [format "%5.1f%%" [expr {100.0 * $layer_usage / $layer_capacity}]] : "     -"}]
  }
  if {[dict get $figures cells] == 0} {
    puts "FAIL channel $name holds no gcell"
    exit 1
  }
  if {$name eq "die"} {
    set die_overflow $overflow
  }
  puts [format "%-34s %6d %9.0f %9.0f %5.1f%% %8.0f %5d %5.0f%%  %s" $name [dict get $figures cells] $capacity $usage \
    [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] $overflow [dict get $figures hot] \
    [expr {100.0 * [dict get $figures peak]}] [join $by_layer " "]]
}

# As a gate ahead of detailed routing the report fails over the flow's limit.
if {[info exists ::env(CHECK_GATE)] && $die_overflow > $route_overflow_limit} {
  puts "FAIL global route overflow of $die_overflow tracks, over the limit of $route_overflow_limit"
  exit 1
}
puts "global route overflow: $die_overflow tracks"
