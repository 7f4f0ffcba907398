source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/cts
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/stitch/stitch.odb
source [file join [file dirname [info script]] timing.tcl]
read_constraints -placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk
# The trunk buffers are placed by hand, from the pin to the tap at the spine,
# and kept out of the tree builder's reach, so that the tree grows from the
# tap.
set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk_cells {}
dict for {port_name tap_x} $clock_trunks {
  set port [$block findBTerm $port_name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set x1 [expr {round($tap_x * $dbu)}]
  set count [expr {2 + int(($x1 - $x0) / ($clock_trunk_spacing * double($dbu)))}]
  set net [$port getNet]
  set loads [$net getITerms]
  for {set n 0} {$n < $count} {incr n} {
    set name ${port_name}_trunk_$n
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $n / ($count - 1)}] $y0
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $name
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  puts "$port_name: trunk of $count buffers to x [expr {$x1 / double($dbu)}]"
}

# macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers that take their read data. Their clock pins are
# taken off before the tree is built and joined to its nearest leaves after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_dont_touch $trunk_cells

# tree
clock_tree_synthesis -max_skew $cts_max_skew

# Each macro clock pin goes to the leaf net nearest to it among those that
# its former net now feeds, so that it shares the latency of the registers
# around it. The search passes buffers and inverters, never a clock gate.
proc leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set driver {}
    set register_loads 0
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        set driver $inst
        continue
      }
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
        incr register_loads
      } elseif {$pin_name eq "A" && [$inst findITerm CLK] eq "NULL"} {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$register_loads > 0 && $driver ne ""} {
      lappend leaves [list $current $driver]
    }
  }
  return $leaves
}

# The net one buffer or two inverters above a leaf carries the leaf's own
# clock sense. The macro buffers hang there beside the leaf buffer, since a
# leaf buffer of the smallest size cannot drive one more buffer and its wire.
proc feed_net {net} {
  set inversions 0
  while {1} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
      return {}
    }
    if {[$driver findITerm Y] ne "NULL"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    if {$inversions % 2 == 0} {
      return $net
    }
  }
}

set leaves {}
foreach entry $macro_clocks {
  lassign $entry pin net_name
  if {![dict exists $leaves $net_name]} {
    set sinks {}
    foreach leaf [leaf_drivers [$block findNet $net_name]] {
      set net [lindex $leaf 0]
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          set box [$load getBBox]
          lappend sinks [list $net [$box xMin] [$box yMin]]
        }
      }
    }
    dict set leaves $net_name $sinks
  }
  set box [$pin getBBox]
  set px [$box xMin]
  set py [$box yMin]
  set best {}
  foreach sink [dict get $leaves $net_name] {
    lassign $sink net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $x $y]
    }
  }
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {$best eq ""} {
    error "no leaf of $net_name for $pin_name"
  }
  lassign $best distance net x y
  set feed [feed_net $net]
  if {$feed ne ""} {
    set net $feed
  }
  $pin connect $net
  set distance [expr {$distance / double($dbu)}]
  puts [format "%s on %s, %.0f um from its nearest register" $pin_name [$net getName] $distance]

  # Every macro clock pin gets a buffer of its own beside it, since a leaf
  # wire to the macro edge breaks the clock pin slew limit. A far pin gets a
  # second buffer at the leaf, which drives the long wire.
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock]
  if {$distance > $macro_clock_reach} {
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name macro_clock -net_name macro_clock
  }
}
detailed_placement

# timing repair behind the tree
# Port budgets follow the mean clock arrival, so the constraints are read
# again once the tree stands. Both modes and both corners are repaired, so
# that the scan shift paths get their hold cells too.
set ::clock_tree_built 1
read_constraints -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $stage_dir 1
report_clock_skew

write_db $stage_dir/cts.odb
