# scan twin of each flop master in the loaded libraries
proc scan_twins {} {
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name _ prefix base drive]} {
        continue
      }
      set sizes [lsort -integer [lmap twin [$lib getMasters] {
        if {![regexp "^${prefix}s${base}_(\\d+)\$" [$twin getName] _ size]} continue
        set size
      }]]
      if {[llength $sizes] == 0} {
        error "flop $name has no scan twin"
      }
      set pick [lindex $sizes end]
      foreach size $sizes {
        if {$size >= $drive} {
          set pick $size
          break
        }
      }
      dict set twins $name [$lib findMaster ${prefix}s${base}_$pick]
    }
  }
  return $twins
}

# Swaps every plain flop of the block for its twin and returns the count.
# SCD takes the flop's own Q until the chains are stitched, so that no wide
# placeholder net is buffered in placement and torn down again.
proc swap_flops {block twins scan_enable} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set links [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
    dict for {pin net} $links {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    set output [expr {[$twin findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
    if {![dict exists $links $output]} {
      dict set links $output [odb::dbNet_create $block ${name}_scan_q]
      [$twin findITerm $output] connect [dict get $links $output]
    }
    [$twin findITerm SCD] connect [dict get $links $output]
    incr swapped
  }
  return $swapped
}
