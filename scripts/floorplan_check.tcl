set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$repo_dir/flow/settings.tcl"}]
source $settings_file
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build_dir/place/place.odb"}]

# floorplan targets
set target_halo 15.0
set target_spacing 60.0
set target_top_layer met4
set target_hub_utilization 0.50
set target_utilization 0.55
set target_read_reach 100.0
set target_macros {
  {{u_fwd\W+u_bank\D*0\D}  50     85     R0}
  {{u_fwd\W+u_bank\D*1\D}  793    85     R0}
  {{u_fwd\W+u_bank\D*2\D}  1536   85     R0}
  {{u_fwd\W+u_bank\D*3\D}  2519   85     R0}
  {{u_rev\W+u_bank\D*0\D}  50     893.5  R0}
  {{u_rev\W+u_bank\D*1\D}  793    893.5  R0}
  {{u_rev\W+u_bank\D*2\D}  1536   893.5  R0}
  {{u_rev\W+u_bank\D*3\D}  2519   893.5  R0}
  {{(^|\W)u_param\W}       50     1400   MX}
  {{(^|\W)u_ring_mic\W}    590    1400   MX}
  {{(^|\W)u_ring_pen\W}    1333   1400   MX}
  {{(^|\W)u_obuf_pen\W}    50     1923.5 R0}
  {{(^|\W)u_obuf_mic\W}    793    1923.5 R0}
}

# pin edges: port pattern, x1 y1 x2 y2 of the edge stretch
set target_pin_edges {
  {s_axis_*      {2280 1400 2280 2350}}
  {m_axis_*      {2219 0 2519 0}}
  {reg_*         {0 0 0 2350}}
  {clk_*         {0 0 0 2350}}
  {rst_*         {0 0 0 2350}}
  {scan_*        {0 0 0 2350}}
}

# plan regions, boxes in um
set target_regions {
  lane_band         {{0 501.5 2219 893.5} {2519 501.5 3202 893.5}}
  spine             {{2219 0 2519 1400}}
  east_region       {{3202 0 3420 1400}}
  hub               {{1476 1816.5 2280 2350} {2016 1400 2280 1816.5}}
  bottom_channel    {{0 0 2219 85} {2519 0 3202 85}}
  top_channel       {{0 1310 2219 1400} {2519 1310 3202 1400}}
  northwest_channel {{0 1816.5 1476 1923.5}}
  macro_gaps        {{0 85 50 501.5} {733.1 85 793 501.5} {1476.1 85 1536 501.5}
                     {0 893.5 50 1310} {733.1 893.5 793 1310} {1476.1 893.5 1536 1310}
                     {0 1400 50 1816.5} {529.8 1400 590 1816.5} {1273.1 1400 1333 1816.5}
                     {0 1923.5 50 2350} {733.1 1923.5 793 2350}}
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

if {[catch {

# design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $design_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# flow settings
if {$macro_halo < $target_halo} {
  fail "settings: macro halo $macro_halo um is under $target_halo um"
}
if {$macro_spacing < $target_spacing} {
  fail "settings: macro spacing $macro_spacing um is under $target_spacing um"
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set layer [$tech findLayer [lindex [split $range -] end]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    fail "settings: $name $range reaches above $target_top_layer"
  }
}
if {$hub_density > 100 * $target_hub_utilization} {
  fail "settings: hub density cap $hub_density% is over [expr {100 * $target_hub_utilization}]%"
}
if {$read_data_reach > $target_read_reach} {
  fail "settings: read data reach $read_data_reach um is over $target_read_reach um"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
puts [format "%-34s %10s %10s %6s" macro x y orient]
set matched {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set orient [$inst getOrient]
  puts [format "%-34s %10.3f %10.3f %6s" $name $x $y $orient]
  set place {}
  foreach target $target_macros {
    if {[regexp -- [lindex $target 0] $name]} {
      lappend place $target
    }
  }
  if {[llength $place] != 1} {
    fail "macro $name matches [llength $place] planned places"
    continue
  }
  lassign [lindex $place 0] pattern target_x target_y target_orient
  lappend matched $pattern
  if {abs($x - $target_x) > 0.001 || abs($y - $target_y) > 0.001} {
    fail "macro $name at ($x, $y), planned at ($target_x, $target_y)"
  }
  if {$orient ne $target_orient} {
    fail "macro $name is $orient, planned $target_orient"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
}
if {[llength [lsort -unique $matched]] != [llength $target_macros]} {
  fail "[llength [lsort -unique $matched]] of [llength $target_macros] planned macros found"
}

# macro spacing
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < $target_spacing - 0.5} {
      fail [format "macros %s and %s stand %.1f um apart" \
        [[lindex $macros $i] getName] [[lindex $macros $j] getName] $gap]
    }
  }
}

# keep-outs
set halo [expr {round($target_halo * $dbu) - 1}]
foreach macro $macros {
  set keep [$macro getBBox]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells lie in the keep-out of [$macro getName], first [lindex $intruders 0]"
  }
}

# pin sides
set tolerance 0.5
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge {}
  foreach target $target_pin_edges {
    if {[string match [lindex $target 0] $port]} {
      set edge [lindex $target 1]
      break
    }
  }
  if {$edge eq ""} {
    fail "port $port has no planned edge"
    continue
  }
  lassign $edge ex1 ey1 ex2 ey2
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $port has no pin"
    continue
  }
  foreach bpin $pins {
    set box [$bpin getBBox]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    set y1 [um [$box yMin]]
    set y2 [um [$box yMax]]
    if {$ex1 == $ex2} {
      set on_edge [expr {abs($x1 - $ex1) < $tolerance || abs($x2 - $ex1) < $tolerance}]
      set inside [expr {$y1 >= $ey1 - $tolerance && $y2 <= $ey2 + $tolerance}]
    } else {
      set on_edge [expr {abs($y1 - $ey1) < $tolerance || abs($y2 - $ey1) < $tolerance}]
      set inside [expr {$x1 >= $ex1 - $tolerance && $x2 <= $ex2 + $tolerance}]
    }
    if {!$on_edge || !$inside} {
      fail [format "port %s at (%.2f, %.2f) is off its edge %s" $port $x1 $y1 $edge]
    }
  }
}

# met5
set met5 [$tech findLayer met5]
set met5_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[$via getTopLayer] eq $met5} {
          incr met5_shapes
        }
      } elseif {[$box getTechLayer] eq $met5} {
        incr met5_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    for {set i 0} {$i < [$wire count]} {incr i} {
      if {[$wire getShape $i $shape] && [$shape getTechLayer] eq $met5} {
        incr met5_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $met5} {
        incr met5_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved] && [[$obstruction getBBox] getTechLayer] eq $met5} {
    incr met5_shapes
  }
}
if {$met5_shapes > 0} {
  fail "$met5_shapes shapes on met5"
}

# utilization
proc overlap {box region} {
  lassign $region x1 y1 x2 y2
  set dx [expr {min([$box xMax], $x2 * $::dbu) - max([$box xMin], $x1 * $::dbu)}]
  set dy [expr {min([$box yMax], $y2 * $::dbu) - max([$box yMin], $y1 * $::dbu)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
# Spare cells are counted apart: they take rows but count for nothing toward
# the target.
set row_area {}
set cell_area {}
set spare_area {}
dict for {region boxes} $target_regions {
  dict set row_area $region 0.0
  dict set cell_area $region 0.0
  dict set spare_area $region 0.0
}
dict set row_area other 0.0
dict set cell_area other 0.0
dict set spare_area other 0.0
set spare_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict for {region boxes} $target_regions {
    foreach region_box $boxes {
      set part [overlap $box $region_box]
      dict set row_area $region [expr {[dict get $row_area $region] + $part}]
      set left [expr {$left - $part}]
    }
  }
  dict set row_area other [expr {[dict get $row_area other] + $left}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set home other
  dict for {region boxes} $target_regions {
    foreach region_box $boxes {
      lassign $region_box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $region
      }
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    dict set spare_area $home [expr {[dict get $spare_area $home] + $area}]
    incr spare_count
  } else {
    dict set cell_area $home [expr {[dict get $cell_area $home] + $area}]
  }
}
puts [format "%-18s %12s %12s %12s %8s %12s" region "cells um2" "spares um2" "rows um2" util "with spares"]
set total_cells 0.0
set total_spares 0.0
set total_rows 0.0
dict for {region rows} $row_area {
  set cells [dict get $cell_area $region]
  set spares [dict get $spare_area $region]
  set total_cells [expr {$total_cells + $cells}]
  set total_spares [expr {$total_spares + $spares}]
  set total_rows [expr {$total_rows + $rows}]
  set share [expr {$rows > 0 ? $cells / $rows : 0.0}]
  puts [format "%-18s %12.0f %12.0f %12.0f %7.1f%% %11.1f%%" $region [expr {$cells / $dbu / $dbu}] \
    [expr {$spares / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100 * $share}] \
    [expr {$rows > 0 ? 100 * ($cells + $spares) / $rows : 0.0}]]
  if {$region eq "hub" && $share > $target_hub_utilization} {
    fail [format "hub utilization %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $target_hub_utilization}]]
  }
}
set overall [expr {$total_cells / $total_rows}]
puts [format "%-18s %12.0f %12.0f %12.0f %7.1f%% %11.1f%%  (target %.0f%%, spares left out)" overall \
  [expr {$total_cells / $dbu / $dbu}] [expr {$total_spares / $dbu / $dbu}] [expr {$total_rows / $dbu / $dbu}] \
  [expr {100 * $overall}] [expr {100 * ($total_cells + $total_spares) / $total_rows}] [expr {100 * $target_utilization}]]
puts "spare cells: $spare_count"

# read data registers
proc is_register {master} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)} [$master getName]]
}
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc data_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_register $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend sinks [list register $iterm]
    } elseif {[is_repeater $master] && $depth < 8} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[data_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks [list logic $iterm]
    }
  }
  return $sinks
}
set reach_rows {}
set unconnected 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout\d\[\d+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      incr unconnected
      continue
    }
    lassign [centre $iterm] px py
    set worst -1
    set far {}
    foreach sink [data_sinks $net 0] {
      lassign $sink kind sink_term
      if {$kind ne "register"} {
        fail "[$macro getName]/[[$iterm getMTerm] getName] drives [[$sink_term getInst] getName] before any register"
        continue
      }
      lassign [centre $sink_term] sx sy
      set distance [expr {(abs($sx - $px) + abs($sy - $py)) / $dbu}]
      if {$distance > $worst} {
        set worst $distance
        set far [[$sink_term getInst] getName]
      }
    }
    if {$worst >= 0} {
      lappend reach_rows [list $worst [$macro getName]/[[$iterm getMTerm] getName] $far]
      if {$worst > $target_read_reach} {
        fail [format "%s/%s reaches its register %s over %.1f um" [$macro getName] \
          [[$iterm getMTerm] getName] $far $worst]
      }
    }
  }
}
set reach_rows [lsort -real -decreasing -index 0 $reach_rows]
set distances [lmap row $reach_rows {lindex $row 0}]
if {[llength $distances] == 0} {
  fail "no read data pin drives a register"
} else {
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  puts [format "read data pins: %d to registers, %d unconnected, mean %.1f um, longest %.1f um" \
    [llength $distances] $unconnected $mean [lindex $distances 0]]
  foreach row [lrange $reach_rows 0 9] {
    puts [format "  %7.1f um  %-40s %s" {*}$row]
  }
}

# scan flops
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
    incr plain_flops
  } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops, plain flops: $plain_flops"
if {$plain_flops > 0} {
  fail "$plain_flops flops have no scan input"
}

} message]} {
  puts "FAIL floorplan check could not run: $message"
  exit 2
}

if {[llength $failures] > 0} {
  puts "floorplan check: FAIL ([llength $failures])"
  exit 1
}
puts "floorplan check: PASS"
exit 0
