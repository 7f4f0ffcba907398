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

# clock sinks
# The clock pins of registers and macros below a net, through buffers,
# inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      set outputs {}
      if {$pin_name eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        set outputs GCLK
      } elseif {$pin_name eq "A" && [$inst findITerm CLK] eq "NULL"} {
        set outputs {X Y}
      } else {
        lappend sinks $pin
      }
      foreach output $outputs {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# trunk
# Each trunk runs from the clock pin along the pin's row to the centre of its
# sinks, then across to it. The tree is built from the tap, the trunk's last
# net, and its buffers are left as placed.
set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk_cells {}
set trunk_nets {}
foreach port_name $clock_trunk_ports {
  set port [$block findBTerm $port_name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$port getNet]

  set sinks [clock_sinks $net]
  set xs [lmap sink $sinks {[$sink getBBox] xCenter}]
  set ys [lmap sink $sinks {[$sink getBBox] yCenter}]
  set x1 [expr {round([tcl::mathop::+ {*}$xs] / double([llength $sinks]))}]
  set y1 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $sinks]))}]
  set run_x [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set count [expr {2 + int($length / ($clock_trunk_spacing * double($dbu)))}]

  set loads [$net getITerms]
  for {set n 0} {$n < $count} {incr n} {
    set name ${port_name}_trunk_$n
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    lappend trunk_nets $net
    [$buffer findITerm X] connect $output
    set along [expr {$length * $n / ($count - 1)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? $along - $run_x : $run_x - $along)}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $name
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  puts [format "%s: %d sinks, trunk of %d buffers to %.0f %.0f" $port_name [llength $sinks] $count \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_dont_touch $trunk_cells

# tree
# The builder would otherwise take each trunk net for a clock net of its own
# and grow a tree of inverters on it, four levels a segment. The SRAM clock
# pins are sinks like the register clock pins, and since their Liberty gives
# no clock tree path inside the macro, they are balanced to the same arrival.
set_cts_config -skip_nets $trunk_nets
clock_tree_synthesis -max_skew $cts_max_skew
detailed_placement

# The builder stops at a kept register, so the spare flops stay free until
# their leaves are built. They are kept from here on, since the repair would
# size the pool's flops down to the smallest drive on their open outputs.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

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
