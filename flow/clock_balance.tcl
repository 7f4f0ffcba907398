# late branches of the tree
# The builder balances the tree on placement estimates. Where a branch runs a
# long wire into a chain of small padding buffers, it arrives 0.6 ns late on
# the global routes and 0.8 ns late on the extraction, at the slow corner.
# Padding buffers are taken out of such branches, one in a pass, until every
# branch ends within the target of the clock's mean arrival at its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}

proc pin_property {inst pin property} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  get_property [get_pins $name/$pin] $property
}

proc output_pin {inst} {
  foreach name {X Y GCLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

# each cell of the tree below a port, with its parent and its children
proc clock_tree {port_name} {
  global block tree_parent tree_children
  set tree_parent {}
  set tree_children {}
  set queue [list [list [[$block findBTerm $port_name] getNet] $port_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parent
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] || [dict exists $tree_parent $name]} {
        continue
      }
      dict set tree_parent $name $parent
      dict lappend tree_children $parent $name
      if {[is_register $inst]} {
        continue
      }
      set output [output_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $name]
      }
    }
  }
}

# earliest and latest register arrival below a cell, with their count and sum
proc arrival_span {name} {
  global block tree_children span
  if {[dict exists $span $name]} {
    return [dict get $span $name]
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [is_register $inst]} {
    set arrival [pin_property $inst CLK arrival_max_rise]
    set result [list $arrival $arrival 1 $arrival]
  } else {
    set result {}
    set leaf_arrival {}
    foreach child [expr {[dict exists $tree_children $name] ? [dict get $tree_children $name] : {}}] {
      set child_inst [$block findInst $child]
      # registers on one leaf net arrive together, so one of them is timed
      if {[is_register $child_inst]} {
        if {$leaf_arrival eq {}} {
          set leaf_arrival [lindex [arrival_span $child] 0]
        }
        set part [list $leaf_arrival $leaf_arrival 1 $leaf_arrival]
      } else {
        set part [arrival_span $child]
      }
      if {$part eq {}} {
        continue
      }
      if {$result eq {}} {
        set result $part
      } else {
        lassign $result low high count sum
        lassign $part part_low part_high part_count part_sum
        set result [list [expr {min($low, $part_low)}] [expr {max($high, $part_high)}] \
          [expr {$count + $part_count}] [expr {$sum + $part_sum}]]
      }
    }
  }
  dict set span $name $result
  return $result
}

proc skip_buffer {inst} {
  global block
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set skipped 0
foreach port_name $clock_trunk_ports {
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    estimate_parasitics -global_routing
    clock_tree $port_name
    set span {}
    lassign [arrival_span $port_name] low high count sum
    set mean [expr {$sum / $count}]
    puts [format "%s pass %d: %d registers, arrival %.3f to %.3f, mean %.3f ns" $port_name $pass $count $low $high $mean]

    # padding buffers whose branch is late, latest first
    set candidates {}
    dict for {name parent} $tree_parent {
      set inst [$block findInst $name]
      if {[$inst findITerm X] eq "NULL" || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] > 0} {
        continue
      }
      if {[pin_property $inst A slew_max_rise] > $clock_balance_slew} {
        continue
      }
      set branch [arrival_span $name]
      if {$branch eq {}} {
        continue
      }
      lassign $branch branch_low branch_high
      set delay [expr {[pin_property $inst X arrival_max_rise] - [pin_property $inst A arrival_max_rise]}]
      if {$branch_high - $mean > $clock_balance_target && $branch_low - $delay >= $mean - $clock_balance_target
          && $delay <= $branch_high - $mean + 0.05} {
        lappend candidates [list $name $branch_high $delay]
      }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]

    set blocked {}
    set taken 0
    foreach candidate $candidates {
      lassign $candidate name branch_high delay
      if {[dict exists $blocked $name]} {
        continue
      }
      set above $name
      set clear 1
      while {[dict exists $tree_parent $above]} {
        set above [dict get $tree_parent $above]
        if {[dict exists $blocked $above]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set below [list $name]
      while {[llength $below] > 0} {
        set below [lassign $below current]
        dict set blocked $current 1
        if {[dict exists $tree_children $current]} {
          lappend below {*}[dict get $tree_children $current]
        }
      }
      set above $name
      while {[dict exists $tree_parent $above]} {
        set above [dict get $tree_parent $above]
        dict set blocked $above 1
      }
      if {$taken == 0} {
        global_route -start_incremental
      }
      puts [format "  %s out of a branch ending at %.3f ns, %.3f ns earlier" $name $branch_high $delay]
      skip_buffer [$block findInst $name]
      incr taken
    }
    if {$taken > 0} {
      global_route -end_incremental
    }
    incr skipped $taken
    if {$taken == 0} {
      break
    }
  }
}
puts "padding buffers taken out: $skipped"
