set options $argv
set netlist [dict get $options -netlist]
set reports [file dirname $netlist]

# libraries, slow corner first and macros last
foreach library [dict get $options -liberty] {
    read_liberty $library
}
foreach view [dict get $options -lef] {
    read_lef $view
}

# cells
# scan flops are left to the scan insertion, which swaps them in after the floorplan
# and2_0's implant outline leaves an npc.2 notch beside most neighbours, so it is never used
set_dont_use {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count [dict get $options -threads]

# registers
# every register keeps its name and polarity, so the netlist pairs with the RTL register by register
set_register_policy keep
set_reset_inputs {rst_core_n rst_reg_n}
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top blstm_enc [dict get $options -rtl]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# the instantiated clock gates stay as written, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize
write_netlist $netlist

# reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# cell count by kind, and standard cell area
set count [dict create cells 0 logic 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count cells
    if {[get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sky130_fd_sc_hd__*dlclkp* $master]} {
        dict incr count clock_gates
    } elseif {[string match sky130_fd_sc_hd__conb_* $master]} {
        dict incr count ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffers
    } else {
        dict incr count logic
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
            dict incr count flops
        }
    }
}
set file [open $reports/synth_counts.txt w]
dict for {kind number} $count {
    puts $file [format "%-12s %8d" $kind $number]
}
puts $file [format "%-12s %8.0f" cell_um2 $area]
close $file
