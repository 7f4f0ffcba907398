source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
