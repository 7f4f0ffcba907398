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

# centres of the placed registers whose names match a pattern, grouped into
# clusters by a few rounds of k-means from an even pick along x
proc register_centres {pattern count} {
  set places {}
  foreach register [$::block getInsts] {
    if {[string match $pattern [$register getName]] && [$register isPlaced]
        && [$register findITerm CLK] ne "NULL" && [$register findITerm Q] ne "NULL"} {
      lappend places [$register getLocation]
    }
  }
  if {[llength $places] < $count} {
    error "$pattern matches [llength $places] placed registers, fewer than its $count clusters"
  }
  set places [lsort -integer -index 0 $places]
  set centres {}
  for {set n 0} {$n < $count} {incr n} {
    lappend centres [lindex $places [expr {int(($n + 0.5) * [llength $places] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance {}
      set n 0
      foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $n
          set best_distance $distance
        }
        incr n
      }
      lassign [lindex $sums $best] sx sy members
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$members + 1}]]
    }
    set n 0
    foreach sum $sums {
      lassign $sum sx sy members
      if {$members > 0} {
        lset centres $n [list [expr {$sx / $members}] [expr {$sy / $members}]]
      }
      incr n
    }
  }
  return $centres
}

# one cluster: gates and flops in a block of rows around x y (dbu)
# Each flop entry names a master, a clock kind (root or gated) and the clock
# gates whose output it may take.
set spare_count 0
set spare_flop_count 0
set spare_table [open $stage_dir/spares.txt w]
proc spare_cluster {name x y gates flops {columns 0}} {
  global block db dbu spare_count spare_flop_count spare_table spare_pitch
  set spare_columns [expr {$columns > 0 ? $columns : $::spare_columns}]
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
# Its clusters sit among the registers that the revision reads and changes,
# one at the centre of each group that k-means finds in the registers of an
# anchor pattern, so that each new gate finds a spare of its kind beside the
# base logic that it joins. Each anchor names the flop set of its clusters,
# whose entries the clusters take in turn.
set pool_index 0
foreach {anchor clusters flop_set} $spare_pool_anchors {
  set flop_lists [dict get $spare_pool_flops $flop_set]
  set n 0
  foreach centre [register_centres $anchor $clusters] {
    lassign $centre x y
    spare_cluster pool_$pool_index $x $y $spare_pool_gates [lindex $flop_lists [expr {$n % [llength $flop_lists]}]] \
      $spare_pool_columns
    puts [format "spare pool: pool_%d at %.0f %.0f for %s" $pool_index [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $anchor]
    incr pool_index
    incr n
  }
}
close $spare_table
puts "spares: $spare_count cells, $spare_flop_count of them flops"
