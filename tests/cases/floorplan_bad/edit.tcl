read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}

# macro off its place
set ring [dict get $macros u_ring_pen.u_macro]
lassign [$ring getLocation] x y
$ring setPlacementStatus PLACED
$ring setLocation [expr {$x + 20 * $dbu}] $y
$ring setPlacementStatus FIRM

# macro turned
set param [dict get $macros u_param.u_macro]
lassign [$param getLocation] x y
$param setPlacementStatus PLACED
$param setOrient R0
$param setLocation $x $y
$param setPlacementStatus FIRM

# cell in a keep-out
set planted {}
set bank [dict get $macros {u_fwd.u_bank[0].u_macro}]
set box [$bank getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    $inst setLocation [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] + 100 * $dbu}]
    lappend planted $inst
    break
  }
}

# read data register pulled away
foreach pin [$bank getITerms] {
  if {[[$pin getMTerm] getName] eq "dout0\[0\]"} {
    foreach load [[$pin getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lassign [[$load getInst] getLocation] x y
        [$load getInst] setLocation [expr {$x + 300 * $dbu}] $y
        lappend planted [$load getInst]
      }
    }
  }
}

# feature pin on the west edge
set bterm [$block findBTerm {s_axis_tdata[0]}]
set layer [$tech findLayer met3]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 [expr {1000 * $dbu}] [expr {2 * $dbu}] [expr {1000 * $dbu + 300}]
$bpin setPlacementStatus FIRM

# strap on met5
set swire [odb::dbSWire_create [$block findNet vssd1] ROUTED]
odb::dbSBox_create $swire [$tech findLayer met5] [expr {100 * $dbu}] [expr {10 * $dbu}] \
  [expr {102 * $dbu}] [expr {2000 * $dbu}] STRIPE

# hub filled past its limit
set hub_x [expr {1700 * $dbu}]
set hub_y [expr {2000 * $dbu}]
set hub_area [expr {804.0 * 533.5 * $dbu * $dbu}]
set moved 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed] || $inst in $planted || $moved > 0.6 * $hub_area} {
    continue
  }
  $inst setLocation $hub_x $hub_y
  set moved [expr {$moved + double([$master getWidth]) * [$master getHeight]}]
}

write_db $::env(SELFTEST_DIR)/bad.odb
