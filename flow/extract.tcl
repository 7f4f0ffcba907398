source [file join [file dirname [info script]] settings.tcl]
set corner $::env(EXTRACT_CORNER)

# The timing of the final stage, the hand-off views and the sign-off read
# parasitics of this extractor, each corner with the kit's rules for it.
set rc_models {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rc_models $corner]} {
  error "unknown corner $corner, expected one of [dict keys $rc_models]"
}
set corner_rules [file dirname $rc_rules]/rules.openrcx.sky130A.[dict get $rc_models $corner].calibre

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/final/final.def

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $corner_rules
write_spef $build_dir/final/final_$corner.spef
