# Flow settings

# Design and paths
set top dpd
set root [file normalize [file dirname [info script]]/..]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/flow"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? [file join $root $::env(FUNC_SDC)] : "$root/constraints/func.sdc"}]

# Platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set table_macro fakeram7_256x32

# Libraries of each corner, threshold flavours in mapping order
set vt_tags {R L SL}
proc corner_libs {corner} {
  global lib_dir vt_tags macro_masters
  set libs {}
  foreach vt $vt_tags {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* ICG* DHL* DLL*}
set slvt_cells {*_ASAP7_75t_SL}

# Floorplan
set core_utilization 0.63
set aspect_ratio [expr {1.0 / 2.2}]
set core_margin 1.08
set macro_halo 0.27
set pin_halo 2.0
set band_min 8.0
set channel_min 4.0
set pin_strip 1.5
set band_density 60
set macro_grid 0.432
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_hor_layer M6
set side_window 26.0
set pin_ver_layer M5

# Scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Power grid
set supply_pin_layer M9
set m7_offset 1.0
set mesh_pitch 21.6

# Placement
set place_density 0.70
set place_padding 1
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
# Routing capacity held back for detailed routing, by layer
# M2 to M4 carry the cells' and macros' pin access and most vias, so they keep a quarter of their tracks in
# reserve. M5 to M7 hold long wires with few vias and keep a tenth.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}

# Scan chains
# Each clock branch is named by the instance that drives it, in the order in which the chains pass them.
set scan_chain_count 16
set scan_tree_order {
  dclk_lane u_clock_reset/u_lane_gate/u_icg
  dclk_cap  u_clock_reset/u_cap_gate/u_icg
  dclk_free u_clock_reset/u_dclk_mux/u_ao
  fclk_fit  u_clock_reset/u_fit_gate/u_icg
  fclk_free u_clock_reset/u_fclk_mux/u_ao
  oclk_fifo u_clock_reset/u_ocap_gate/u_icg
  oclk_free u_clock_reset/u_oclk_mux/u_ao
  hclk_regs u_clock_reset/u_hreg_gate/u_icg
  hclk_free u_clock_reset/u_hclk_mux/u_ao
}
set scan_chain_starts {oclk_fifo}
set scan_flop_masters {SDFH*}
set sync_first_stage {*/meta$*}
set scan_strip_width 6.0
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable_nets {scan_en scan_enable_*}
set scan_enable_tile 12.0
set scan_enable_leaf_fanout 40
set scan_enable_columns 8
set scan_enable_leaf BUFx4f_ASAP7_75t_R
set scan_enable_column BUFx12f_ASAP7_75t_R

# Clock tree
# The tree's buffers are LVT, because the insertion delay from the east pin to the farthest lanes is the
# binding clock target.
set clock_corners {SS FF TT}
set clock_wire_layer M5
set clock_root_pitch 3.0
set clock_root_flavour L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_stages 3
set clock_trunk_inset 3.0
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 18
set clock_pin_slew 50
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set clock_setup_margin 10
set clock_hold_margin 15

# Threads
set thread_count 4

# Routing, fill and ECO
set timing_corners {SS TT FF}
set hold_margin 5.0
set power_recovery 0
set power_recovery_setup_margin 10.0
set fill_cells [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set rc_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set empty_gds_cells {fake.*}

# Via resistances for extraction, in ohms
# The technology LEF gives the cut layers none, and extraction then merges every via into its wire. These
# are the platform's via values, with V9 taken as V8, as sign-off sets them.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set route_parasitics_dir $build_dir/route_parasitics
set parasitics_dir $build_dir/parasitics

# Hand-off views
set views_dir $build_dir/views
set view_corners {SS TT FF}
set view_parasitics $parasitics_dir

# Settings of a level that differ from these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source [file join $root $::env(LEVEL_SETTINGS)]
}

# Macro masters and their LEF
# They are listed after the level's settings, which may give another table macro.
set macro_masters [list $table_macro fakeregfile_128x64]
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]
