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
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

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
set die_outline {0 0  3420 0  3420 1400  2280 1400  2280 2350  0 2350}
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
  {{(^|\W)u_param\W}       50     1400   MX}
  {{(^|\W)u_ring_mic\W}    590    1400   MX}
  {{(^|\W)u_ring_pen\W}    1333   1400   MX}
  {{(^|\W)u_obuf_pen\W}    50     1923.5 R0}
  {{(^|\W)u_obuf_mic\W}    793    1923.5 R0}
}

# pin groups: port pattern, edge as x1 y1 x2 y2 on the outline, layer
# West edge pins sit at the mouths of the lane band and the channels, since
# beside a macro their wires would crowd the narrow strip along the edge.
set pin_groups {
  {{scan_*}                    {0 520 0 680}        met3}
  {{clk_core rst_core_n}       {0 690 0 705}        met3}
  {{clk_reg rst_reg_n reg_req reg_we reg_addr* reg_wdata*} {0 1322 0 1388} met3}
  {{reg_rdata* reg_ack}        {0 1822 0 1918}      met3}
  {{s_axis_*}                  {2280 1480 2280 2270} met3}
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
# chip grid assumed above the block: horizontal met5 straps
set chip_strap_pitch 180.0
set chip_strap_offset 90.0
set chip_strap_width 3.1

# scan swap
set scan_enable_port scan_en

# placement
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$repo_dir/constraints/${design}_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$repo_dir/constraints/${design}_shift.sdc"}]
# The slow corner is judged with the largest wire capacitance, so the flow
# estimates with it too.
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# and2_0 leaves an npc.2 notch beside most neighbours, fillers included
set dont_use_cells {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set place_density 0.65
set place_seed 1
set read_data_reach 100.0
set channel_density 30
set channel_boxes {
  {0 0 2219 85} {2519 0 3202 85}
  {0 1310 2219 1400} {2519 1310 3202 1400}
  {0 1816.5 1476 1923.5}
}
# the strip between the west edge and the macros carries the wires of the
# west pins, so it holds no more logic than a channel
set edge_boxes {{0 85 50 501.5} {0 893.5 50 1310} {0 1400 50 1797.5} {0 1923.5 50 2350}}
# The hub logic takes about a tenth of the hub. At a higher cap the placer
# fills the rest with reverse lanes, whose weights, operands and results then
# all pass the inner corner of the notch, so lanes are kept out and the room
# left stays free for the end-of-utterance revision.
set hub_density 15
set hub_boxes {{1476 1816.5 2280 2350} {2016 1400 2280 1816.5}}
# every wire between the hub and the spine passes the inner corner of the
# notch, so the cells there are kept sparse
set corner_density 30
set corner_boxes {{2180 1250 2519 1400} {2180 1400 2280 1500}}
# The top channel below the gap between the rings and above the gap between
# reverse banks 1 and 2 is where the routes from the northwest channel and
# from the west part of the top channel meet those down to the lane band, so
# it holds no cells.
set junction_boxes {{1273 1310 1536 1400}}
# Repeated nets gained up to 25% of slew between the global routes and the
# extracted layout.
set repair_slew_margin 30
set repair_cap_margin 20

# scan stitching
# chain indices by clock; no chain crosses a clock domain
set scan_chains {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  clk_reg  {15}
}
set sync_first_stage {\.meta\$}
set sync_second_stage {.q$}
set scan_port_buffer sky130_fd_sc_hd__buf_4

# spare cells
# Clusters spread over the lane band, the spine, the east region and the
# northwest channel, where the output buffers are read, give a late change in
# any unit gates, flops, buffers and a tie cell within about 200 um. Region
# boxes come with the pitch of their clusters in x and y.
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_columns 8
set spare_pitch 8.0
set spare_flop_reach 300.0
set spare_regions {
  lane_band          {0 501.5 2219 893.5}     320 196
  lane_band_east     {2519 501.5 3202 893.5}  340 196
  spine              {2219 0 2519 1400}       300 280
  east_region        {3202 0 3420 1400}       218 350
  northwest_channel  {50 1816.5 1476 1923.5}  360 107
}
set spare_cluster_gates {
  inv_1 4  inv_4 2  nand2_1 4  nand2_2 2  nor2_1 4  nor2_2 2  nand3_1 2  nor3_1 2
  a21oi_1 3  o21ai_1 3  a22oi_1 2  o22ai_1 2  xor2_1 1  xnor2_1 1  mux2_1 2
  buf_4 2  buf_8 2  dlygate4sd3_1 2
}
set spare_cluster_flops {
  sdfrtp_1 root *  sdfrtp_1 root *  sdfstp_1 root *
  sdfrtp_1 gated *  sdfrtp_1 gated *  sdfstp_1 gated *
}
# The pool for the end-of-utterance revision holds at least twice what its
# patch needs of each kind once mapped onto these cells, counting the drive
# strengths of one function together, since the mapping moves with the base
# netlist. It sits among the registers that the patch reads and changes: the
# reversal address generator, where most of the patch lands, the chunk
# sequencer, the input's beat counters, and the restart registers, which sit
# beside the register port. About two thirds of its gates are of the second
# drive or are buffers, which cost little in the sparse hub, because the
# revision loads base gates that no metal change can resize, and each needs a
# stronger spare or a buffer within a few tens of um. Flops sit on the stream
# gates beside the address generator, since the revision turns reset values
# of top to 1 there and adds short, and on the free clock elsewhere, for the
# sequencer's new registers. They are of the second drive because a new
# register's output also carries its scan link.
set spare_pool_anchors {
  u_rev_addr.*                14 stream
  u_chunk_seq.*               6  core
  u_axis_in.*                 2  core
  u_chunk_seq.restart_[pr]e*  2  core
}
set spare_pool_columns 5
set spare_pool_gates {
  inv_1 3  inv_2 4  inv_4 2  nand2_1 4  nand2_2 8  nor2_1 2  nor2_2 4  o21ai_1 3  o21ai_2 4
  a21oi_1 2  a21oi_2 3  nand3_1 1  nand3_2 1  nor3_1 1  nor3_2 1  a22oi_1 1  a22oi_2 1
  o22ai_1 1  o22ai_2 1  xor2_1 1  xnor2_1 1  xnor2_2 2  mux2_1 1  buf_4 4  buf_8 4  buf_12 2
  dlygate4sd3_1 1
}
set spare_pool_flops {
  stream {
    {sdfstp_2 gated u_pen_gate*  sdfstp_2 gated u_mic_gate*  sdfrtp_2 gated u_pen_gate*}
    {sdfstp_2 gated u_pen_gate*  sdfstp_2 gated u_mic_gate*  sdfrtp_2 gated u_mic_gate*}
  }
  core {
    {sdfrtp_2 root *  sdfstp_2 root *}
  }
}

# revision on spares
# A change takes spares within the reach of the cells that it reads and
# drives. A spare of the smallest drive may drive a net of the weak span; a
# longer one takes a stronger spare or a spare buffer within the swap reach,
# as does a base net that the patch lengthens by more than the growth, and a
# net over the long span takes a buffer first. Routed rounds then repair the
# drivers on failing setup paths whose output slew is over the repair slew,
# and put a spare delay cell ahead of patch pins that miss hold.
set spare_eco_reach 600.0
set spare_weak_span 120.0
set spare_long_span 300.0
set spare_base_growth 150.0
set spare_swap_reach 200.0
set spare_upsize_reach 80.0
set spare_buffer_detour 80.0
set spare_buffers {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4}
set spare_delay sky130_fd_sc_hd__dlygate4sd3_1
set eco_route_layers met1-met3
set eco_repair_slew 0.5
set eco_slew_limit 0.6
set eco_repair_rounds 4

# Once picked, the new cells move among free spares to shorten their nets,
# in passes within the refinement radius. Timed rounds then weigh each net
# by how far its slack falls below the margin, up to the timing weight over
# the rest at the timing scale below it, and move the cells again. The wire
# that a cell drives counts once more, times the drive weight over its
# strength.
set spare_refine_passes 4
set spare_refine_radius 400.0
set spare_timing_rounds 2
set spare_timing_weight 10.0
set spare_timing_scale 2.0
set spare_drive_weight 1.0
set eco_slack_margin 0.3
set eco_hold_margin 0.15
set eco_delay_setup 1.5

# clock tree
# every listed clock port gets a trunk from its pin to the centre of its sinks
set clock_trunk_ports {clk_core}
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_spacing 1200
# slew limit at every clock pin, registers and macros, at the typical corner
set clock_pin_slew 0.150
set cts_max_skew 0.15
# Branches of the tree that end later than this after the mean arrival on the
# global routes lose padding buffers, in passes. A buffer behind a slow input
# edge is kept, since the next one would take its delay over.
set clock_balance_target 0.2
set clock_balance_passes 6
set clock_balance_slew 0.3
set setup_margin 0.05
set hold_margin 0.1

# macro channels whose congestion is recorded from global routing on; the
# gaps between neighbouring macros are found from the macro places
set congestion_regions {
  bottom_channel    {{0 0 2219 85} {2519 0 3202 85}}
  lane_band         {{0 501.5 2219 893.5} {2519 501.5 3202 893.5}}
  top_channel       {{0 1310 2219 1400} {2519 1310 3202 1400}}
  spine             {{2219 0 2519 1400}}
  east_region       {{3202 0 3420 1400}}
  northwest_channel {{0 1816.5 1476 1923.5}}
  hub               {{1476 1816.5 2280 2350} {2016 1400 2280 1816.5}}
}

# global routing
# Capacity held back for the detailed router: met1 loses most to the rails
# and to pin access, met2 to the vias down to the pins, while met3 and met4
# carry mostly through wires. The placement keeps its own, larger share on
# met1 and met2, which spreads the cells a little more.
set route_layer_adjustments {met1 0.3 met2 0.25 met3 0.1 met4 0.1}
# Detailed routing should start from global routes without overflow. The
# layout still keeps about 2,000 tracks of it in the lane band, at the west
# edge and in the gaps between banks, which the detailed router clears in
# about a minute, while 9,000 left 1,700 violations after ten minutes. More
# than this limit stops the flow ahead of detailed routing.
set route_overflow_limit 3000
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# detailed routing and fill
set route_threads 8
set route_antenna_margin 10
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
