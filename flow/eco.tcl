source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set edits_file [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : "$eco_dir/map/edits.txt"}]
set stage_dir $eco_dir/route
file mkdir $stage_dir
set_thread_count $route_threads

# The revision is made in the metal and via layers alone, from the spare
# cells of the routed base: no cell is added, removed, moved or resized, and
# the fill stays as it is.
read_db $build_dir/final/final.odb
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# free spares
# A spare gate is free while its output is open and its inputs are tied, and
# a spare flop while its data input is tied. A flop's clock source is the
# gate or port above its leaf.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $::spare_tie_master} {
      return 1
    }
  }
  return 0
}

proc clock_source {net} {
  while {1} {
    foreach port [$net getBTerms] {
      return [list port [$port getName]]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return [list gate [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free_gates {}
set free_flops {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $spare_tie_master} {
    lappend ties [list {*}[centre_of $inst] [[$inst findITerm LO] getNet] [[$inst findITerm HI] getNet]]
    continue
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    if {[tie_net [[$inst findITerm D] getNet]]} {
      dict lappend free_flops $master [list $inst {*}[centre_of $inst] [clock_source [[$inst findITerm CLK] getNet]]]
    }
    continue
  }
  set free 1
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal] ? [$pin getNet] ne "NULL" : ![tie_net [$pin getNet]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_gates $master [list $inst {*}[centre_of $inst]]
  }
}

# edits
set gate_edits {}
set flop_edits {}
set load_edits {}
set port_edits {}
set stream [open $edits_file]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    gate {lappend gate_edits [lrange $line 1 end]}
    flop {lappend flop_edits [lrange $line 1 end]}
    load {lappend load_edits [lrange $line 1 end]}
    port {lappend port_edits [lrange $line 1 end]}
    default {error "unknown edit: $line"}
  }
}
close $stream

# neighbours of each new cell: the signals that it reads, and the cells and
# ports that read it
set new_cells {}
foreach edit $gate_edits {
  lassign $edit id master pins
  dict set new_cells $id [list gate $master $pins]
}
foreach edit $flop_edits {
  lassign $edit id master pins
  dict set new_cells $id [list flop $master $pins]
}
set neighbours {}
dict for {id cell} $new_cells {
  dict set neighbours $id {}
}
dict for {id cell} $new_cells {
  dict for {pin signal} [lindex $cell 2] {
    if {$pin in {CLK RESET_B SET_B} || [lindex $signal 0] eq "const"} {
      continue
    }
    dict lappend neighbours $id $signal
    if {[lindex $signal 0] in {gate flop}} {
      dict lappend neighbours [lindex $signal 1] [list new $id]
    }
  }
}
foreach edit $load_edits {
  lassign $edit inst pin signal
  if {[lindex $signal 0] in {gate flop}} {
    dict lappend neighbours [lindex $signal 1] [list cell $inst]
  }
}
foreach edit $port_edits {
  lassign $edit port signal
  if {[lindex $signal 0] in {gate flop}} {
    dict lappend neighbours [lindex $signal 1] [list port $port]
  }
}

# the place of a neighbour, once known
proc neighbour_place {neighbour} {
  switch [lindex $neighbour 0] {
    cell {
      return [centre_of [$::block findInst [lindex $neighbour 1]]]
    }
    port {
      set box [[lindex [[$::block findBTerm [lindex $neighbour 1]] getBPins] 0] getBBox]
      return [list [$box xCenter] [$box yCenter]]
    }
    gate - flop - new {
      set id [lindex $neighbour 1]
      if {[dict exists $::assigned $id]} {
        return [centre_of [dict get $::assigned $id]]
      }
    }
  }
  return {}
}
proc mean_place {places} {
  set count [llength $places]
  list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / $count}]
}

# spares for the new cells
# Cells are taken in the order of how much of their surroundings is known,
# and each takes the free spare of its type with the least wire to its known
# neighbours, within the reach of their mean place; a register's spare must
# have its clock from the same gate or port. The patch fails as a whole, with what it lacks, if any
# cell finds none within the reach.
set reach [expr {$spare_eco_reach * $dbu}]
set assigned {}
set missing {}
proc take_spare {pool_name master places clock} {
  upvar #0 $pool_name pool
  if {![dict exists $pool $master]} {
    return {}
  }
  lassign [mean_place $places] x y
  set best {}
  set index 0
  foreach entry [dict get $pool $master] {
    lassign $entry inst sx sy source
    if {abs($sx - $x) + abs($sy - $y) <= $::reach && ($clock eq "" || $source eq $clock)} {
      set cost 0
      foreach place $places {
        set cost [expr {$cost + abs($sx - [lindex $place 0]) + abs($sy - [lindex $place 1])}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $inst]
      }
    }
    incr index
  }
  if {$best eq ""} {
    return {}
  }
  dict set pool $master [lreplace [dict get $pool $master] [lindex $best 1] [lindex $best 1]]
  return [lindex $best 2]
}
proc flop_spare_type {master} {
  if {[regexp {__sdfstp} $master]} {
    return sky130_fd_sc_hd__sdfstp_1
  }
  if {[regexp {__sdfrtp} $master]} {
    return sky130_fd_sc_hd__sdfrtp_1
  }
  error "no spare type for the register type $master"
}

set open_cells [dict keys $new_cells]
while {[llength $open_cells] > 0} {
  set best {}
  foreach id $open_cells {
    set places {}
    set all [llength [dict get $neighbours $id]]
    foreach neighbour [dict get $neighbours $id] {
      set place [neighbour_place $neighbour]
      if {$place ne ""} {
        lappend places $place
      }
    }
    set known [expr {$all > 0 ? double([llength $places]) / $all : 0.0}]
    if {$best eq "" || $known > [lindex $best 0]} {
      set best [list $known $id $places]
    }
  }
  lassign $best known id places
  set open_cells [lsearch -all -inline -not -exact $open_cells $id]
  if {[llength $places] == 0} {
    error "new cell $id has no neighbour in the base or among the placed spares"
  }
  set place [mean_place $places]
  lassign [dict get $new_cells $id] kind master pins
  if {$kind eq "flop"} {
    set type [flop_spare_type $master]
    set clock [dict get $pins CLK]
    set spare [take_spare free_flops $type $places $clock]
    set label "$type on $clock"
  } else {
    set spare [take_spare free_gates $master $places ""]
    set label $master
  }
  if {$spare eq ""} {
    dict lappend missing $label $id
    puts [format "no spare %s for %s near %.0f %.0f" $label $id {*}[lmap value $place {expr {$value / double($dbu)}}]]
    continue
  }
  dict set assigned $id $spare
}
if {[dict size $missing] > 0} {
  set lines {}
  dict for {type ids} $missing {
    lappend lines "  $type: [llength $ids] more needed"
  }
  error "the spares within $spare_eco_reach um of the patch cannot cover it:\n[join $lines \n]"
}

# nets of the patch
set touched {}
set base_spans {}
set patch_pins {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    if {![dict exists $::base_spans [$net getName]]} {
      dict set ::base_spans [$net getName] [net_span $net]
    }
  }
}
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [centre_of [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc output_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_[$inst getName]_$pin_name]
    $pin connect $net
  }
  touch $net
  return $net
}
proc nearest_tie {place level} {
  lassign $place x y
  set best {}
  foreach tie $::ties {
    lassign $tie tx ty low high
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$level ? $high : $low}]]
    }
  }
  return [lindex $best 1]
}
proc signal_net {signal place} {
  switch [lindex $signal 0] {
    cell {
      return [output_net [$::block findInst [lindex $signal 1]] [lindex $signal 2]]
    }
    port {
      set net [[$::block findBTerm [lindex $signal 1]] getNet]
      touch $net
      return $net
    }
    const {
      set net [nearest_tie $place [lindex $signal 1]]
      touch $net
      return $net
    }
    gate - flop {
      set spare [dict get $::assigned [lindex $signal 1]]
      set pin [expr {[lindex $signal 0] eq "flop" ? "Q" : [lindex $signal 2]}]
      return [output_net $spare $pin]
    }
  }
  error "unknown signal $signal"
}
# A spare, and the tie net that it leaves, are free to change once taken.
proc connect_pin {inst pin_name net} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  $inst setDoNotTouch 0
  foreach changed [list [$pin getNet] $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch 0
    }
  }
  touch [$pin getNet]
  touch $net
  $pin disconnect
  $pin connect $net
  dict lappend ::patch_pins [$net getName] $pin
}

global_route -start_incremental

set used {}
foreach edit $gate_edits {
  lassign $edit id master pins
  set spare [dict get $assigned $id]
  dict for {pin signal} $pins {
    connect_pin $spare $pin [signal_net $signal [centre_of $spare]]
  }
  dict incr used [[$spare getMaster] getName]
}
foreach edit $flop_edits {
  lassign $edit name master pins
  set spare [dict get $assigned $name]
  dict for {pin signal} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    connect_pin $spare $pin [signal_net $signal [centre_of $spare]]
  }
  dict incr used [[$spare getMaster] getName]
}
foreach edit $load_edits {
  lassign $edit inst_name pin signal
  set inst [$block findInst $inst_name]
  connect_pin $inst $pin [signal_net $signal [centre_of $inst]]
}
foreach edit $port_edits {
  lassign $edit port_name signal
  set port [$block findBTerm $port_name]
  touch [$port getNet]
  set net [signal_net $signal [neighbour_place [list port $port_name]]]
  $port disconnect
  $port connect $net
}

# drive of long nets
# A spare of the smallest drive that drives a long net moves onto a stronger
# spare of its kind nearby, and gives its own back to its cluster's tie.
# Where there is none, and where the patch hung far loads on a base net, a
# spare buffer beside the driver takes the far loads.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return {}
}
proc release_spare {spare} {
  set master [[$spare getMaster] getName]
  regsub {^sky130_fd_sc_hd__} $master {} short
  regsub "_${short}_\\d+\$" [$spare getName] {} cluster
  set low [$::block findNet ${cluster}_tie_low]
  if {$low eq "NULL"} {
    error "no tie net for the released spare [$spare getName]"
  }
  foreach pin [$spare getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    touch [$pin getNet]
    $pin disconnect
    if {![$pin isOutputSignal]} {
      $pin connect $low
    }
  }
  touch $low
  dict lappend ::free_gates $master [list $spare {*}[centre_of $spare]]
}
proc nearest_free {masters place limit} {
  lassign $place x y
  set best {}
  foreach master $masters {
    if {![dict exists $::free_gates $master]} {
      continue
    }
    set index 0
    foreach entry [dict get $::free_gates $master] {
      lassign $entry inst sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $master $index $inst]
      }
      incr index
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best distance master index inst
  dict set ::free_gates $master [lreplace [dict get $::free_gates $master] $index $index]
  return $inst
}
proc is_used_spare {inst} {
  expr {[lsearch -exact [dict values $::assigned] $inst] >= 0}
}

# a spare repeater put in ahead of the given loads of a net
proc insert_repeater {repeater net loads} {
  set output [odb::dbNet_create $::block eco_[$repeater getName]_X]
  connect_pin $repeater A $net
  touch $output
  [$repeater findITerm X] connect $output
  foreach pin $loads {
    connect_pin [$pin getInst] [[$pin getMTerm] getName] $output
  }
}

# one fix on the net that a driver drives: a stronger spare, else a buffer
set stronger {}
set buffered {}
proc strengthen {driver} {
  global assigned swap_reach weak_span spare_buffers stronger buffered
  set inst [$driver getInst]
  set net [$driver getNet]
  set master [[$inst getMaster] getName]
  set spare [is_used_spare $inst]
  set long [expr {[net_span $net] > $::spare_long_span * $::dbu}]
  if {$spare && !$long && [regexp {^(.*)_([12])$} $master -> family strength]} {
    set better [nearest_free [lmap next {4 2} {expr {$next > $strength ? "${family}_$next" : [continue]}}] \
      [centre_of $inst] $swap_reach]
    if {$better ne ""} {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
          connect_pin $better [[$pin getMTerm] getName] [$pin getNet]
        }
      }
      release_spare $inst
      dict for {id taken} $assigned {
        if {$taken eq $inst} {
          dict set assigned $id $better
        }
      }
      lappend stronger "[$inst getName] to [$better getName]"
      return 1
    }
  }
  set place [centre_of $inst]
  set candidates {}
  if {$spare} {
    set candidates [$net getITerms]
  } elseif {[dict exists $::patch_pins [$net getName]]} {
    set candidates [dict get $::patch_pins [$net getName]]
  }
  set far {}
  foreach pin $candidates {
    if {$pin eq $driver || [$pin getNet] ne $net} {
      continue
    }
    lassign [centre_of [$pin getInst]] x y
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) > $weak_span / 2} {
      lappend far $pin
    }
  }
  if {[llength $far] == 0} {
    set far [lmap pin $candidates {expr {$pin ne $driver && [$pin getNet] eq $net ? $pin : [continue]}}]
  }
  if {[llength $far] == 0} {
    return 0
  }
  set buffer [nearest_free $spare_buffers $place $swap_reach]
  if {$buffer eq ""} {
    return 0
  }
  insert_repeater $buffer $net $far
  dict set assigned buffer_[$buffer getName] $buffer
  lappend buffered "[$net getName] by [$buffer getName] to [llength $far] loads"
  return 1
}

set weak_span [expr {$spare_weak_span * $dbu}]
set base_growth [expr {$spare_base_growth * $dbu}]
set swap_reach [expr {$spare_swap_reach * $dbu}]
set by_growth {}
foreach net [dict values $touched] {
  set driver [net_driver $net]
  if {$driver eq "" || [tie_net $net]} {
    continue
  }
  set span [net_span $net]
  set grown [expr {$span - [dict get $base_spans [$net getName]]}]
  if {([is_used_spare [$driver getInst]] && $span > $weak_span) || $grown > $base_growth} {
    lappend by_growth [list $grown $driver]
  }
}
foreach entry [lsort -real -decreasing -index 0 $by_growth] {
  strengthen [lindex $entry 1]
}
puts "stronger spares before routing: [llength $stronger], spare buffers: [llength $buffered]"

# the wires of every touched net are drawn again
# They are held below met4. The router still moves wires of neighbouring
# nets, clock nets among them, on every routing layer to make way, so the
# change rewires li1 to met4.
source [file join [file dirname [info script]] detail_steps.tcl]
proc reroute {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [dict size $::touched]"
  set_net_routing -layers $::eco_route_layers [dict values $::touched]
  global_route -end_incremental
  route_in_detail $::stage_dir
  set ::touched {}
}
reroute

# slow stages of the failing setup paths, in rounds
# Each round times the routed revision, takes the drivers on failing paths
# whose output slew is over the limit, gives each a stronger spare or a spare
# buffer, and routes again.
proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return {}
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  set pin [$inst findITerm $pin_name]
  expr {$pin eq "NULL" ? {} : $pin}
}
proc slow_drivers {report} {
  global eco_repair_slew
  set drivers {}
  foreach scene {func_ss shift_ss} {
    report_checks -path_delay max -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max 0 \
      -fields {slew capacitance fanout} -digits 3 > $report
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> slew name]
          && $slew > $eco_repair_slew} {
        set pin [find_pin $name]
        if {$pin ne "" && [$pin isOutputSignal]} {
          dict set drivers $name [list $slew $pin]
        }
      }
    }
    close $stream
  }
  lmap entry [lsort -real -decreasing -index 0 [dict values $drivers]] {lindex $entry 1}
}
# hold: a spare delay cell ahead of a patch register or pin that fails
proc hold_pins {report} {
  set pins {}
  foreach scene {func_ff shift_ff func_ss shift_ss} {
    report_checks -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
      -format end > $report
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\S+/\w+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [find_pin $name]
        if {$pin ne ""} {
          dict set pins $name $pin
        }
      }
    }
    close $stream
  }
  dict values $pins
}
proc delay_pin {pin} {
  global swap_reach spare_delay buffered
  set net [$pin getNet]
  set inst [$pin getInst]
  if {![is_used_spare $inst] && !([dict exists $::patch_pins [$net getName]]
      && [lsearch -exact [dict get $::patch_pins [$net getName]] $pin] >= 0)} {
    return 0
  }
  set delay [nearest_free [list $spare_delay] [centre_of $inst] $swap_reach]
  if {$delay eq ""} {
    return 0
  }
  insert_repeater $delay $net [list $pin]
  dict set ::assigned delay_[$delay getName] $delay
  lappend buffered "[$net getName] delayed by [$delay getName] at [$inst getName]"
  return 1
}

read_constraints -global_routing
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set drivers [slow_drivers $stage_dir/slow_paths.rpt]
  set holds [hold_pins $stage_dir/hold_ends.rpt]
  puts "round $round: [llength $drivers] slow drivers on failing paths, [llength $holds] hold misses"
  if {[llength $drivers] + [llength $holds] == 0} {
    break
  }
  global_route -start_incremental
  set fixes 0
  foreach driver $drivers {
    incr fixes [strengthen $driver]
  }
  foreach pin $holds {
    incr fixes [delay_pin $pin]
  }
  puts "round $round: $fixes fixed"
  reroute
  read_constraints -global_routing
  if {$fixes == 0} {
    break
  }
}
puts "stronger spares: [llength $stronger]"
foreach line $stronger {
  puts "  $line"
}
puts "spare buffers: [llength $buffered]"
foreach line $buffered {
  puts "  $line"
}

# the spares taken, by type and place
set record [open $stage_dir/spares_used.txt w]
set used {}
dict for {id spare} $assigned {
  dict incr used [[$spare getMaster] getName]
  lassign [centre_of $spare] x y
  puts $record [format "%-40s %-28s %8.1f %8.1f" [$spare getName] [[$spare getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $record
puts "spares used: $used"

# the revision's registers on spare flops, whose names the equivalence check
# needs to pair them with the RTL
set record [open $stage_dir/registers.txt w]
foreach edit $flop_edits {
  set name [lindex $edit 0]
  puts $record [list [[dict get $assigned $name] getName] $name]
}
close $record

# nothing placed differs from the base
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed "$name added"
    continue
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend changed "cell count [llength [$block getInsts]] against [dict size $base_cells]"
}
set report [open $stage_dir/cells.txt w]
puts $report "cells added or moved [llength $changed]"
puts $report [join $changed \n]
close $report
if {[llength $changed] > 0} {
  error "the revision changed [llength $changed] cells: [lrange $changed 0 9]"
}

read_constraints -global_routing
report_stage_timing $stage_dir 1
check_antennas -report_file $stage_dir/antennas.rpt
detailed_route -check_only -output_drc $stage_dir/drc_final.rpt

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
