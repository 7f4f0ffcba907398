source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/stitch
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/place/place.odb
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_sdc $func_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use $dont_use_cells

# clock source of a pin
# Returns the clock port and the nearest clock gate on the way to it, passing
# buffers and inverters. A register behind no gate has the port as its leaf.
proc clock_source {iterm} {
  set leaf {}
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [list $port [expr {$leaf eq "" ? $port : $leaf}]]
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
    set next [$driver findITerm CLK]
    if {$next ne "NULL"} {
      if {$leaf eq ""} {
        set leaf [$driver getName]
      }
    } else {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      error "cannot trace the clock through [$driver getName]"
    }
    set net [$next getNet]
  }
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

source [file join [file dirname [info script]] spares.tcl]

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    dict set flops [$inst getName] $inst
  }
}

# synchronizer pairs
# The first stage of every two-flop synchronizer is stitched straight into its
# own second stage, so that its output reaches no other register, and the pair
# is kept away from both ends of its chain. Placement can pull the two stages
# apart and buffer the wire between them, which eats the settling time: such
# repeaters are taken out and the second stage is put beside the first.
proc repeater_input {inst} {
  set master [$inst getMaster]
  set signals [lmap term [$master getMTerms] {expr {[$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}}]
  if {[lsort $signals] eq {A X} || [lsort $signals] eq {A Y}} {
    return [$inst findITerm A]
  }
  return {}
}
set first_stages {}
dict for {name inst} $flops {
  if {![regexp $sync_first_stage $name]} {
    continue
  }
  set partner [regsub $sync_first_stage $name $sync_second_stage]
  if {![dict exists $flops $partner]} {
    error "synchronizer stage $name has no second stage $partner"
  }
  set second [dict get $flops $partner]
  set meta_net [[$inst findITerm Q] getNet]
  set data [$second findITerm D]
  set net [$data getNet]
  set repeaters {}
  while {$net ne $meta_net} {
    set driver {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[[$pin getMTerm] getName] ne "SCD"} {
        incr loads
      }
    }
    if {$driver eq "" || [repeater_input $driver] eq "" || $loads != 1} {
      error "$name does not drive $partner"
    }
    lappend repeaters $driver
    set net [[repeater_input $driver] getNet]
  }
  set inverters [llength [lmap repeater $repeaters {expr {[$repeater findITerm Y] ne "NULL" ? 1 : [continue]}}]]
  if {$inverters % 2} {
    error "$name reaches $partner inverted"
  }
  if {[llength $repeaters] > 0} {
    $data disconnect
    foreach repeater $repeaters {
      set output [expr {[$repeater findITerm X] ne "NULL" ? "X" : "Y"}]
      set wire [[$repeater findITerm $output] getNet]
      foreach pin [$wire getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} {
          $pin disconnect
        }
      }
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $wire
    }
    $data connect $meta_net
  }
  lassign [$inst getLocation] x y
  $second setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  dict set first_stages $partner $name
}

# ordering units: a flop, or a synchronizer pair as one unit at its second stage
set units {}
dict for {name inst} $flops {
  if {[lsearch -exact [dict values $first_stages] $name] >= 0} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] root leaf
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set members [expr {[dict exists $first_stages $name] ? [list [dict get $first_stages $name] $name] : [list $name]}]
  set region [expr {[in_boxes $x $y $hub_boxes] ? "hub" : "rest"}]
  dict lappend units $root [list $region $leaf $x $y $members]
}
dict for {root _} $units {
  if {![dict exists $scan_chains $root]} {
    error "registers on clock $root, which has no scan chains"
  }
}

# Serpentine through one block of units, in stripes whose height suits the
# block's spread and count.
proc serpentine {block_units} {
  set xs [lmap unit $block_units {lindex $unit 2}]
  set ys [lmap unit $block_units {lindex $unit 3}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set stripe [expr {max(5.0, sqrt(3.0 * $width * $height / [llength $block_units]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $block_units {
    set row [expr {int(([lindex $unit 3] - $bottom) / $stripe)}]
    set along [expr {$row % 2 ? -[lindex $unit 2] : [lindex $unit 2]}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc centre {block_units} {
  set count [llength $block_units]
  set x [expr {[tcl::mathop::+ {*}[lmap unit $block_units {lindex $unit 2}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap unit $block_units {lindex $unit 3}]] / $count}]
  return [list $x $y]
}

# chain order
# Hub registers come first, so that the first chain of a clock runs through
# the hub and can take new registers there. Registers behind one clock gate
# stay together, and blocks follow each other by distance. A chain may pass
# from one gated branch to another without a lockup latch, because every
# branch of a clock hangs on one tree whose skew is bounded, and the shift
# mode is timed and repaired for hold with the functional one.
set orders {}
dict for {root root_units} $units {
  set blocks {}
  foreach unit $root_units {
    dict lappend blocks [list [lindex $unit 0] [lindex $unit 1]] $unit
  }
  set sequence {}
  set position {}
  foreach region {hub rest} {
    set open [lmap key [dict keys $blocks] {expr {[lindex $key 0] eq $region ? $key : [continue]}}]
    if {$position eq "" && [llength $open] > 0} {
      set first [list $region $root]
      if {![dict exists $blocks $first]} {
        set first [lindex [lsort $open] 0]
      }
      set position [centre [dict get $blocks $first]]
    }
    while {[llength $open] > 0} {
      set best {}
      foreach key [lsort $open] {
        lassign [centre [dict get $blocks $key]] x y
        set distance [expr {hypot($x - [lindex $position 0], $y - [lindex $position 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $key]
        }
      }
      set key [lindex $best 1]
      set ordered [serpentine [dict get $blocks $key]]
      lappend sequence {*}$ordered
      set position [lrange [lindex $ordered end] 2 3]
      set open [lsearch -all -inline -not -exact $open $key]
    }
  }
  dict set orders $root $sequence
}

# cut each clock's order into chains of even length
proc is_pair {unit} {
  expr {[llength [lindex $unit 4]] > 1}
}
set chains {}
dict for {root indices} $scan_chains {
  set sequence [dict get $orders $root]
  set total 0
  foreach unit $sequence {
    incr total [llength [lindex $unit 4]]
  }
  set count [llength $indices]
  set start 0
  set done 0
  for {set n 0} {$n < $count} {incr n} {
    set goal [expr {round(double($total) * ($n + 1) / $count)}]
    set stop $start
    while {$stop < [llength $sequence] && ($done < $goal || $n == $count - 1)} {
      incr done [llength [lindex $sequence $stop 4]]
      incr stop
    }
    set chain [lrange $sequence $start [expr {$stop - 1}]]
    if {[llength $chain] < 4} {
      error "chain [lindex $indices $n] on $root is too short"
    }
    foreach end [list 0 [expr {[llength $chain] - 1}]] step {1 -1} {
      set inner $end
      while {$inner >= 0 && $inner < [llength $chain] && [is_pair [lindex $chain $inner]]} {
        incr inner $step
      }
      if {$inner >= 0 && $inner < [llength $chain]} {
        set held [lindex $chain $end]
        lset chain $end [lindex $chain $inner]
        lset chain $inner $held
      }
    }
    if {[is_pair [lindex $chain 0]] || [is_pair [lindex $chain end]]} {
      error "chain [lindex $indices $n] cannot keep its synchronizers away from its ends"
    }
    dict set chains [lindex $indices $n] [list $root $chain]
    set start $stop
  }
}

# port buffers
# Every switching port gets a buffer of its own, ahead of the scan ports,
# which are still unloaded or tied here and get theirs below. The scan
# control ports are under case analysis, which would leave them out.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# stitch
# Each scan input takes the previous register's Q. The chain ports get their
# own buffers beside their pins, so that the long wires from the chain ends
# are driven by cells that the repair can size.
set port_buffer [$db findMaster $scan_port_buffer]
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc place_beside {inst bterm} {
  global block
  lassign [port_location $bterm] x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chain_file [open $stage_dir/chains.txt w]
dict for {index entry} [lsort -integer -stride 2 $chains] {
  lassign $entry root chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }

  set input_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $buffered
  place_beside $buffer $scan_in
  set previous $buffered

  set position 0
  foreach unit $chain {
    foreach name [lindex $unit 4] {
      set flop [dict get $flops $name]
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
      puts $chain_file "$index $position [string map {\\ {}} $name] $root"
      incr position
    }
  }

  # the tie that held the port low goes with its net
  set output_net [$scan_out getNet]
  foreach pin [$output_net getITerms] {
    set tie [$pin getInst]
    $pin disconnect
    if {[llength [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [$other isOutputSignal] ? 1 : [continue]}}]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  place_beside $buffer $scan_out
  puts "chain $index on $root: $position registers"
}
close $chain_file

# unread inputs
# An input that the base leaves unread (s_axis_tlast) gets a buffer beside its
# pin with its output open, kept through every repair like a spare gate, so
# that a change in metal can take the input through a port buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] > 0} {
    continue
  }
  set name [regsub -all {\W+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect [odb::dbNet_create $block ${name}_buffered]
  place_beside $buffer $bterm
  $buffer setDoNotTouch 1
  puts "unread input [$bterm getName]: buffer [$buffer getName] with its output open"
}

# cells of the end-of-utterance patch
# The revision adds its loads to base cells that no change in metal can
# resize, and moves others into its logic. Its patch, taken into the placed
# base by the same script that makes the revision, names them: the cells that
# it takes over, those whose inputs it drives, and the base cells that drive
# its new logic. Its new cells are left to the spares. Each named cell of a
# weaker drive is put at the fourth drive here (the second for a flop, or
# whatever the kit has between). The gates are kept from the later repairs,
# which would size them down again for their base loads alone. Flops stay
# free for the tree builder.
set tap_cells {}
set source [open $build_dir/taps/patch/patch.txt]
while {[gets $source line] >= 0} {
  switch [lindex $line 0] {
    cell {
      set named {}
      if {[$block findInst [lindex $line 1]] ne "NULL"} {
        set named [list [lindex $line 1]]
      }
      set drivers [dict values [lindex $line 3]]
    }
    load {
      set named [list [lindex $line 1]]
      set drivers [list [lindex $line 3]]
    }
    default {
      set named {}
      set drivers {}
    }
  }
  foreach driver $drivers {
    if {[lindex $driver 0] eq "cell"} {
      lappend named [lindex $driver 1]
    }
  }
  foreach name $named {
    dict set tap_cells $name 1
  }
}
close $source
set tap_table [open $stage_dir/taps.txt w]
set taps_resized 0
foreach name [dict keys $tap_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch's cell $name is not in the placed base"
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*)_(\d+)$} $master _ function drive]} {
    continue
  }
  set goal [expr {[$inst findITerm CLK] ne "NULL" ? 2 : 4}]
  set pick ""
  for {set size $goal} {$size > $drive} {incr size -1} {
    if {[$db findMaster ${function}_$size] ne "NULL"} {
      set pick ${function}_$size
      break
    }
  }
  if {$pick ne ""} {
    $inst swapMaster [$db findMaster $pick]
    incr taps_resized
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
  puts $tap_table [list $name $master [[$inst getMaster] getName]]
}
close $tap_table
puts "patch cells: [dict size $tap_cells], resized: $taps_resized"

# legalization and repair
# The buffers and the new scan wires are sized and legalized here, and
# scan_en keeps the tree that placement gave it.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_dir/stitch.odb
write_def $stage_dir/stitch.def
write_verilog -remove_cells [list $tap_master] $stage_dir/stitch.v
