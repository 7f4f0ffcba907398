source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/pdn
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/scan_swap/scan_swap.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# taps
# Cutting the rows at the halo keeps every macro's keep-out free of cells.
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# rails and straps
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
pdngen -dont_add_pins

# macro supply feeds
# The SRAM supply pins are met4 stripes inside the macro, and with no met5 the
# grid cannot land on them from above. Each stripe is therefore carried out on
# met4 across the halo into the neighbouring rows and dropped to their rails.
# Core straps that would crowd a feed there are cut back. The run-time LEF
# opens the macro's obstruction over each feed, where its layout has no met4.
set met1 [$tech findLayer met1]
set met4 [$tech findLayer met4]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($macro_halo + $sram_feed_reach) * $dbu)}]
set clearance [expr {round($sram_feed_clearance * $dbu)}]
set core [$block getCoreArea]

set via_stack {}
foreach swire [[$block findNet $power_net] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    set via [$box getBlockVia]
    set bottom [[$via getBottomLayer] getName]
    if {[$box getDY] < $dbu && [$box getDX] > $dbu && ![dict exists $via_stack $bottom]} {
      dict set via_stack $bottom $via
    }
  }
}
foreach layer {met1 met2 met3} {
  if {![dict exists $via_stack $layer]} {
    error "no grid via above $layer to copy"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend macros $inst
  }
}

set feeds {}
set supply [list vccd1 $power_net vssd1 $ground_net]
foreach inst $macros {
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![dict exists $supply [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set y1 [expr {max([$outline yMin] - $reach, [$core yMin])}]
        set y2 [expr {min([$outline yMax] + $reach, [$core yMax])}]
        foreach other $macros {
          set box [$other getBBox]
          if {$other eq $inst || [$rect xMax] <= [$box xMin] || [$rect xMin] >= [$box xMax]} {
            continue
          }
          if {[$box yMax] <= [$outline yMin]} {
            set y1 [expr {max($y1, [$box yMax] + $clearance)}]
          } elseif {[$box yMin] >= [$outline yMax]} {
            set y2 [expr {min($y2, [$box yMin] - $clearance)}]
          }
        }
        lappend feeds [list [dict get $supply [$mterm getName]] [$rect xMin] $y1 [$rect xMax] $y2]
      }
    }
  }
}

# cut back core straps beside the feeds
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met1} {
        continue
      }
      set cuts {}
      foreach feed $feeds {
        lassign $feed _ fx1 fy1 fx2 fy2
        if {[$box xMax] + $clearance > $fx1 && [$box xMin] - $clearance < $fx2 &&
            [$box yMax] + $clearance > $fy1 && [$box yMin] - $clearance < $fy2} {
          lappend cuts [list [expr {$fy1 - $clearance}] [expr {$fy2 + $clearance}]]
        }
      }
      if {[llength $cuts] == 0} {
        continue
      }
      if {![$box isVia] && [$box getTechLayer] eq $met4} {
        set pieces [list [list [$box yMin] [$box yMax]]]
        foreach cut $cuts {
          lassign $cut cut_lo cut_hi
          set left {}
          foreach piece $pieces {
            lassign $piece lo hi
            if {$cut_lo > $lo} {
              lappend left [list $lo [expr {min($hi, $cut_lo)}]]
            }
            if {$cut_hi < $hi} {
              lappend left [list [expr {max($lo, $cut_hi)}] $hi]
            }
          }
          set pieces $left
        }
        foreach piece $pieces {
          lassign $piece lo hi
          if {$hi > $lo} {
            odb::dbSBox_create $swire $met4 [$box xMin] $lo [$box xMax] $hi [$box getWireShapeType]
          }
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

# draw the feeds and drop them to the rails they cross
set drops 0
foreach feed $feeds {
  lassign $feed net_name fx1 fy1 fx2 fy2
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $met4 $fx1 $fy1 $fx2 $fy2 STRIPE
  set x [expr {($fx1 + $fx2) / 2}]
  foreach rail_wire [$net getSWires] {
    foreach rail [$rail_wire getWires] {
      if {[$rail isVia] || [$rail getTechLayer] ne $met1} {
        continue
      }
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {[$rail xMin] < $fx1 && [$rail xMax] > $fx2 && $y > $fy1 && $y < $fy2} {
        foreach layer {met1 met2 met3} {
          odb::dbSBox_create $swire [dict get $via_stack $layer] $x $y STRIPE
        }
        incr drops
      }
    }
  }
}
puts "macro supply feeds: [llength $feeds], dropped to the rails at $drops points"

# supply pins where the chip's met5 straps cross the met4 straps
# The pins stand only at the crossings, so that the static drop is judged with
# the chip grid's feed points rather than with every strap held at the supply.
set chip_rows {}
for {set y $chip_strap_offset} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $chip_strap_pitch}]} {
  lappend chip_rows $y
}
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set crossings 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      foreach y $chip_rows {
        set y1 [expr {round(($y - $chip_strap_width / 2.0) * $dbu)}]
        set y2 [expr {round(($y + $chip_strap_width / 2.0) * $dbu)}]
        if {$y1 >= [$box yMin] && $y2 <= [$box yMax]} {
          odb::dbBox_create $bpin $met4 [$box xMin] $y1 [$box xMax] $y2
          incr crossings
        }
      }
    }
  }
  puts "$net_name: pins at $crossings met5 crossings"
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
