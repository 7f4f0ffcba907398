source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set stage_dir $eco_dir/patch
file mkdir $stage_dir
set_thread_count $threads

# The revision's netlist is taken into a scratch copy of the routed base, and
# what it changes is written out by signal: each changed input pin with the
# output that now drives it, and each new cell with its drivers. The scan
# pins and the buffers at the chain ports are left out, since the chains stay
# as they are and every spare flop already sits in one.

# the routed base, or the placed one when the base flow asks which of its
# cells the patch will load
set base_db [expr {[info exists ::env(ECO_BASE_DB)] ? $::env(ECO_BASE_DB) : "$build_dir/final/final.odb"}]
read_db $base_db
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
set block [ord::get_db_block]

proc driver_of {net prefix_of} {
  if {$net eq "NULL"} {
    return none
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$pin getMTerm] getName]
      if {$master eq $::spare_tie_master} {
        return [list const [expr {$pin_name eq "HI" ? 1 : 0}]]
      }
      return [list [{*}$prefix_of [$inst getName]] [$inst getName] $pin_name]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  return none
}

# repeaters of the chains: buffers and inverters whose loads are scan inputs,
# chain port buffers or other such repeaters
proc is_repeater {inst} {
  set terms [lmap term [[$inst getMaster] getMTerms] {expr {[$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}}]
  expr {[lsort $terms] in {{A X} {A Y}}}
}
set chain_cells {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match scan_*_buffer_* [$inst getName]]} {
    dict set chain_cells [$inst getName] 1
    lappend queue [[$inst findITerm A] getNet]
  }
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL"} {
    lappend queue [$scan_input getNet]
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    if {[dict exists $chain_cells [$driver getName]] || ![is_repeater $driver]} {
      continue
    }
    set only_chain 1
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] ne "SCD" && ![dict exists $chain_cells [[$load getInst] getName]]} {
        set only_chain 0
      }
    }
    if {$only_chain} {
      dict set chain_cells [$driver getName] 1
      lappend queue [[$driver findITerm A] getNet]
    }
  }
}
puts "chain repeaters: [dict size $chain_cells]"

proc signal_pins {inst} {
  set pins {}
  if {[dict exists $::chain_cells [$inst getName]]} {
    return {}
  }
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getName] in {SCD SCE}} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc base_cell {name} {
  return cell
}

# drivers before
set before {}
set before_masters {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  set pins {}
  foreach pin [signal_pins $inst] {
    if {![$pin isOutputSignal]} {
      dict set pins [[$pin getMTerm] getName] [driver_of [$pin getNet] base_cell]
    }
  }
  dict set before [$inst getName] $pins
}
set port_before {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT"} {
    dict set port_before [$port getName] [driver_of [$port getNet] base_cell]
  }
}

# the spares and their ties are kept from every step, this one included
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set nets_changed [update_netlist $eco_dir/netlist/target.v]
puts "nets with other pins: $nets_changed"

# Gates of the base whose inputs the revision changes are taken into the
# patch as well: their copies on spares take over all their loads, and the
# gates themselves are left unloaded, so that the patch stays in one place
# instead of passing back and forth between spares and base gates.
proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $::spare_tie_master} {
    return 0
  }
  foreach term [$master getMTerms] {
    if {[$term getName] in {CLK GATE D}} {
      return 0
    }
  }
  return 1
}
set redone {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName] || ![is_gate $inst]} {
    continue
  }
  set old [dict get $before $name]
  foreach pin [signal_pins $inst] {
    set pin_name [[$pin getMTerm] getName]
    if {![$pin isOutputSignal] && [dict exists $old $pin_name]
        && [dict get $old $pin_name] ne [driver_of [$pin getNet] base_cell]} {
      dict set redone $name 1
    }
  }
}
puts "base gates taken into the patch: [dict size $redone]"

proc after_cell {name} {
  set inst [$::block findInst $name]
  if {[dict exists $::before_masters $name] && [dict get $::before_masters $name] eq [[$inst getMaster] getName]
      && ![dict exists $::redone $name]} {
    return cell
  }
  return new
}

# clock source of a new register: the port or the gate above its leaf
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

set patch [open $stage_dir/patch.txt w]
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[after_cell $name] eq "cell"} {
    set old [dict get $before $name]
    foreach pin [signal_pins $inst] {
      set pin_name [[$pin getMTerm] getName]
      if {[$pin isOutputSignal]} {
        continue
      }
      set driver [driver_of [$pin getNet] after_cell]
      if {![dict exists $old $pin_name] || [dict get $old $pin_name] ne $driver} {
        puts $patch [list load $name $pin_name $driver]
        dict incr counts load
      }
    }
    continue
  }
  if {$master eq $spare_tie_master} {
    continue
  }
  set pins {}
  foreach pin [signal_pins $inst] {
    set pin_name [[$pin getMTerm] getName]
    if {[$pin isOutputSignal]} {
      continue
    }
    if {$pin_name eq "CLK"} {
      dict set pins CLK [clock_source [$pin getNet]]
    } else {
      dict set pins $pin_name [driver_of [$pin getNet] after_cell]
    }
  }
  puts $patch [list cell $name $master $pins]
  dict incr counts cell
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && ![string match scan_out* [$port getName]]} {
    set driver [driver_of [$port getNet] after_cell]
    if {[dict get $port_before [$port getName]] ne $driver} {
      puts $patch [list port [$port getName] $driver]
      dict incr counts port
    }
  }
}
close $patch
puts "patch: $counts"
