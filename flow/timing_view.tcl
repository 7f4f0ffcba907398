source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set handoff_dir $build_dir/handoff
set run_dir $build_dir/view_runs
file mkdir $handoff_dir $run_dir
set_thread_count $threads

# one corner a session
# With several corners loaded, each model took the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set cell_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_def $build_dir/final/final.def

# parasitics of the final timing
file copy -force $build_dir/final/final_$corner.spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# constraints without port drivers
# OpenSTA's model writer counts a port's driving cell into every arc, so the
# model is written from a copy of the functional constraints without
# set_driving_cell.
set source [open $func_sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc $run_dir/${design}_func_$corner.sdc
set target [open $model_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

# timing model
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_tns
report_tns -min
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
