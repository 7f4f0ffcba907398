source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/route/route.odb
source [file join [file dirname [info script]] timing.tcl]
report_design_area

# cells of the layout, spares apart
set physical [concat $tap_master $decap_cells $fill_cells]
set counts {logic 0 spare 0 physical 0 macro 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getName] in $physical} {
    dict incr counts physical
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spare
  } else {
    dict incr counts logic
  }
}
set report [open $stage_dir/cells.txt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $physical $stage_dir/final.v
