# Spare cells for late changes in the metal and via layers alone. They are
# put down after placement and before the scan chains are stitched, so that
# the spare flops join the chains and the clock tree like any other register.
# Gate inputs are tied low through the cluster's own tie cell and their
# outputs stay open. Gates and ties are kept from every later repair. Spare
# flops are left free, since a kept flop stops the tree builder.

# clock nets of placed registers, root and gated
# A register's clock net is either the clock port's net or the output of a
# clock gate. Spare flops take the net of the nearest register of each kind.
set spare_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set kind ""
  set gate ""
  if {[$net getName] eq "clk_core"} {
    set kind root
  } else {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[$pin getMTerm] getName] eq "GCLK"} {
        set kind gated
        set gate [[$pin getInst] getName]
      }
    }
  }
  if {$kind eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend spare_registers [list $kind $x $y $net [[$inst findITerm SCE] getNet] $gate]
}

proc nearest_register {kind x y gate_pattern} {
  set best {}
  foreach register $::spare_registers {
    lassign $register register_kind rx ry net enable gate
    if {$register_kind ne $kind || ![string match $gate_pattern $gate]} {
      continue
    }
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance > $::spare_flop_reach * $::dbu} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $enable]
    }
  }
  return [lrange $best 1 end]
}

proc placed_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no placed cell matches $pattern"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# one cluster: gates and flops in a block of rows around x y (dbu)
# Each flop entry names a master, a clock kind (root or gated) and the clock
# gates whose output it may take.
set spare_count 0
set spare_flop_count 0
set spare_table [open $stage_dir/spares.txt w]
proc spare_cluster {name x y gates flops} {
  global block db dbu spare_count spare_flop_count spare_table spare_columns spare_pitch
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_tie_low]
  set high [odb::dbNet_create $block spare_${name}_tie_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]
  incr spare_count

  foreach {master count} $gates {
    set cell_master [$db findMaster sky130_fd_sc_hd__$master]
    if {$cell_master eq "NULL"} {
      error "no cell $master for the spares"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $cell_master spare_${name}_${master}_$n]
      foreach term [$cell_master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
          [$inst findITerm [$term getName]] connect $low
        }
      }
      lappend cells $inst
      incr spare_count
    }
  }

  set index 0
  foreach {master kind pattern} $flops {
    lassign [nearest_register $kind $x $y $pattern] clock enable
    if {$clock eq ""} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] spare_${name}_${master}_$index]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SCE] connect $enable
    [$inst findITerm D] connect $low
    [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
    foreach pin {RESET_B SET_B} {
      if {[$inst findITerm $pin] ne "NULL"} {
        [$inst findITerm $pin] connect $high
      }
    }
    lappend cells $inst
    puts $spare_table [list $name [$inst getName] $master [$clock getName]]
    incr index
    incr spare_count
    incr spare_flop_count
  }

  # a compact block of rows, legalized with the rest below
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set column 0
  set row 0
  foreach inst $cells {
    set cx [expr {$x + ($column - $spare_columns / 2) * $spare_pitch * $dbu}]
    set cy [expr {$y + ($row - 2) * $row_height}]
    $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
    $inst setPlacementStatus PLACED
    if {[incr column] >= $spare_columns} {
      set column 0
      incr row
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      puts $spare_table [list $name [$inst getName] [[$inst getMaster] getName] -]
    }
  }
  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# clusters over the regions for late changes anywhere
foreach {region box pitch_x pitch_y} $spare_regions {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, round(($x2 - $x1) / $pitch_x))}]
  set rows [expr {max(1, round(($y2 - $y1) / $pitch_y))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {round(($x1 + ($i + 0.5) * ($x2 - $x1) / $columns) * $dbu)}]
      set y [expr {round(($y1 + ($j + 0.5) * ($y2 - $y1) / $rows) * $dbu)}]
      spare_cluster ${region}_${i}_$j $x $y $spare_cluster_gates $spare_cluster_flops
    }
  }
}

# the pool for the end-of-utterance revision
# Its clusters ring the registers that the revision changes or feeds, beside
# the input rings, and the restart registers of the chunk sequencer, which sit
# at the register port.
set pool_index 0
foreach {anchor clusters} $spare_pool_anchors {
  lassign [placed_centre $anchor] anchor_x anchor_y
  for {set n 0} {$n < $clusters} {incr n} {
    set angle [expr {2 * acos(-1) * ($n + 0.5) / $clusters}]
    set x [expr {round($anchor_x + $spare_pool_radius * $dbu * cos($angle))}]
    set y [expr {round($anchor_y + $spare_pool_radius * $dbu * sin($angle))}]
    spare_cluster pool_$pool_index $x $y $spare_pool_gates $spare_pool_flops
    incr pool_index
  }
  puts [format "spare pool: %d clusters around %s at %.0f %.0f" $clusters $anchor \
    [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
close $spare_table
puts "spares: $spare_count cells, $spare_flop_count of them flops"
