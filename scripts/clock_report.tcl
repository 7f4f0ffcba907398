source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set design_db $::env(CHECK_DESIGN)
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "placement"}]
set typical_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

read_db $design_db
set block [ord::get_db_block]

# libraries, modes and corners
read_liberty $slow_lib
read_liberty $typical_lib
read_liberty $fast_lib
foreach lib $sram_libs {
  read_liberty $lib
}
set corners [list ss $slow_lib tt $typical_lib ff $fast_lib]
set_mode shift
set_mode func
set scenes {}
foreach mode {func shift} {
  dict for {corner lib} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $lib $sram_libs]
    lappend scenes ${mode}_$corner
  }
}
set_extraction_rules_file $rc_rules
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_mode func

# clock network
# Every net from a clock port through buffers, inverters and clock gates,
# down to the clock pins of registers and macros.
set clock_nets {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]] == 0} {
    continue
  }
  set queue [list [[$block findBTerm $name] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $name
    foreach pin [$net getITerms] {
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
      }
      foreach output $outputs {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
if {[dict size $clock_nets] == 0} {
  puts "FAIL no clock network found"
  exit 1
}

set clock_pins {}
dict for {net_name port} $clock_nets {
  foreach pin [[$block findNet $net_name] getITerms] {
    dict set clock_pins [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] $port
  }
}

set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [string map {\\ {}} [get_full_name $pin]] 1
}

# slew at every pin of the tree
# The limit is the tighter of the constraints' and the library's, as the
# timer applies it to each pin. At the typical corner the clock pins of
# registers and macros are also held to the clock pin limit.
set failures 0
set summary {}
set sink_summary {}
foreach scene $scenes {
  with_output_to_variable text \
    [list report_check_types -max_slew -scenes $scene -max_count 10000000 -digits 3]
  set typical [string match *_tt $scene]
  set worst {}
  set worst_sink {}
  set pins 0
  set sinks 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line _ pin limit slew slack]} {
      continue
    }
    if {[dict exists $sink_pins $pin]} {
      incr sinks
      if {$typical && $slew > $clock_pin_slew} {
        puts [format "FAIL %-9s %-60s slew %.3f ns over the clock pin limit of %.3f ns" $scene $pin $slew $clock_pin_slew]
        incr failures
      }
      if {$worst_sink eq "" || $slew > [lindex $worst_sink 0]} {
        set worst_sink [list $slew $pin]
      }
    }
    if {![dict exists $clock_pins $pin]} {
      continue
    }
    incr pins
    if {$slack < 0} {
      puts [format "FAIL %-9s %-60s slew %.3f ns over its limit of %.3f ns" $scene $pin $slew $limit]
      incr failures
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $limit $pin]
    }
  }
  if {$pins < [dict size $clock_pins] || $sinks < [dict size $sink_pins]} {
    puts "FAIL $scene: slew read at $pins of [dict size $clock_pins] clock network pins, $sinks of [dict size $sink_pins] clock pins"
    incr failures
    continue
  }
  dict set summary $scene [list $pins {*}$worst]
  dict set sink_summary $scene [list $sinks {*}$worst_sink]
}

# latency and skew at the clock pins of registers and macros
# Latency is read with the derates, early against late. Skew is read once
# they are lifted, so that it is the spread of the tree itself.
proc latency {clock scene} {
  set_mode [sta::scene_mode_name [sta::find_scene $scene]]
  with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $scene -digits 3]
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line _ early late]} {
      return [list $early $late]
    }
  }
  return {}
}

set latencies {}
foreach scene $scenes {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict set latencies $scene $name derated [latency $name $scene]
  }
}
foreach mode {func shift} {
  set_mode $mode
  unset_timing_derate
}
foreach scene $scenes {
  foreach name [dict keys [dict get $latencies $scene]] {
    dict set latencies $scene $name plain [latency $name $scene]
  }
}

puts ""
puts [format "%-9s %-9s %8s %8s %8s" scene clock early_ns late_ns skew_ns]
foreach scene $scenes {
  dict for {name times} [dict get $latencies $scene] {
    if {[llength [dict get $times derated]] != 2 || [llength [dict get $times plain]] != 2} {
      puts "FAIL $scene: no latency for $name"
      incr failures
      continue
    }
    lassign [dict get $times derated] early late
    lassign [dict get $times plain] plain_early plain_late
    puts [format "%-9s %-9s %8.3f %8.3f %8.3f" $scene $name $early $late [expr {$plain_late - $plain_early}]]
  }
}

puts ""
puts [format "%-9s %7s %9s %9s  %s" scene pins slew_ns limit_ns "worst slew at"]
dict for {scene figures} $summary {
  lassign $figures pins slew limit pin
  puts [format "%-9s %7d %9.3f %9.3f  %s" $scene $pins $slew $limit $pin]
}

puts ""
puts [format "%-9s %7s %9s %9s  %s" scene pins slew_ns limit_ns "worst clock pin slew at"]
dict for {scene figures} $sink_summary {
  lassign $figures pins slew pin
  set limit -
  if {[string match *_tt $scene]} {
    set limit [format %.3f $clock_pin_slew]
  }
  puts [format "%-9s %7d %9.3f %9s  %s" $scene $pins $slew $limit $pin]
}

puts "clock nets: [dict size $clock_nets]"
if {$failures > 0} {
  puts "clock report: FAIL ($failures)"
  exit 1
}
puts "clock report: PASS"
