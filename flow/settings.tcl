# Layout settings by stage

# kit
# Layout views are the flow platform's, which sign-off reads the layout with. Timing views are the kit's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform/lef/bondpad_70x70.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set rc_settings $platform/setRC.tcl

# files
# A trial can build in a folder of its own.
set build_dir build
if {[info exists ::env(ZSR_BUILD)]} {
  set build_dir $::env(ZSR_BUILD)
}
set netlist $build_dir/synth/zsr_chip.v
set layout_dir $build_dir/layout
set flow_sdc sdc/flow.sdc
set top zsr_chip

# floorplan
set core_utilization 0.50
set core_site CoreSite
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
# The bond pad openings keep the 25 um that Pad.dR asks from the seal ring.
set sealring_offset 60.0
set bondpad_master bondpad_70x70
set bondpad_size 70.0
set pad_core_clearance 50.0
set signal_port_layer Metal5
set north_pairs 5
# A pair is then exactly six TopMetal1 strap pitches wide, so that every channel gets a strap pair.
set macro_channel 90.04
set south_row_gap 10.0
set logic_band_least 500.0
set macro_halo 20.0
set channel_mouth_depth 40.0
set channel_mouth_inside 0.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# The kit's VDD and IOVDD pads have TopVia2 0.5 um and contacts 0.085 um from their sides, so where
# one abuts another pad the GDS breaks TV2.b or Cnt.b. A 1 um I/O filler goes between them.
set spaced_pads {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
set pad_spacer sg13g2_Filler200
# pads of each side in the order of increasing coordinate, by port or by supply pad name
set pads_north {pad_iovdd_north pad_vdd_north_0 pad_vss_north_0 core_clk test_clk rst_n test_mode scan_en pad_vdd_north_1 pad_vss_north_1 pad_iovss_north}
set pads_west {pad_iovss_west link_data[0] link_data[1] link_data[2] link_data[3] link_data[4] link_data[5] link_data[6] link_data[7] pad_vss_west_0 link_clk link_frame pad_vdd_west_0 link_data[8] link_data[9] link_data[10] link_data[11] link_data[12] link_data[13] link_data[14] link_data[15] pad_iovdd_west}
set pads_south {link_hold link_data[16] link_data[17] link_data[18] link_data[19] link_data[20] link_data[21] link_data[22] link_data[23] pad_iovdd_south pad_vdd_south_0 pad_vss_south_0 pad_vdd_south_1 pad_vss_south_1 pad_iovss_south}
set pads_east {pad_iovss_east pad_vss_east_0 host_ready out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7] out_clk out_valid out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15] pad_vdd_east_0 pad_iovdd_east}
# Metal1 to Metal5 tracks on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# power
set rail_width 0.44
set rail_via_columns 4
set macro_strap_width 2.0
# Metal5 strap groups over an SRAM, each given as offset from the macro's lower edge, pitch, spacing,
# number of sets and first net
set macro_strap_groups {
  {5.665 11.24 3.62 32 POWER}
  {374.215 10.3 3.15 2 GROUND}
  {394.815 10.3 3.15 2 POWER}
  {424.755 11.24 3.62 32 GROUND}
}
set lying_strap_pitch 20.0
set lying_strap_spacing 8.0
set lying_strap_offset 4.0
set lying_grid_halo 4.0
set top1_strap_width 5.0
set top1_strap_spacing 3.0
set top1_strap_pitch 54.6
set top2_strap_width 8.0
set top2_strap_spacing 5.0
set top2_strap_pitch 60.0
set top2_strap_offset 20.0
set ring_width 12.0
set ring_spacing 5.0
set ring_core_offset 8.0
set pad_strap_spacing 5.0
set pad_strap_min_width 5.0
set pad_strap_max_width 29.0

# placement
set place_density 0.45
set place_setup_margin 0.05
set dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp* sg13g2_slgcp* sg13g2_sighold sg13g2_dfrbp_2}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# global route
# The trial after placement and the backend's global route keep the same room on each layer, so that
# the trial judges the placement by the capacity that the route will have.
set route_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set threads 8

# corners of the clock tree and later stages
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set typical_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
set backend_threads 4

# clock tree
set clock_roots {u_core/u_core_root_mux/u_cell u_core/u_link_root_mux/u_cell}
set clock_gate_master sg13g2_slgcp_1
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.15
set sram_clock_pin A_CLK
set sram_clock_buffer sg13g2_buf_16
set sram_advance_least 0.9
set sram_pin_reach 100.0
set scan_enable_fanout 8
set scan_enable_leaf sg13g2_buf_4
set scan_enable_root sg13g2_buf_16
set scan_enable_inverter sg13g2_inv_16

# timing repair
set hold_margin 0.1
set hold_area_limit 8.0
set host_outputs {out_data[*] out_valid}
set output_delay_cell sg13g2_dlygate4sd3_1
set output_trim_cell sg13g2_dlygate4sd1_1

# route and finish
set route_threads 8
set rcx_rules $platform/rcx_patterns.rules
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# speed grade
# ZSR_GRADE=150 lays out the 150 MHz grade (core clock 6.666 ns from ZSR_CORE_PERIOD in the
# constraints). Its stages time and repair in the sign-off view of flow/view.tcl: every mode with its
# own constraints and the bond pads' load, the kit's cell Liberty, the technology LEF's cut
# resistances and each corner's RC. The 137 MHz releases keep the flow's own view and margins, so
# that they rebuild as released.
# ZSR_TIMING_VIEW=signoff times a 137 MHz layout in that view too (release 1.5's metal change at 137 MHz).
set grade 137
if {[info exists ::env(ZSR_GRADE)]} { set grade $::env(ZSR_GRADE) }
set signoff_view [expr {$grade ne "137" || ([info exists ::env(ZSR_TIMING_VIEW)] && $::env(ZSR_TIMING_VIEW) eq "signoff")}]
if {$grade ne "137" && ($grade ne "150" || ![info exists ::env(ZSR_CORE_PERIOD)] ||
    $::env(ZSR_CORE_PERIOD) != 6.666)} {
  error "grade $grade needs the constraints at its core period, ZSR_CORE_PERIOD 6.666"
}
set view_scene_slow slow
if {$signoff_view} {
  set view_scene_slow func_slow
  # Repair margins, derived. With the RC corner, the cut resistances, the bond pads and the modes in
  # the view, what stays outside it is the extractor and the timer (run record "Three timings on the
  # same paths", section Terms): sign-off read the slowest func path (group_end) 53 ps (extractor)
  # and 18 ps (timer) worse than the layout tool, 71 ps, and the worst fast hold 4 ps worse
  # (extractor 3, timer 1.6). The timers differ by -18 to +9 ps on the same parasitics, either
  # way, so hold keeps the timer's 18 ps on top of the extractor's 3 ps. Setup: 71 ps, to 0.075 ns.
  # Hold: 21 ps, to 0.025 ns.
  set place_setup_margin 0.075
  set hold_margin 0.025
  # The gcells at the lower pin corner of output page 0's middle macro carry the read data of its
  # upper words out of the channel to the coder, timing-critical at this clock, and hold only the five
  # vertical tracks on Metal2 and on Metal4 that the macro leaves. 0.35 on Metal2 and 0.1 on Metal4
  # give each a sixth. Both layers are about 10% used, so the room costs the detailed route little.
  set route_adjustments {Metal2 0.35 Metal3 0.4 Metal4 0.1 Metal5 0.15}
  # Every wire of a macro pair passes its channel's mouth, and the cells that placement puts just
  # inside it left a vertical edge of the output pairs' mouths one track short on Metal4. The soft
  # blockage at each mouth reaches two gcell rows into the channel.
  set channel_mouth_inside 14.4
}
# The releases' repairs after placement aim at no setup margin.
set setup_repair_margin {}
if {$signoff_view} { set setup_repair_margin [list -setup_margin $place_setup_margin] }

# spare cells
# ZSR_SPARES=1 lays out a base for metal changes: clusters of spare cells over the registers
# (flow/spare.tcl, after the scan stitch), each register with two clusters within reach. The spare
# flops are sinks of the clock tree, whose leaves keep seven sinks at most, so that a metal change
# can move a spare flop to any leaf within the fanout limit of eight. The reach is derived in the specification's section on spare cells. The span
# covers a cluster's cells around its point and their moves to legal sites.
set spare_cells [expr {[info exists ::env(ZSR_SPARES)] && $::env(ZSR_SPARES) eq "1"}]
if {$spare_cells && $grade ne "150"} {
  error "a base with spare cells is laid out at the 150 MHz grade"
}
set spare_reach 200.0
set spare_span 25.0
set spare_lattice 30.0
set spare_cluster_width 24.0
set spare_fanout 8
set spare_cluster {
  {sg13g2_sdfrbp_1 flop_0} {sg13g2_sdfrbp_1 flop_1} {sg13g2_mux2_1 mux}
  {sg13g2_nand2_1 nand_0} {sg13g2_nand2_1 nand_1} {sg13g2_nor2_1 nor_0} {sg13g2_nor2_1 nor_1}
  {sg13g2_and2_1 and_0} {sg13g2_and2_1 and_1} {sg13g2_or2_1 or} {sg13g2_xor2_1 xor}
  {sg13g2_a21oi_1 aoi} {sg13g2_o21ai_1 oai} {sg13g2_inv_1 inv_0} {sg13g2_inv_1 inv_1}
  {sg13g2_buf_1 buf} {sg13g2_dlygate4sd3_1 delay}
}
if {$spare_cells} { set clock_cluster_size 7 }

# power recovery
# ZSR_POWER_RECOVERY=1 lays out the base of revision 2 (release 1.6): its SRAM page gates sit beside
# the core root multiplexer with the unit gates, which the tree builder must not move, and the
# delay that makes the SRAM clock lead goes below the core unit gates, so that it stops with them
# and stays off the divider's path. Register-level gates below the unit gates are cloned per scan
# group by the scan stitch.
set power_recovery [expr {[info exists ::env(ZSR_POWER_RECOVERY)] && $::env(ZSR_POWER_RECOVERY) eq "1"}]
if {$power_recovery && !$spare_cells} {
  error "the base of revision 2 is laid out with its spare cells"
}
# delay cells of the register delay rounds with their steps of the SRAM advance at slow, as measured
# in the trials; each round measures its own step again
set register_delay_steps {sg13g2_dlygate4sd1_1 0.19 sg13g2_buf_4 0.13 sg13g2_buf_2 0.10}
set register_delay_cells [dict keys $register_delay_steps]
set sram_advance_most 1.0
# The routed base of revision 2 reads the lead above the tree stage's placement estimate, mostly
# from the page trees' long wires: 0.10 to 0.11 ns in release 1.6's trials (0.972 to 1.084 ns,
# 0.987 to 1.087 ns) and 0.06 ns on release 1.7's netlist (0.826 to 0.885 ns). The delay rounds
# aim lower by the gain of the netlist being laid out. The final reports judge the routed lead.
set sram_advance_routed_gain 0.06
set register_delay_units {page_writer config_bank scanner compactor run_length_coder}
set test_clock_pad pad_test_clk
set test_clock_buffer sg13g2_buf_16
# the test clock's port skew limit is 0.5 ns; the routed layout moves arrivals by up to 0.1 ns
set test_clock_skew_target 0.35
# The base of revision 2 holds every cell of a register's two nearest clusters within the reach, so
# the lattice points are chosen 35 um short of it (release 1.5's base: 25 um, to a cluster's middle).
if {$power_recovery} { set spare_span 35.0 }
# The base of revision 2 keeps release 1.5's core, so its ring, feed points and grid stay. Its
# netlist is 9,000 um2 smaller, since the gated registers lose their load multiplexers, which puts
# the starting utilization at 49.5% before the spares.
if {$power_recovery} { set core_side_kept 1644.30 }
# A metal fix on a register path takes up to 1.0 ns (the spare cells' reach is derived from it), so
# downsizing keeps that much above the repair margin wherever a path had it.
set spare_fix_allowance 1.0
set downsize_slew_limit 1.0
