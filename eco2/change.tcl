# Metal-only change from the spare cells

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/util.tcl
set_thread_count $thread_count

set start_dir $::env(ECO_START)
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Escape a hierarchical name as the database stores it
proc stored_name {name} {
  string map {[ \\[ ] \\] / \\/} $name
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [stored_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco2_change: no instance $name in the start database"
}

proc find_net {name} {
  global block
  foreach candidate [list $name [stored_name $name] [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco2_change: no net $name in the start database"
}

# Record the start
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
puts "eco2_change: [dict size $start_places] cells in the start database, fill included"
global_route -start_incremental

# Read the map
source [file dirname [info script]]/spare_map.tcl
set new_nets {}
proc net_of {reference} {
  global block new_nets
  lassign [split $reference :] kind
  set name [string range $reference [string length $kind]+1 end]
  if {$kind eq "new"} {
    if {![dict exists $new_nets $name]} {
      if {[$block findNet $name] ne "NULL"} {
        error "eco2_change: net $name exists already"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  return [find_net $name]
}

# Connect the spare cells
# Every pin that the map names leaves its group's tie net. A spare is held from timing repair, so the hold is
# lifted while its pins change and set again afterwards, as it is on the tie nets.
set used {}
set tie_nets {}
foreach {name pins} $spare_map {
  if {[dict exists $used $name]} {
    error "eco2_change: $name is mapped twice"
  }
  set inst [find_inst $name]
  if {![string match spare_* [$inst getName]]} {
    error "eco2_change: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2_change: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[string match spare_*_low [$old getName]]} {
        dict set tie_nets [$old getName] $old
        $old setDoNotTouch 0
      }
      $iterm disconnect
    }
    $iterm connect [net_of $reference]
  }
  dict set used $name $inst
}
puts "eco2_change: [dict size $used] spare cells connected, [dict size $new_nets] new nets"

# Move the read data flops onto the new bits
foreach {name pin reference} $spare_reconnect {
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [net_of $reference]
}

# Check every new net
# Each has one driver and at least one load, so that a slip in the map shows here and not as a floating input.
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco2_change: new net $name has $drivers drivers and $loads loads"
  }
}

# Find the clock leaves of each branch
# A leaf is a clock net that drives flop clock pins and traces back through repeaters to the branch's driver.
set branch_drivers {}
foreach {branch driver} $scan_tree_order {
  dict set branch_drivers $driver $branch
}
proc branch_of {net} {
  global branch_drivers
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $branch_drivers [plain_name $inst]]} {
      return [dict get $branch_drivers [plain_name $inst]]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [centre [$iterm getInst]]
    }
  }
  if {[llength $sinks]} {
    set branch [branch_of $net]
    if {$branch ne ""} {
      dict lappend leaves $branch [list $net $sinks]
    }
  }
}

proc group_centre {members} {
  set sum_x 0
  set sum_y 0
  foreach name $members {
    lassign [centre [find_inst $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Clock each flop group from the leaf of its branch with the nearest sink
foreach {branch members} $spare_flop_groups {
  lassign [group_centre $members] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf net sinks
    foreach point $sinks {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco2_change: branch $branch has no leaf"
  }
  foreach name $members {
    set iterm [[find_inst $name] findITerm CLK]
    set tie [$iterm getNet]
    dict set tie_nets [$tie getName] $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "eco2_change: %s on %s leaf %s, %.1f um from its nearest sink" [join $members ", "] $branch \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Find the scan chains
# Each chain is walked from its scan input through the scan inputs of flops and the data inputs of lockup latches.
# Port buffers and the hold buffers that repair put on shift paths stand between them, so the walk passes
# repeaters and counts the inverters among them.
proc chain_step {net} {
  set pending [list [list $net 0]]
  for {set hop 0} {$hop < 16 && [llength $pending]} {incr hop} {
    set next {}
    foreach entry $pending {
      lassign $entry net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master] && [[$inst findITerm D] getNet] ne $net} {
          return [list $iterm $parity]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
          return [list $iterm $parity]
        }
        if {[is_repeater $inst]} {
          set inverts [string match *INV* $master]
          lappend next [list [output_net $inst] [expr {$parity ^ $inverts}]]
        }
      }
    }
    set pending $next
  }
  return {NULL 0}
}

proc chain_output {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [[$inst findITerm QN] getNet]
  }
  return [[$inst findITerm Q] getNet]
}

proc walk_chain {k} {
  global block
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set members {}
  set inverted 0
  while {1} {
    lassign [chain_step $net] iterm parity
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    set inverted [expr {$inverted ^ $parity}]
    lappend members [list $inst $inverted]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [chain_output $inst]
  }
  return $members
}

set chain_of {}
set members_of {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set members [walk_chain $k]
  dict set members_of $k $members
  foreach member $members {
    dict set chain_of [[lindex $member 0] getName] $k
  }
}
set branch_of_flop {}
foreach candidate [$block getInsts] {
  if {[string match SDF* [[$candidate getMaster] getName]] && [dict exists $chain_of [$candidate getName]]} {
    dict set branch_of_flop [$candidate getName] [branch_of [[$candidate findITerm CLK] getNet]]
  }
}

# Stitch each flop group into a chain after its nearest flop of the same branch
# The neighbour and its successor must both be flops of that branch, and the neighbour must not be a
# synchronizer's first stage, so that no lockup latch is needed and every synchronizer stays in one piece.
# The group goes in just ahead of the successor, so that any hold buffers before it now lead into the group.
set grown {}
foreach {branch members} $spare_flop_groups {
  lassign [group_centre $members] x y
  set best ""
  set best_distance 0
  dict for {candidate_name k} $chain_of {
    if {![dict exists $branch_of_flop $candidate_name] || [dict get $branch_of_flop $candidate_name] ne $branch} {
      continue
    }
    set candidate [$block findInst $candidate_name]
    if {[string match $sync_first_stage [plain_name $candidate]] || [string match spare_* $candidate_name]} {
      continue
    }
    set successor [lindex [chain_step [chain_output $candidate]] 0]
    if {$successor eq "NULL"} {
      continue
    }
    set follower [$successor getInst]
    if {![string match SDF* [[$follower getMaster] getName]] || ![dict exists $branch_of_flop [$follower getName]] ||
        [dict get $branch_of_flop [$follower getName]] ne $branch} {
      continue
    }
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2_change: no place in a chain for [join $members {, }]"
  }
  set successor [lindex [chain_step [chain_output $best]] 0]
  set net [$successor getNet]
  set enable_net [[$best findITerm SE] getNet]
  set held [$enable_net isDoNotTouch]
  $enable_net setDoNotTouch 0
  foreach name $members {
    set flop [find_inst $name]
    foreach pin {SI SE} {
      set iterm [$flop findITerm $pin]
      set tie [$iterm getNet]
      dict set tie_nets [$tie getName] $tie
      $tie setDoNotTouch 0
      $iterm disconnect
    }
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $enable_net
    set net [chain_output $flop]
    dict set chain_of [$flop getName] [dict get $chain_of [$best getName]]
    dict set branch_of_flop [$flop getName] $branch
  }
  $enable_net setDoNotTouch $held
  $successor disconnect
  $successor connect $net
  dict incr grown [dict get $chain_of [$best getName]] [llength $members]
  puts [format "eco2_change: %s after %s in chain %d, %.1f um away" [join $members ", "] [plain_name $best] \
    [dict get $chain_of [$best getName]] [expr {double($best_distance) / $dbu}]]
}

# Hold the spares and the ties again
dict for {name inst} $used {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Record the chains
# The same record as the stitching stage writes, so that the scan shift check reads the new chains.
set record [open $build_dir/scan_chains.txt w]
puts $record "# chain position kind branch inverted instance"
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set members [walk_chain $k]
  set lines {}
  set position 0
  set flops 0
  set latches 0
  set inverted 0
  foreach member $members {
    lassign $member inst inverted
    set master [[$inst getMaster] getName]
    set branch [branch_of [[$inst findITerm CLK] getNet]]
    if {[string match DLL* $master]} {
      lappend lines "$k $position latch $branch $inverted [plain_name $inst]"
      incr latches
    } else {
      lappend lines "$k $position flop $branch $inverted [plain_name $inst]"
      set inverted [expr {!$inverted}]
      incr flops
    }
    incr position
  }
  puts $record "chain $k scan_in\[$k\] scan_out\[$k\] flops $flops latches $latches inverted $inverted"
  puts $record [join $lines \n]
  if {[dict exists $grown $k]} {
    puts "eco2_change: chain $k from [llength [dict get $members_of $k]] to [llength $members] cells, output inversion $inverted"
  }
}
close $record

# Check that no cell changed
# The change is made in metal alone, so every cell, fill included, keeps its master, place and orientation.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] ||
      [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_places]} {
  error "eco2_change: $changed cells changed and [expr {[llength [$block getInsts]] - [dict size $start_places]}] added"
}
puts "eco2_change: no cell added, removed, moved or resized"

# Save the cell lists for the record and the picture
set spare_used [lsort [lmap {name inst} $used { set name }]]
set list_file [open $build_dir/spare_cells_used.txt w]
puts $list_file [join $spare_used \n]
close $list_file
set spare_left {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    lappend spare_left [$inst getName]
  }
}
set list_file [open $build_dir/spare_cells_left.txt w]
puts $list_file [join [lsort $spare_left] \n]
close $list_file
puts "eco2_change: [llength $spare_used] spare cells used, [llength $spare_left] left, ties included"

# List the register that each used spare flop holds
set flops_used {}
foreach {branch members} $spare_flop_groups {
  lappend flops_used {*}$members
}
set flops_used [lsort $flops_used]
if {$flops_used ne [lsort [dict keys $spare_registers]]} {
  error "eco2_change: the register list does not name exactly the spare flops that the change clocks"
}
set list_file [open $build_dir/spare_registers.txt w]
dict for {spare register} $spare_registers {
  puts $list_file "$register $spare"
}
close $list_file
write_db $build_dir/place.odb

# Destroy the wires of changed nets
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set list_file [open $build_dir/eco_nets_rerouted.txt w]
puts $list_file [join $touched \n]
close $list_file
puts "eco2_change: [llength $touched] nets to route"

# Route the changed nets
file delete -force $build_dir/route_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
lassign [read_congestion $build_dir/route_congestion.rpt] edges tracks worst
puts "eco2_change: $tracks tracks over capacity on $edges gcell edges"
file delete -force $build_dir/route_drc.rpt
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set violations [count_route_violations $build_dir/route_drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "eco2_change: $violations router violations, $antenna_nets antenna nets"

# Save the routed database
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/route.v
