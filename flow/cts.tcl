# Clock tree

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# Read the placed design at every corner
define_corners {*}$clock_corners
read_db $build_dir/place.odb
foreach corner $clock_corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, because the platform's clock value is that of the thin lower layers.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_max_transition $clock_pin_slew -clock_path [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Follow a net back through repeaters to the net that feeds them
proc source_net {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set input [lindex [loads_of_inst [$driver getInst]] 0]
    set net [$input getNet]
  }
}

proc loads_of_inst {inst} {
  lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the dclk and fclk roots from the dclk pin
set dclk_port [$block findBTerm dclk]
set dclk_mux [[lindex [loads_of [$dclk_port getNet]] 0] getInst]
set dclk_mux_net [output_net $dclk_mux]
# Timing repair may buffer sclk, which is a clock only in shift mode, so its nets are compared at their source.
set scan_clock [source_net [[$dclk_mux findITerm B1] getNet]]
set roots [list $dclk_mux]
set fclk_mux ""
# The divider is the clock gate on the root mux output whose gated clock reaches the fclk scan mux.
foreach iterm [loads_of $dclk_mux_net] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend roots $inst
  set reached [loads_of [output_net $inst]]
  foreach load $reached {
    if {[is_repeater [$load getInst]]} {
      lappend reached {*}[loads_of [output_net [$load getInst]]]
    }
  }
  foreach load $reached {
    set mux [$load getInst]
    if {[$mux getMaster] eq [$dclk_mux getMaster] && [source_net [[$mux findITerm B1] getNet]] eq $scan_clock} {
      set divider $inst
      set fclk_mux $mux
    }
  }
}
if {$fclk_mux eq ""} {
  error "cts: no divider found behind [$dclk_mux getName]"
}
puts "cts: divider [$divider getName] drives [$fclk_mux getName]"
lappend roots $fclk_mux
foreach iterm [loads_of [output_net $fclk_mux]] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [$iterm getInst]
  }
}

# Place the roots at the die centre
# They stand three to a row, two rows apart, and legalization then settles them beside each other.
lassign [centre [$block getDieArea]] centre_x centre_y
set pitch [expr {round($clock_root_pitch * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set slot 0
foreach inst $roots {
  set x [expr {$centre_x + ($slot % 3 - 1) * $pitch}]
  set y [expr {$centre_y + ($slot / 3) * 2 * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "cts: root [$inst getName] ([[$inst getMaster] getName]) placed at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
  incr slot
}

# Build the dclk trunk from the east pin to the root mux
# The buffers stand evenly on the line from the pin to the mux, the first just inside the pin.
lassign [centre [$dclk_port getBBox]] pin_x pin_y
set mux_input [lindex [loads_of [$dclk_port getNet]] 0]
set inset [expr {round($clock_trunk_inset * $dbu)}]
set span_x [expr {$centre_x - $pin_x + $inset}]
set span_y [expr {$centre_y - $pin_y}]
set trunk_master [$db findMaster $clock_trunk_buffer]
set net [$dclk_port getNet]
set trunk {}
for {set stage 0} {$stage < $clock_trunk_stages} {incr stage} {
  set share [expr {double($stage) / $clock_trunk_stages}]
  set buffer [odb::dbInst_create $block $trunk_master dclk_trunk_$stage]
  $buffer setLocation [expr {round($pin_x - $inset + $span_x * $share)}] [expr {round($pin_y + $span_y * $share)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block dclk_trunk_${stage}_net]
  [$buffer findITerm Y] connect $net
  lappend trunk $buffer
}
$mux_input disconnect
$mux_input connect $net
puts "cts: dclk trunk of [llength $trunk] $clock_trunk_buffer from [format {%.1f %.1f} [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]"

# Clock the divider ahead of the dclk tree
# The divider stays alone on the root mux output, and every other dclk load moves behind a root buffer, so
# that fclk starts before the dclk tree rather than at one of its leaves.
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] dclk_root]
$root_buffer setLocation {*}[$dclk_mux getLocation]
$root_buffer setPlacementStatus PLACED
set dclk_tree_net [odb::dbNet_create $block dclk_tree]
foreach iterm [loads_of $dclk_mux_net] {
  if {[$iterm getInst] ne $divider} {
    $iterm disconnect
    $iterm connect $dclk_tree_net
  }
}
[$root_buffer findITerm A] connect $dclk_mux_net
[$root_buffer findITerm Y] connect $dclk_tree_net
lappend trunk $root_buffer

# Speed up the roots
# The root muxes, the root clock gates, the divider and any repeater after it take the faster threshold
# flavour, because they stand in front of every sink of dclk and fclk and their delay counts in full
# toward the insertion delay.
set divider_path [list $dclk_mux $divider $fclk_mux]
foreach iterm [loads_of [output_net $divider]] {
  if {[is_repeater [$iterm getInst]]} {
    lappend divider_path [$iterm getInst]
  }
}
foreach inst [lsort -unique [concat $roots $divider_path]] {
  set faster [$db findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$clock_root_flavour]]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
  }
}

# Legalize the roots and hold them
# Every root mux and clock gate is kept as it stands, so that the tree builder neither copies nor resizes
# the cells that the wrappers name.
global_connect
detailed_placement
foreach inst [concat $roots $trunk] {
  $inst setPlacementStatus FIRM
}
set kept_roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || ([string match AO22* $master] && [source_net [[$inst findITerm B1] getNet]] eq $scan_clock)} {
    lappend kept_roots [$inst getName]
  }
}
set_dont_touch [get_cells [concat $kept_roots [lmap inst $divider_path { $inst getName }] dclk_trunk_* dclk_root]]
set_dont_touch [get_nets [concat dclk dclk_trunk_* [$dclk_mux_net getName]]]

# Take the macro clock pins off their nets
# The tree builder would put the macros on a tree of their own, apart from the registers that feed them.
# Where a clock gate of its own drives a macro pin, the gate's clock pin is held back instead, and the
# gate later stands beside the macro in place of a buffer.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
        [llength [loads_of [$iterm getNet]]] == 1} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      lappend macro_pins [list $gate_clock [$gate_clock getNet] $iterm]
      $gate setDoNotTouch false
      $gate_clock disconnect
      $gate setDoNotTouch true
    } else {
      lappend macro_pins [list $iterm [$iterm getNet] $iterm]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Build the trees
set tool_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tool_options

# Hang the macro clock pins on the register tree
# Each macro clock pin gets a buffer of its own beside it, fed from the net above the nearest register leaf,
# so that the macro is clocked at the depth of the registers around it. A pin takes 25 fF, which would slow
# the edges of a shared leaf.
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set macro_buffers 0
set macro_gates 0
foreach entry $macro_pins {
  lassign $entry iterm root macro_pin
  set macro [$macro_pin getInst]
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        lappend pending [output_net $inst]
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && [is_repeater [[$net getFirstOutput] getInst]]} {
      lappend leaves $net
    }
  }
  lassign [centre [$macro_pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$root getName] for [$macro getName]"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  if {$iterm ne $macro_pin} {
    # Feed a macro's gate one level higher and in the faster flavour, because it takes a buffer's place
    # with about twice a buffer's delay at SS.
    set upper [$feed getFirstOutput]
    if {$upper ne "NULL" && [is_repeater [$upper getInst]]} {
      set feed [[[$upper getInst] findITerm A] getNet]
    }
    set gate [$iterm getInst]
    $gate setDoNotTouch false
    set faster [$db findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _$clock_root_flavour]]
    if {$faster ne "NULL"} {
      $gate swapMaster $faster
    }
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    $iterm connect $feed
    $gate setDoNotTouch true
    incr macro_gates
    puts "cts: [$macro getName]/[[$macro_pin getMTerm] getName] gated by [$gate getName] from [$feed getName] beside [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
    continue
  }
  set name macro_clock_$macro_buffers
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr macro_buffers
  puts "cts: [$macro getName]/[[$iterm getMTerm] getName] clocked from [$feed getName] beside [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
global_connect
detailed_placement

# Report the tree
# Arrivals are taken midway between the early and late clock paths at the rising-edge registers, leaving out
# macros and the divider, whose output is itself a clock. Skew is the spread of these arrivals.
proc clock_arrivals {clock corner pins} {
  global not_sinks
  set arrivals {}
  foreach pin $pins {
    if {[dict exists $not_sinks [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

set not_sinks [dict create [string map {\\ {}} [$divider getName]] 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set not_sinks [string map {\\ {}} [$inst getName]] 1
  }
}

proc report_tree {stage} {
  global clock_corners
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -rise_clock $name -edge_triggered -clock_pins]
    foreach corner $clock_corners {
      set arrivals [clock_arrivals $name $corner $pins]
      set times [lsort -real -stride 2 -index 1 $arrivals]
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
      lassign [lrange $times 0 1] early_pin early
      lassign [lrange $times end-1 end] late_pin late
      puts [format "%s: %-4s %-4s %5d registers, insertion mean %6.1f ps, %6.1f to %6.1f ps, skew %5.1f ps (%s, %s)" \
              $stage $name $corner [dict size $arrivals] $mean $early $late [expr {$late - $early}] $early_pin $late_pin]
    }
  }
}

# Check the port registers against the mean arrival
proc report_port_registers {stage clock ports limit} {
  global clock_corners
  set pins {}
  foreach pin [get_fanin -to [get_ports -filter "direction == output" $ports] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  foreach pin [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only -flat] {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  set all [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach corner $clock_corners {
    set times [dict values [clock_arrivals $clock $corner $all]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    dict for {pin time} [clock_arrivals $clock $corner $pins] {
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $pin
      }
    }
    puts [format "%s: %-4s %-4s port registers within %+6.1f ps of the mean (limit %.1f ps) at %s" \
            $stage $clock $corner $worst $limit $worst_pin]
  }
}

proc report_ports {stage} {
  report_port_registers $stage dclk [get_ports {wave_data[*] wave_valid wave_hold}] \
    [expr {max(30.0, 0.05 * [get_property [get_clocks dclk] period])}]
  report_port_registers $stage dclk [get_ports {dac_data[*] dac_valid}] \
    [expr {max(30.0, 0.05 * [get_property [get_clocks dclk] period])}]
  report_port_registers $stage hclk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn hrdata[*] hreadyout hresp}] [expr {max(30.0, 0.05 * [get_property [get_clocks hclk] period])}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/cts_tree.txt
report_tree cts
report_ports cts

# Time against the built tree
# The port budgets count from the mean arrival at the registers, which the constraints take once the tree stands.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the scan enable tree as stitched
# Timing repair once rebuffered it with an odd number of inverters, which turned the enable of some flops
# around; its nets are held here, since the stitching stage builds and sizes that tree itself.
set_dont_touch [get_nets $scan_enable_nets]

# Repair setup, then hold
repair_timing -setup -setup_margin $clock_setup_margin
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $clock_hold_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing
report_tree repaired
report_ports repaired
proc report_slack {corner delay} {
  foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous}] {
    set worst ""
    foreach path [find_timing_paths -path_group [list $group] -corner $corner -path_delay $delay -group_path_count 1] {
      set worst [get_property $path slack]
    }
    if {$worst eq ""} {
      continue
    }
    set total 0.0
    foreach path [find_timing_paths -path_group [list $group] -corner $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "cts: %-3s %-5s %-12s WNS %8.1f ps  TNS %10.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $group $worst $total]
  }
}
report_slack SS max

# Report the slowest edge at a register or macro clock pin, over all corners
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock && direction == input"] {
  if {[get_property $pin slew_max] > $worst} {
    set worst [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: slowest clock pin edge %.1f ps at %s" $worst $worst_pin]
report_slack FF min
report_slack TT min
report_slack SS min
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build_dir/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $build_dir/cts_hold.txt
report_checks -path_delay max -corner SS -group_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.txt

# Count cells, hold cells and SLVT
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cts: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "cts: %d hold cells, %.1f um2, %.2f%% of standard-cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
report_design_area

# Save
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
