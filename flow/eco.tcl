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
# and each takes the free spare of its function with the least wire to its
# known neighbours, within the reach of their mean place; a register's spare
# must have its clock from the same gate or port. Drive strengths of one
# function share their pins, so any of them serves. The patch fails as a
# whole, with what it lacks, if any cell finds none within the reach.
set reach [expr {$spare_eco_reach * $dbu}]
set assigned {}
set missing {}
proc family_of {master} {
  regsub {_\d+$} $master {} family
  return $family
}
proc family_masters {pool master} {
  set family [family_of $master]
  lmap candidate [dict keys $pool] {expr {[family_of $candidate] eq $family ? $candidate : [continue]}}
}
proc take_spare {pool_name master places clock} {
  upvar #0 $pool_name pool
  set masters [family_masters $pool $master]
  lassign [mean_place $places] x y
  set best {}
  foreach candidate $masters {
    if {![dict exists $pool $candidate]} {
      continue
    }
    set index 0
    foreach entry [dict get $pool $candidate] {
      lassign $entry inst sx sy source
      if {abs($sx - $x) + abs($sy - $y) <= $::reach && ($clock eq "" || $source eq $clock)} {
        set cost 0
        foreach place $places {
          set cost [expr {$cost + abs($sx - [lindex $place 0]) + abs($sy - [lindex $place 1])}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $index $inst]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost candidate index inst
  dict set pool $candidate [lreplace [dict get $pool $candidate] $index $index]
  return $inst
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
proc strength_of {master} {
  expr {[regexp {_(\d+)$} $master -> strength] ? $strength : 1}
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
    set label [family_of $master]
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

# nets of the new cells, for the refinement below
# Each signal that a new cell reads or drives is a net of pins: new cells,
# whose places follow their spares, and fixed places of base cells and ports.
# A base signal keeps the loads that it has in the base.
set net_pins {}
set cell_nets {}
proc add_pin {signal pin} {
  set key [list {*}$signal]
  dict lappend ::net_pins $key $pin
  if {[lindex $pin 0] eq "new"} {
    dict lappend ::cell_nets [lindex $pin 1] $key
  }
}
dict for {id cell} $new_cells {
  lassign $cell kind master pins
  dict for {pin signal} $pins {
    if {$pin in {CLK RESET_B SET_B} || [lindex $signal 0] in {const none}} {
      continue
    }
    add_pin $signal [list new $id]
  }
}
foreach edit $load_edits {
  lassign $edit inst_name pin signal
  if {[lindex $signal 0] ni {const none}} {
    add_pin $signal [list fixed {*}[centre_of [$block findInst $inst_name]]]
  }
}
foreach edit $port_edits {
  lassign $edit port_name signal
  if {[lindex $signal 0] ni {const none}} {
    add_pin $signal [list fixed {*}[neighbour_place [list port $port_name]]]
  }
}
foreach key [dict keys $net_pins] {
  switch [lindex $key 0] {
    gate - flop {
      add_pin $key [list new [lindex $key 1]]
    }
    cell {
      set inst [$block findInst [lindex $key 1]]
      set net [[$inst findITerm [lindex $key 2]] getNet]
      if {$net eq "NULL"} {
        add_pin $key [list fixed {*}[centre_of $inst]]
      } else {
        foreach pin [$net getITerms] {
          add_pin $key [list fixed {*}[centre_of [$pin getInst]]]
        }
      }
    }
    port {
      add_pin $key [list fixed {*}[neighbour_place $key]]
    }
  }
}
dict for {id keys} $cell_nets {
  dict set cell_nets $id [lsort -unique $keys]
}
set net_weights {}

# box of a net's pins other than one new cell
proc other_box {key id} {
  set box {}
  foreach pin [dict get $::net_pins $key] {
    if {[lindex $pin 0] eq "new"} {
      if {[lindex $pin 1] eq $id || ![dict exists $::assigned [lindex $pin 1]]} {
        continue
      }
      lassign [centre_of [dict get $::assigned [lindex $pin 1]]] x y
    } else {
      lassign $pin kind x y
    }
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  return $box
}

# Each new cell in turn moves to the free spare of its function, or a
# register to the free spare flop of its type and clock, that gives its nets
# the least weighted wire. Weights come from the slack of each net once the
# patch is timed.
proc refine {passes radius} {
  global assigned new_cells cell_nets net_weights free_gates free_flops
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0
    foreach id [lsort [dict keys $assigned]] {
      if {![dict exists $cell_nets $id]} {
        continue
      }
      set spare [dict get $assigned $id]
      set boxes {}
      foreach key [dict get $cell_nets $id] {
        set box [other_box $key $id]
        if {$box ne ""} {
          set output [expr {[lindex $key 0] in {gate flop} && [lindex $key 1] eq $id}]
          lappend boxes [list [expr {[dict exists $net_weights $key] ? [dict get $net_weights $key] : 1.0}] $output {*}$box]
        }
      }
      if {[llength $boxes] == 0} {
        continue
      }
      lassign [centre_of $spare] cx cy
      set best_cost [box_cost $boxes $cx $cy [strength_of [[$spare getMaster] getName]]]
      set best {}
      lassign [dict get $new_cells $id] kind master pins
      if {$kind eq "flop" && $::patch_connected} {
        continue
      }
      if {$kind eq "flop"} {
        set pool_name free_flops
        set masters [family_masters $free_flops [[$spare getMaster] getName]]
        set clock [dict get $pins CLK]
      } else {
        set pool_name free_gates
        set masters [family_masters $free_gates $master]
        set clock ""
      }
      upvar #0 $pool_name pool
      foreach candidate $masters {
        if {![dict exists $pool $candidate]} {
          continue
        }
        set strength [strength_of $candidate]
        set index 0
        foreach entry [dict get $pool $candidate] {
          lassign $entry inst sx sy source
          if {abs($sx - $cx) + abs($sy - $cy) <= $radius && ($clock eq "" || $source eq $clock)} {
            set cost [box_cost $boxes $sx $sy $strength]
            if {$cost < $best_cost - 0.5 * $::dbu} {
              set best_cost $cost
              set best [list $candidate $index $inst]
            }
          }
          incr index
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best candidate index inst
      set entry [lindex [dict get $pool $candidate] $index]
      dict set pool $candidate [lreplace [dict get $pool $candidate] $index $index]
      set old_master [[$spare getMaster] getName]
      dict lappend pool $old_master [list $spare $cx $cy {*}[lrange $entry 3 end]]
      dict set assigned $id $inst
      incr moved
    }
    puts "refinement pass [expr {$pass + 1}]: $moved cells moved"
    if {$moved == 0} {
      break
    }
  }
}
# The wire that a cell drives counts again over its drive strength, as a
# stand-in for the delay of charging it, so that long nets draw the
# stronger spares.
proc box_cost {boxes x y strength} {
  set cost 0.0
  foreach box $boxes {
    lassign $box weight output x1 y1 x2 y2
    set wire [expr {$weight * (max($x2, $x) - min($x1, $x) + max($y2, $y) - min($y1, $y))}]
    set cost [expr {$cost + $wire + ($output ? $::spare_drive_weight * $wire / $strength : 0.0)}]
  }
  return $cost
}
proc assigned_wire {} {
  set total 0.0
  dict for {key pins} $::net_pins {
    set box [other_box $key ""]
    if {$box ne ""} {
      lassign $box x1 y1 x2 y2
      set total [expr {$total + $x2 - $x1 + $y2 - $y1}]
    }
  }
  expr {$total / $::dbu}
}
set patch_connected 0
puts [format "patch wire after the first pick: %.0f um" [assigned_wire]]
refine $spare_refine_passes [expr {$spare_refine_radius * $dbu}]
puts [format "patch wire after refinement: %.0f um" [assigned_wire]]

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
set port_buffered {}
proc signal_net {signal place} {
  switch [lindex $signal 0] {
    cell {
      return [output_net [$::block findInst [lindex $signal 1]] [lindex $signal 2]]
    }
    port {
      # An input that the base leaves unread has a kept buffer beside its pin.
      # Its output is remembered, since taking it clears the buffer's keep flag.
      set port_name [lindex $signal 1]
      if {[dict exists $::port_buffered $port_name]} {
        return [dict get $::port_buffered $port_name]
      }
      set net [[$::block findBTerm $port_name] getNet]
      set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[$buffer isDoNotTouch] && [$buffer findITerm X] ne "NULL"} {
          set buffered [output_net $buffer X]
          dict set ::port_buffered $port_name $buffered
          return $buffered
        }
      }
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
# A cell given up keeps its place, its output open and its inputs on a tie.
proc tie_inputs {cell low} {
  foreach pin [$cell getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
      continue
    }
    touch [$pin getNet]
    $pin disconnect
    if {![$pin isOutputSignal]} {
      $pin connect $low
    }
  }
  touch $low
}
proc release_spare {spare {free 1}} {
  set master [[$spare getMaster] getName]
  regsub {^sky130_fd_sc_hd__} $master {} short
  regsub "_${short}_\\d+\$" [$spare getName] {} cluster
  set low [$::block findNet ${cluster}_tie_low]
  if {$low eq "NULL"} {
    error "no tie net for the released spare [$spare getName]"
  }
  tie_inputs $spare $low
  if {$free} {
    dict lappend ::free_gates $master [list $spare {*}[centre_of $spare]]
  }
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
  set name eco_[$repeater getName]_X
  for {set copy 1} {[$::block findNet $name] ne "NULL"} {incr copy} {
    set name eco_[$repeater getName]_X_$copy
  }
  set output [odb::dbNet_create $::block $name]
  connect_pin $repeater A $net
  touch $output
  [$repeater findITerm X] connect $output
  foreach pin $loads {
    connect_pin [$pin getInst] [[$pin getMTerm] getName] $output
  }
}

# a used spare gate taken over by another free spare, pins and all
proc relocate {cell better} {
  foreach pin [$cell getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
      connect_pin $better [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  if {[string match spare_* [$cell getName]]} {
    release_spare $cell 0
    return
  }
  tie_inputs $cell [nearest_tie [centre_of $cell] 0]
}

# stronger free spares of a gate's function near a place
proc stronger_free {master place limit} {
  if {![regexp {_(\d+)$} $master -> strength]} {
    return {}
  }
  set masters {}
  foreach candidate [family_masters $::free_gates $master] {
    if {[regexp {_(\d+)$} $candidate -> other] && $other > $strength} {
      lappend masters $candidate
    }
  }
  nearest_free $masters $place $limit
}

# the free spare buffer with the least detour from a driver to its far loads
proc detour_buffer {place far} {
  lassign $place dx dy
  lassign [mean_place [lmap pin $far {centre_of [$pin getInst]}]] lx ly
  set direct [expr {abs($lx - $dx) + abs($ly - $dy)}]
  set best {}
  foreach master $::spare_buffers {
    if {![dict exists $::free_gates $master]} {
      continue
    }
    set index 0
    foreach entry [dict get $::free_gates $master] {
      lassign $entry inst bx by
      set near [expr {abs($bx - $dx) + abs($by - $dy)}]
      set detour [expr {$near + abs($lx - $bx) + abs($ly - $by) - $direct}]
      if {$near <= $::swap_reach && $detour <= $::buffer_detour && ($best eq "" || $detour + $near < [lindex $best 0])} {
        set best [list [expr {$detour + $near}] $master $index $inst]
      }
      incr index
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost master index inst
  dict set ::free_gates $master [lreplace [dict get $::free_gates $master] $index $index]
  return $inst
}

# one fix on the net that a driver drives: a stronger spare, else a buffer
# A spare buffer that is still too weak takes a stronger one in its place
# rather than another buffer behind it, since chains of buffers cost more
# than they give.
set stronger {}
set buffered {}
set buffer_of {}
proc strengthen {driver} {
  global assigned swap_reach weak_span spare_buffers stronger buffered
  set inst [$driver getInst]
  set net [$driver getNet]
  set master [[$inst getMaster] getName]
  set spare [is_used_spare $inst]
  set long [expr {[net_span $net] > $::spare_long_span * $::dbu}]
  set is_buffer [string match *__buf_* $master]
  if {$spare && (!$long || $is_buffer)} {
    set better [stronger_free $master [centre_of $inst] $::upsize_reach]
    if {$better ne ""} {
      relocate $inst $better
      dict lappend ::free_gates $master [list $inst {*}[centre_of $inst]]
      dict for {id taken} $assigned {
        if {$taken eq $inst} {
          dict set assigned $id $better
        }
      }
      dict for {name buffer} $::buffer_of {
        if {$buffer eq $inst} {
          dict set ::buffer_of $name $better
        }
      }
      lappend stronger "[$inst getName] to [$better getName]"
      return 1
    }
    if {$is_buffer} {
      return 0
    }
  }
  # A base gate that the patch loads more heavily hands its function to a
  # stronger free spare of its kind beside it, since it cannot be resized in
  # metal. It stays in place with its inputs tied.
  if {!$spare && [$inst findITerm CLK] eq "NULL" && ![string match spare_* [$inst getName]]} {
    set better [stronger_free $master [centre_of $inst] $::upsize_reach]
    if {$better ne ""} {
      relocate $inst $better
      lappend stronger "[$inst getName] to [$better getName]"
      return 1
    }
  }
  if {!$spare && [dict exists $::buffer_of [$net getName]]} {
    set buffer [dict get $::buffer_of [$net getName]]
    if {[[$buffer findITerm A] getNet] eq $net} {
      return [strengthen [$buffer findITerm X]]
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
  set buffer [detour_buffer $place $far]
  if {$buffer eq ""} {
    return 0
  }
  insert_repeater $buffer $net $far
  dict set ::buffer_of [$net getName] $buffer
  dict set assigned buffer_[$buffer getName] $buffer
  lappend buffered "[$net getName] by [$buffer getName] to [llength $far] loads"
  return 1
}

# timing-driven refinement
# The connected patch is timed on wires estimated from placement, and the
# nets of failing paths weigh more in the next refinement, so that the cells
# of a slow path draw together. The gates follow their moves in the design.
proc net_of_key {key} {
  switch [lindex $key 0] {
    gate - flop {
      set spare [dict get $::assigned [lindex $key 1]]
      set pin [$spare findITerm [expr {[lindex $key 0] eq "flop" ? "Q" : [lindex $key 2]}]]
    }
    cell {
      set pin [[$::block findInst [lindex $key 1]] findITerm [lindex $key 2]]
    }
    port {
      return [[$::block findBTerm [lindex $key 1]] getNet]
    }
    default {
      return NULL
    }
  }
  $pin getNet
}
proc net_slack {net} {
  set worst {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match spare_* [$inst getName]] || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set patch_connected 1
for {set round 1} {$round <= $spare_timing_rounds} {incr round} {
  read_constraints -placement
  set worst [worst_slack -max]
  puts [format "timing-driven round %d: worst setup slack %.3f ns on placement estimates" $round $worst]
  if {$worst >= $eco_slack_margin} {
    break
  }
  set net_weights {}
  foreach key [dict keys $net_pins] {
    set net [net_of_key $key]
    if {$net eq "NULL"} {
      continue
    }
    set slack [net_slack $net]
    if {$slack eq ""} {
      continue
    }
    set critical [expr {min(1.0, max(0.0, ($eco_slack_margin - $slack) / $spare_timing_scale))}]
    dict set net_weights $key [expr {1.0 + $spare_timing_weight * $critical * $critical}]
  }
  set before $assigned
  refine $spare_refine_passes [expr {$spare_refine_radius * $dbu}]

  # every old spare is let go before any new one is wired, since a spare
  # given up by one cell may be taken by another
  set rewired {}
  dict for {id spare} $assigned {
    set old [dict get $before $id]
    if {$old eq $spare} {
      continue
    }
    set pins {}
    foreach pin [$old getITerms] {
      if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        lappend pins [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    lappend rewired [list $spare $pins]
    release_spare $old 0
  }
  foreach entry $rewired {
    lassign $entry spare pins
    foreach {pin_name net} $pins {
      connect_pin $spare $pin_name $net
    }
  }
  puts "timing-driven round $round: [llength $rewired] cells moved"
}

set weak_span [expr {$spare_weak_span * $dbu}]
set base_growth [expr {$spare_base_growth * $dbu}]
set swap_reach [expr {$spare_swap_reach * $dbu}]
set upsize_reach [expr {$spare_upsize_reach * $dbu}]
set buffer_detour [expr {$spare_buffer_detour * $dbu}]
set by_growth {}
foreach net [dict values $touched] {
  set driver [net_driver $net]
  if {$driver eq "" || [tie_net $net]} {
    continue
  }
  set span [net_span $net]
  set grown [expr {$span - [dict get $base_spans [$net getName]]}]
  set strength 1
  regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength
  if {([is_used_spare [$driver getInst]] && $span > $weak_span * $strength) || $grown > $base_growth} {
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
# Pins within the hold margin count as failing, since the extracted wires of
# the final timing have read up to 0.12 ns less hold slack than these
# estimates. A pin without the setup slack to carry a delay cell is left.
proc hold_pins {report} {
  set pins {}
  foreach scene {func_ff shift_ff func_ss shift_ss} {
    report_checks -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::eco_hold_margin -format end > $report
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\S+/\w+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name]} {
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
  set setup [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
  if {[string is double -strict $setup] && $setup < $::eco_delay_setup} {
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

# drivers of the patch's nets whose slew at any pin exceeds the limit
proc slew_drivers {limit} {
  set nets {}
  foreach name [dict keys $::patch_pins] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach spare [dict values $::assigned] {
    foreach pin [$spare getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        dict set nets [[$pin getNet] getName] [$pin getNet]
      }
    }
  }
  set drivers {}
  foreach net [dict values $nets] {
    set driver [net_driver $net]
    if {$driver eq "" || [tie_net $net]} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[catch {get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max} slew]} {
        continue
      }
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend drivers $driver
        break
      }
    }
  }
  return $drivers
}

read_constraints -global_routing
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set drivers [slow_drivers $stage_dir/slow_paths.rpt]
  foreach driver [slew_drivers $eco_slew_limit] {
    if {[lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  set holds [hold_pins $stage_dir/hold_ends.rpt]
  puts "round $round: [llength $drivers] slow drivers on failing paths or over the slew limit, [llength $holds] hold misses"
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
