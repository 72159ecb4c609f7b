# Flow settings

# Design and paths
set top dpd
set root [file normalize [file dirname [info script]]/..]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/flow"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth.v"}]
set func_sdc $root/constraints/func.sdc

# Platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_256x32 fakeregfile_128x64}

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
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* ICG* DHL* DLL*}
set slvt_cells {*_ASAP7_75t_SL}

# Floorplan
set core_utilization 0.63
set aspect_ratio [expr {1.0 / 2.2}]
set core_margin 1.08
set macro_halo 2.0
set band_min 16.0
set channel_min 4.0
set pin_strip 1.5
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_hor_layer M4
set pin_ver_layer M5

# Scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.70
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
set route_adjustment 0.25

# Threads
set thread_count 4
