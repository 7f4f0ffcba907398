source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/place
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/pdn/pdn.odb
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set macros {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend macros $inst
  }
}

# read data registers
# Each SRAM read data pin may drive only a short wire, so its register is put in
# the nearest free sites across the halo before the rest is placed, and held
# there through global placement.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {$read_data_reach * $dbu}]
set rows_at {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {spans x width lo hi step} {
  for {set offset 0} {$offset < $hi - $lo} {incr offset $step} {
    foreach candidate [list [expr {$x + $offset}] [expr {$x - $offset}]] {
      set candidate [expr {$lo + (($candidate - $lo) / $step) * $step}]
      if {$candidate < $lo || $candidate + $width > $hi} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return {}
}

set seeded {}
set unseeded 0
foreach macro $macros {
  foreach pin [$macro getITerms] {
    if {![regexp {^dout} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$register isPlaced]} {
        continue
      }
      set width [[$register getMaster] getWidth]
      set best {}
      dict for {row_y row_list} $rows_at {
        if {abs($row_y - $pin_y) > $reach / 2} {
          continue
        }
        foreach row $row_list {
          lassign $row lo hi top orient
          set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
          set x [free_x $spans [expr {$pin_x - $width / 2}] $width $lo $hi $site_width]
          if {$x eq ""} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs(($row_y + $top) / 2 - $pin_y)}]
          if {$cost < $reach && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $x $row_y $orient]
          }
        }
      }
      if {$best eq ""} {
        incr unseeded
        continue
      }
      lassign $best _ x y orient
      $register setOrient $orient
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      lappend seeded $register
    }
  }
}
puts "read data registers: [llength $seeded] placed at their pins, $unseeded left to the placer"

# macro channels
# Lane logic kept out of the gaps between neighbouring macros leaves their
# tracks to the wires that pass through. The long channels beside the macro
# rows are capped for the same reason, and the hub keeps room for the
# end-of-utterance revision. The caps go again before legalization, which
# would count the taps under them as misplaced.
foreach left $macros {
  foreach right $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= 2 * $macro_spacing * $dbu && $y2 > $y1} {
      create_blockage -soft -region [lmap value [list [$a xMax] $y1 [$b xMin] $y2] {expr {$value / double($dbu)}}]
    }
  }
}
set density_caps {}
foreach box [concat $channel_boxes $edge_boxes] {
  lappend density_caps [create_blockage -region $box -max_density $channel_density]
}
foreach box $hub_boxes {
  lappend density_caps [create_blockage -region $box -max_density $hub_density]
}
foreach box $corner_boxes {
  lappend density_caps [create_blockage -region $box -max_density $corner_density]
}
foreach box $junction_boxes {
  lappend density_caps [create_blockage -region $box]
}

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach cap $density_caps {
  odb::dbBlockage_destroy $cap
}
foreach register $seeded {
  $register setPlacementStatus PLACED
}

# electrical repair
# scan_en is held at 0 by case analysis, which would leave its flops unbuffered,
# so the case is lifted while its tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end > $stage_dir/setup_ends.rpt

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
