source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/scan_swap
file mkdir $stage_dir
set_thread_count $threads

read_db $build_dir/floorplan/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_twins.tcl]
set twins [scan_twins]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

set swapped [swap_flops $block $twins $scan_enable]

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0 || $swapped == 0} {
  error "scan swap incomplete"
}

write_db $stage_dir/scan_swap.odb
write_def $stage_dir/scan_swap.def
