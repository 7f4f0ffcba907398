lassign $argv source target
set clearance 0.5
set gate_area 0.06

set file [open $source]
set lines [split [read $file] \n]
close $file

# size and supply stripes
set stripes {}
set pin {}
set layer {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line _ width height]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line _ pin]} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line _ name] && $name eq $pin} {
    set pin {}
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line _ layer]} {
    continue
  }
  if {$pin in {vccd1 vssd1} && $layer eq "met4" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line _ x1 y1 x2 y2]} {
    lappend stripes [list $x1 $y1 $x2 $y2]
  }
}
if {[llength $stripes] == 0} {
  error "no met4 supply stripes in $source"
}

# corridors from each stripe end to the macro edge
set corridors {}
foreach stripe $stripes {
  lassign $stripe x1 y1 x2 y2
  lappend corridors [list [expr {$x1 - $clearance}] 0 [expr {$x2 + $clearance}] $y1]
  lappend corridors [list [expr {$x1 - $clearance}] $y2 [expr {$x2 + $clearance}] $height]
}

proc subtract {rect cut} {
  lassign $rect x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$cx1 > $x1} {
    lappend pieces [list $x1 $y1 $cx1 $y2]
  }
  if {$cx2 < $x2} {
    lappend pieces [list $cx2 $y1 $x2 $y2]
  }
  set inner_x1 [expr {max($x1, $cx1)}]
  set inner_x2 [expr {min($x2, $cx2)}]
  if {$cy1 > $y1} {
    lappend pieces [list $inner_x1 $y1 $inner_x2 $cy1]
  }
  if {$cy2 < $y2} {
    lappend pieces [list $inner_x1 $cy2 $inner_x2 $y2]
  }
  return $pieces
}

# rewritten view
# Inputs get an antenna gate area, which the kit's LEF leaves out, and the met4
# obstruction opens over each corridor, where the macro's layout has no metal.
set output {}
set in_obstruction 0
set layer {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line _ layer]} {
    lappend output $line
    continue
  }
  if {$in_obstruction && $layer eq "met4" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line _ indent x1 y1 x2 y2]} {
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach corridor $corridors {
      set left {}
      foreach piece $pieces {
        lappend left {*}[subtract $piece $corridor]
      }
      set pieces $left
    }
    if {$pieces eq [list [list $x1 $y1 $x2 $y2]]} {
      lappend output $line
      continue
    }
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $px1 $py1 $px2 $py2]
      }
    }
    continue
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  lappend output $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend output "      ANTENNAGATEAREA $gate_area ;"
  }
}

set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
