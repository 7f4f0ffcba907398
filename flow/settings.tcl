# design and kit
set design blstm_enc
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The SRAM views are run-time copies. Their LEF gives the inputs an antenna gate
# area, and their Liberty drops the 0.04 ns pin slew limit that no cell meets.
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $views_dir/$master.lef
  lappend sram_libs $views_dir/${master}_TT_1p8V_25C.lib
}

# supplies and layers
set power_net vccd1
set ground_net vssd1
set signal_layers met1-met4
set clock_layers met3-met4
set track_layers {li1 met1 met2 met3 met4}

# floorplan
set site unithd
set die_outline {0 0  3420 0  3420 1380  2280 1380  2280 2300  0 2300}
set core_margin 5
set macro_halo 15
set macro_spacing 60

# macro places: name pattern, lower-left x y in um, orientation
set macro_places {
  {{u_fwd\W+u_bank\D*0\D}  50     85     R0}
  {{u_fwd\W+u_bank\D*1\D}  793    85     R0}
  {{u_fwd\W+u_bank\D*2\D}  1536   85     R0}
  {{u_fwd\W+u_bank\D*3\D}  2519   85     R0}
  {{u_rev\W+u_bank\D*0\D}  50     893.5  R0}
  {{u_rev\W+u_bank\D*1\D}  793    893.5  R0}
  {{u_rev\W+u_bank\D*2\D}  1536   893.5  R0}
  {{u_rev\W+u_bank\D*3\D}  2519   893.5  R0}
  {{(^|\W)u_param\W}       50     1380   MX}
  {{(^|\W)u_ring_mic\W}    590    1380   MX}
  {{(^|\W)u_ring_pen\W}    1333   1380   MX}
  {{(^|\W)u_obuf_pen\W}    50     1873.5 R0}
  {{(^|\W)u_obuf_mic\W}    793    1873.5 R0}
}

# pin groups: port pattern, edge as x1 y1 x2 y2 on the outline, layer
set pin_groups {
  {{scan_*}                    {0 120 0 560}        met3}
  {{clk_core rst_core_n}       {0 690 0 705}        met3}
  {{clk_reg rst_reg_n reg_*}   {0 980 0 1820}       met3}
  {{s_axis_*}                  {2280 1460 2280 2220} met3}
  {{m_axis_*}                  {2229 0 2509 0}      met2}
}
set pin_length 2.0
set notch_pin_inset 0.4

# power grid
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set rail_width 0.48
set strap_width 1.6
set strap_pitch 54.4
set strap_offset 27.2
set sram_feed_reach 30
set sram_feed_clearance 1.0

# scan swap
set scan_enable_port scan_en

# placement
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$repo_dir/constraints/${design}_func.sdc"}]
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set layer_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
set place_density 0.58
set read_data_reach 100.0
set channel_density 45
set channel_boxes {
  {0 0 2219 85} {2519 0 3202 85}
  {0 1310 2219 1380} {2519 1310 3202 1380}
  {0 1796.5 1476 1873.5}
}
set hub_density 48
set hub_boxes {{1476 1796.5 2280 2300} {2016 1380 2280 1796.5}}
set repair_slew_margin 20
set repair_cap_margin 20
