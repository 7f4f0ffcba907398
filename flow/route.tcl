source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/route
file mkdir $stage_dir
set_thread_count $route_threads

read_db $build_dir/grt/grt.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
read_constraints -global_routing

# pin clearance
# Other nets keep clear of the ring between the minimum and the wide-metal
# spacing around each signal pin. The abstract cuts the pins out of its
# obstructions at the wide spacing, because the top's router keeps that much
# from them, so no wire of the block may lie in the cut-out. The ring starts at
# the minimum spacing, which leaves the pin's own wire its track.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {min([$die dx], [$die dy])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      set near [$layer getSpacing]
      set far [expr {[$layer hasV55SpacingRules] ? [$layer findV55Spacing $die_width $length] : $near}]
      if {$far <= $near} {
        continue
      }
      if {$x2 - $x1 > $y2 - $y1} {
        set strips [list [list [expr {$x1 - $far}] [expr {$y2 + $near}] [expr {$x2 + $far}] [expr {$y2 + $far}]] \
          [list [expr {$x1 - $far}] [expr {$y1 - $far}] [expr {$x2 + $far}] [expr {$y1 - $near}]]]
      } else {
        set strips [list [list [expr {$x2 + $near}] [expr {$y1 - $far}] [expr {$x2 + $far}] [expr {$y2 + $far}]] \
          [list [expr {$x1 - $far}] [expr {$y1 - $far}] [expr {$x1 - $near}] [expr {$y2 + $far}]]]
      }
      foreach strip $strips {
        lassign $strip sx1 sy1 sx2 sy2
        odb::dbObstruction_create $block $layer [expr {max($sx1, [$die xMin])}] [expr {max($sy1, [$die yMin])}] \
          [expr {min($sx2, [$die xMax])}] [expr {min($sy2, [$die yMax])}]
      }
    }
  }
}

source [file join [file dirname [info script]] detail_steps.tcl]
route_in_detail $stage_dir

# antennas by the sign-off's rules
# The router's own check passed the chip select of an SRAM that the open
# checker, which the sign-off runs, failed at a met3 side-area ratio of 2,056
# against 400. The routed nets are checked again by the open checker, and each
# gate input that fails gets a diode beside it before the rows are filled.
set antenna_check_script [file join [file dirname [info script]] antenna_check.tcl]
proc antenna_misses {stage_dir} {
  write_def $stage_dir/antenna_check.def
  set report $stage_dir/antenna_check.rpt
  file delete $report
  exec env ANTENNA_DEF=$stage_dir/antenna_check.def ANTENNA_REPORT=$report \
    $::env(OPENROAD) -no_splash -exit $::antenna_check_script \
    >& $stage_dir/antenna_check.log
  if {![file exists $report]} {
    error "the open antenna check wrote no report, see $stage_dir/antenna_check.log"
  }
  set misses {}
  set pin {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set pin [string map {\\ {}} $pin]
    } elseif {[string match *VIOLATED* $line] && $pin ne {} && $pin ni $misses} {
      lappend misses $pin
    }
  }
  close $file
  file delete $stage_dir/antenna_check.def
  return $misses
}

set misses [antenna_misses $stage_dir]
puts "antenna misses by the open checker: [llength $misses] $misses"
if {[llength $misses] > 0} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  set nets {}
  set count 0
  foreach miss $misses {
    regexp {^(.*)/([^/]+)$} $miss -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # beside the pin, and for a macro just outside its halo
    set cell_box [$inst getBBox]
    set clearance [expr {int(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
    set sides [list [expr {$x - [$cell_box xMin]}] [expr {[$cell_box xMax] - $x}] \
      [expr {$y - [$cell_box yMin]}] [expr {[$cell_box yMax] - $y}]]
    if {[[$inst getMaster] isBlock]} {
      switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set x [expr {[$cell_box xMin] - $clearance}] }
        1 { set x [expr {[$cell_box xMax] + $clearance}] }
        2 { set y [expr {[$cell_box yMin] - $clearance}] }
        3 { set y [expr {[$cell_box yMax] + $clearance}] }
      }
    }

    set diode [odb::dbInst_create $block $diode_master antenna_diode_$count]
    incr count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    foreach diode_pin [$diode getITerms] {
      if {[[$diode_pin getMTerm] getSigType] eq "SIGNAL"} {
        $diode_pin connect $net
      }
    }
    dict set nets [$net getName] $net
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement

  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_in_detail $stage_dir

  set misses [antenna_misses $stage_dir]
  if {[llength $misses] > 0} {
    error "the open antenna check still fails [llength $misses] inputs after the diodes: $misses"
  }
}

fill_and_check $stage_dir

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
