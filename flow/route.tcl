# Routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $thread_count

read_db $build_dir/cts.odb
read_timing $timing_corners
define_timing_scenes $timing_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Rename nets that share an instance's name
# A SPEF reader takes an inner node of such a net (NAME:12) for a pin of the instance, and the net then
# loses its parasitics at sign-off.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  set suffix 1
  while {[$block findNet $new_name] ne "NULL"} {
    set new_name ${name}_net$suffix
    incr suffix
  }
  $net rename $new_name
  incr renamed
}
puts "route: $renamed nets renamed apart from their instances"

# Global route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Judge the overflow
# The router goes on while the tracks over the adjusted capacity are still free, so the report decides.
# Stop on more than two tracks over, because a congested floorplan is not mended by detailed routing. Up to
# two are let through, as after repair below, since detailed routing absorbs them.
lassign [read_congestion $build_dir/route_congestion.rpt] edges tracks worst
foreach edge $worst {
  puts "route: [lindex $edge 1]"
}
if {$tracks > 2} {
  error "route: global route overflows by $tracks tracks on $edges reported gcell edges, see route_congestion.rpt"
} elseif {$tracks > 0} {
  puts "route: global route leaves $tracks tracks over the adjusted capacity on $edges gcell edges"
} else {
  puts "route: global route ends without overflow"
}
estimate_parasitics -global_routing
report_scene_slack global_route $timing_corners

# Keep the scan enable tree as stitched
# Timing repair once rebuffered it with an odd number of inverters, which turned the enable of some flops
# around; its nets are held here, since the stitching stage builds and sizes that tree itself.
set_dont_touch [get_nets $scan_enable_nets]

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete -force $build_dir/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt

# Report the overflow after repair
# Repair buffers can leave a track or two over the adjusted capacity, which detailed routing absorbs.
lassign [read_congestion $build_dir/route_congestion_repair.rpt] edges tracks worst
puts "route: after repair, $tracks tracks over capacity on $edges gcell edges"
estimate_parasitics -global_routing
report_scene_slack repair $timing_corners

# Check antennas on global routes
set antenna_nets [check_antennas -report_file $build_dir/route_antenna_global.rpt]
puts "route: $antenna_nets nets over the antenna ratio on global routes"

# Detailed route
file delete -force $build_dir/route_drc.rpt
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set violations [count_route_violations $build_dir/route_drc.rpt]

# Route the nets with violations again
# Their wires are taken out and routed once more from the global routes, with the rest of the layout in
# place. The first run stops where its count no longer falls, and a net routed anew around finished
# neighbours often finds another way to its pin. Where that is not enough, the second round also takes out
# every net with a pin within 3 um of a violation, so that a row of neighbouring macro pins is reached afresh.
proc violation_nets {block report reach} {
  set names {}
  set boxes {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names [string map {\\ {}} $name]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
  }
  close $channel
  if {$reach > 0} {
    set dbu [$block getDbUnitsPerMicron]
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
      foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox xMax] < $x1 || [$ibox xMin] > $x2 || [$ibox yMax] < $y1 || [$ibox yMin] > $y2} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            continue
          }
          lassign [$iterm getAvgXY] found x y
          if {!$found || ($x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2)} {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  return $rerouted
}

foreach reach {0 3.0} {
  if {$violations == 0} {
    break
  }
  set rerouted [violation_nets $block $build_dir/route_drc.rpt $reach]
  puts "route: $violations violations, routing $rerouted nets again"
  file rename -force $build_dir/route_drc.rpt $build_dir/route_drc_round[expr {int($reach)}].rpt
  detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
  set violations [count_route_violations $build_dir/route_drc.rpt]
}
# Reach the last violations at macro pins from outside the macro
# Some accumulator pins lie just below the macro's supply strap on M4, and a via dropped from M5 inside the
# macro beside such a pin meets the strap. Where violations remain, the via layer above M4 is closed over
# the macro within 1 um of each violation, so that the router comes in on M4 from outside the macro, and
# the nets around it are routed again. The closures are taken out after the run.
proc violation_boxes {report} {
  set boxes {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  return $boxes
}

if {$violations > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set via_layer [[ord::get_db_tech] findLayer V4]
  set closures {}
  foreach box [violation_boxes $build_dir/route_drc.rpt] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set reach [expr {round(1.0 * $dbu)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set ibox [$inst getBBox]
      set cx1 [expr {max([$ibox xMin], $x1 - $reach)}]
      set cy1 [expr {max([$ibox yMin], $y1 - $reach)}]
      set cx2 [expr {min([$ibox xMax], $x2 + $reach)}]
      set cy2 [expr {min([$ibox yMax], $y2 + $reach)}]
      if {$cx1 < $cx2 && $cy1 < $cy2} {
        lappend closures [odb::dbObstruction_create $block $via_layer $cx1 $cy1 $cx2 $cy2]
      }
    }
  }
  set rerouted [violation_nets $block $build_dir/route_drc.rpt 3.0]
  puts "route: $violations violations, [llength $closures] via closures over macros, routing $rerouted nets again"
  file rename -force $build_dir/route_drc.rpt $build_dir/route_drc_closed.rpt
  detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
  set violations [count_route_violations $build_dir/route_drc.rpt]
  foreach closure $closures {
    odb::dbObstruction_destroy $closure
  }
}
set antenna_nets [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "route: $violations router violations, $antenna_nets antenna nets"

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Report timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_scene_slack route $timing_corners
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_electrical.txt
report_design_area
