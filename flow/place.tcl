# Placement

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $build_dir/stitch.odb
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Keep SLVT out of placement and its repairs, so that the share left for timing repair after the clock tree stays
# well under a quarter of the cells.
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Estimate wires of the global placement
estimate_parasitics -placement

# Keep the scan enable tree as stitched
# Timing repair once rebuffered it with an odd number of inverters, which turned the enable of some flops
# around; its nets are held here, since the stitching stage builds and sizes that tree itself.
set_dont_touch [get_nets $scan_enable_nets]

# Add spare cells where a level asks for them
if {[info exists spare_lane_cells]} {
  source [file dirname [info script]]/spares.tcl
}

# Buffer ports and repair
buffer_ports
repair_design

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place_paths_end.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous}] {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts [format "place: %-12s WNS %8.1f ps  TNS %10.1f ps" $group $worst $total]
}
report_worst_slack -max -digits 1
report_tns -digits 1

# Count cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
report_design_area

# Keep the port buffers
# Timing repair after the clock tree once removed the buffers of two input ports, which then drove logic
# straight from the pin. Every buffer on a port's net is kept from removal and resizing.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers kept"

# Save
write_db $build_dir/place.odb
write_def $build_dir/place.def
