source [file join [file dirname [info script]] settings.tcl]
set eco_dir $::env(ECO_DIR)
set stage_dir $eco_dir/patch
set_thread_count $threads

# The patch is mapped against the times that the routed base gives at its
# edges: when each base signal that it reads arrives, and when each base pin
# that it drives is required, both from the registers' mean clock arrival, on
# the slow corner's extraction in mode func.
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build_dir/final/final.odb
read_spef $build_dir/final/final_ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

set arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

proc pin_time {inst_name pin_name property} {
  set value [get_property [get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name] $property]
  expr {[string is double -strict $value] ? $value - $::mean : ""}
}

set report [open $stage_dir/times.txt w]
puts $report [list mean $mean]
set seen {}
set file [open $stage_dir/patch.txt]
while {[gets $file line] >= 0} {
  set signals {}
  switch [lindex $line 0] {
    load {
      lassign $line kind inst_name pin_name signal
      set required [pin_time $inst_name $pin_name required_max]
      if {$required ne ""} {
        puts $report [list required $signal $required]
      }
      lappend signals $signal
    }
    cell {
      foreach {pin signal} [lindex $line 3] {
        lappend signals $signal
      }
    }
    port {
      lappend signals [lindex $line 2]
    }
  }
  foreach signal $signals {
    if {[lindex $signal 0] ne "cell" || [dict exists $seen $signal]} {
      continue
    }
    dict set seen $signal 1
    set arrival [pin_time [lindex $signal 1] [lindex $signal 2] arrival_max]
    if {$arrival ne ""} {
      puts $report [list arrival $signal $arrival]
    }
  }
}
close $file
close $report
puts [format "patch times: mean clock arrival %.3f ns, %d base signals read" $mean [dict size $seen]]
