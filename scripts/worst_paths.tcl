source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set corner $::env(CHECK_CORNER)
set parasitics [string map [list % $corner] $::env(CHECK_PARASITICS)]
set out_file $::env(PATHS_OUT)
set path_count 3

read_db $::env(CHECK_DESIGN)

# both modes at one corner
# The constraints derive no clock, so each mode is timed here as in a session
# of its own. Corners get a session each, as at sign-off.
set cell_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
set modes {func shift}
foreach mode [lreverse $modes] {
  set_mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty [concat $cell_lib $sram_libs]
}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc

# floorplan regions
# The named regions come first, then the strip along the west edge, then the
# gaps between neighbouring macros. A pin outside all of them is named by the
# nearest macro.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set regions {}
dict for {name boxes} $congestion_regions {
  lappend regions [string map {_ " "} $name] $boxes
}
lappend regions "west strip" $edge_boxes

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [string map {\\ {} .u_macro {}} [$inst getName]] \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  }
}
foreach {left a} $macros {
  foreach {right b} $macros {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set y1 [expr {max($ay1, $by1)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$bx1 > $ax2 && $bx1 - $ax2 <= 2 * $macro_spacing && $y2 > $y1} {
      lappend regions "gap $left | $right" [list [list $ax2 $y1 $bx1 $y2]]
    }
  }
}

proc region_at {x y} {
  foreach {name boxes} $::regions {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return $name
      }
    }
  }
  set nearest ""
  foreach {name box} $::macros {
    lassign $box x1 y1 x2 y2
    set distance [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  return "beside [lindex $nearest 1]"
}

proc pin_region {pin} {
  if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::sram_masters} {
    return [string map {.u_macro {}} [get_full_name [$pin instance]]]
  }
  lassign [sta::pin_location $pin] x y
  set region [region_at [expr {$x * 1e6}] [expr {$y * 1e6}]]
  if {[$pin is_top_level_port]} {
    return "port in $region"
  }
  return $region
}

# clock arrival at a pin, midway between early and late
proc clock_arrival {pin mode} {
  with_output_to_variable text [list report_arrival -scene $mode -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text _ early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# the pin that clocks the path, which the path lists right after its startpoint
proc launch_clock_pin {end} {
  set start [get_full_name [get_property $end startpoint]]
  set pins [[$end path] pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  return [lindex $pins [expr {$index + 1}]]
}

set out [open $out_file w]
proc emit {args} {
  puts $::out [join $args \t]
}

# worst paths of each mode
# find_timing_paths keeps the worst path of each endpoint, per path group.
foreach mode $modes {
  set_mode $mode
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -scenes $mode -group_path_count $path_count]
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    if {[llength $ranked] == 0} {
      error "no $check path in mode $mode"
    }
    emit worst $mode $corner $check [format %.4f [lindex $ranked 0 0]]
    set rank 0
    foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
      lassign $entry slack end
      set start [get_property $end startpoint]
      set endpoint [get_property $end endpoint]
      emit path $mode $corner $check [incr rank] [format %.4f $slack] [$end check_role] \
        [get_full_name $start] [pin_region $start] [get_full_name $endpoint] [pin_region $endpoint]
    }
  }
}

# SRAM read and write paths
# A read starts at the macro clock and a write ends at the macro inputs. The
# clock arrivals at both ends show how far the macro clock pins stand from the
# registers that face them.
set sram_cells [get_cells -filter "ref_name =~ sky130_sram_*"]
foreach mode $modes {
  set_mode $mode
  foreach {kind direction} {read -from write -to} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -scenes $mode $direction $sram_cells -group_path_count 1]
      set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
      if {[llength $ranked] == 0} {
        error "no SRAM $kind path for $check in mode $mode"
      }
      set end [lindex $ranked 0 1]
      set launch [clock_arrival [launch_clock_pin $end] $mode]
      set capture [clock_arrival [get_property $end endpoint_clock_pin] $mode]
      emit sram $mode $corner $kind $check [format %.4f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [format %.4f $launch] [format %.4f $capture]
    }
  }
}
close $out
