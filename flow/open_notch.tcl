# The layout tool's placers take a placed block's bounding box as its
# footprint and ignore its outline on the overlap layer. This step marks the
# block as a cover macro, which the placers skip, and cuts the rows and sets
# hard placement blockages to its outline grown by the halo instead. It must
# run after the block is placed and before taps are inserted or rows are cut,
# and again on a design read back from DEF, which keeps rows and blockages but
# not the macro's class. An abstract without overlap shapes keeps its whole
# bounding box closed.
proc open_notch {inst_name halo} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set master [$inst getMaster]
  set transform [$inst getTransform]
  set grow [expr {round($halo * [$block getDbUnitsPerMicron])}]

  # outline rectangles in the top's coordinates
  set outline {}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "OVERLAP"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $rect
    lappend outline [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {[llength $outline] == 0} {
    set box [$inst getBBox]
    lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set closed [lmap rect $outline {
    lassign $rect x1 y1 x2 y2
    list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
  }]

  # rows cut to the outline
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach rect $closed {
      lassign $rect x1 y1 x2 y2
      if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span left right
        if {$x1 >= $right || $x2 <= $left} {
          lappend kept $span
          continue
        }
        if {$x1 > $left} { lappend kept [list $left $x1] }
        if {$x2 < $right} { lappend kept [list $x2 $right] }
      }
      set spans $kept
    }
    if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
      lassign $span left right
      set first [expr {($left - $origin_x + $step - 1) / $step}]
      set last [expr {($right - $origin_x) / $step}]
      if {$last - $first < 1} {
        continue
      }
      odb::dbRow_create $block ${name}_$piece $site [expr {$origin_x + $first * $step}] $origin_y \
        $orient HORIZONTAL [expr {$last - $first}] $step
      incr piece
    }
  }

  # footprint for the placers
  set die [$block getDieArea]
  set present [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach rect $closed {
    lassign $rect x1 y1 x2 y2
    set clipped [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
      [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
    if {[lsearch -exact $present $clipped] < 0} {
      odb::dbBlockage_create $block {*}$clipped
    }
  }
  $master setType COVER
  return [llength $outline]
}
