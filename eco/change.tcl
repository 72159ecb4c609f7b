# Functional ECO on the routed database

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/util.tcl
set_thread_count $thread_count

set start_dir $::env(ECO_START)
set edits $::env(ECO_EDITS)

read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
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
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_change: no instance $name in the start database"
  }
  return $inst
}

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
puts "eco_change: [dict size $start_cells] cells in the start database"

# Take out the fill
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco_change: $fill_removed fill cells taken out"

# Record cells and connections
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
global_route -start_incremental

# Read the patch
source $edits
puts "eco_change: [llength $eco_cells] cells, [llength $eco_nets] nets, [llength $eco_reconnect] endpoints to move"

# Create the new nets
set new_nets {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco_change: net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc net_of {reference} {
  global block new_nets
  lassign [split $reference :] kind
  set name [string range $reference [string length $kind]+1 end]
  if {$kind eq "new"} {
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_change: no net $name in the start database"
  }
  return $net
}

# Create the new cells
# New registers become scan flops of the same drive, since every flop of the block is on a chain.
set new_cells {}
set new_by_name {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} {
    set master_name [dict get $scan_twins $plain]_ASAP7_75t_$vt
    lappend new_flops $name
  } elseif {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master_name]} {
    error "eco_change: $name is a $master_name, which the ECO can't place on a chain"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_change: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [stored_name $name]]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_change: $master_name has no pin $pin"
    }
    $iterm connect [net_of $reference]
  }
  dict set new_cells [$inst getName] $inst
  dict set new_by_name $name $inst
}
puts "eco_change: [dict size $new_cells] cells created, [llength $new_flops] of them scan flops"

# Move the changed endpoints
set released {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend released $old_net
  }
  $iterm disconnect
  $iterm connect [net_of $reference]
}

# Sweep the gates that drive nothing
# Only the fan-in of the moved endpoints is swept: a start cell goes when its every output is unloaded, and
# its input nets are looked at next.
proc unloaded {net} {
  expr {[llength [$net getBTerms]] == 0 && [llength [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue } ; set iterm }]] == 0}
}
set removed {}
set pending $released
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isSpecial] || ![unloaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $start_cells [$inst getName]] ||
      [regexp {^(TAP|FILL|DFF|SDF|DLL|ICG|TIE)} [$master getName]]} {
    continue
  }
  set all_unloaded 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {![unloaded $other]} {
        set all_unloaded 0
      }
    } else {
      lappend inputs $other
    }
  }
  if {!$all_unloaded} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} { continue } ; $iterm getNet }]
  lappend removed [plain_name $inst]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
    }
  }
  lappend pending {*}$inputs
}
puts "eco_change: [llength $removed] dead cells swept"

# Place each new cell at the centre of the cells that it connects to
# An input counts its net's driver and an output the net's loads, so that a cell that taps a start net sits
# by the net's driver and adds little wire to it. Cells that connect only to new cells take their neighbours'
# places in later rounds.
proc pin_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]] || [$other isOutputSignal] != $input} {
        continue
      }
      lassign [dict get $placed [$neighbour getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [centre $inst]
  }
}
set unplaced [dict values $new_cells]
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set left {}
  set found {}
  foreach inst $unplaced {
    set point [pin_centre $inst $placed]
    if {$point eq {}} {
      lappend left $inst
    } else {
      dict set found [$inst getName] $point
    }
  }
  set placed [dict merge $placed $found]
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco_change: [llength $unplaced] new cells connect to nothing placed"
}
dict for {name inst} $new_cells {
  lassign [dict get $placed $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock each new flop from the nearest leaf of its own tree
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
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {$clocks_flops} {
    set branch [branch_of $net]
    if {$branch ne ""} {
      dict lappend leaves $branch [list $net [centre [$driver getInst]]]
    }
  }
}
# Group the new flops
# Flops of one branch within a group's reach share one clock leaf and one place in a scan chain, so that the
# ECO touches as few existing nets as it can.
set flop_branch {}
foreach entry $eco_clocks {
  lassign $entry name clock_root
  if {![dict exists $branch_drivers $clock_root]} {
    error "eco_change: $name is clocked from $clock_root, which drives no known branch"
  }
  dict set flop_branch $name [dict get $branch_drivers $clock_root]
}
foreach name $new_flops {
  if {![dict exists $flop_branch $name]} {
    error "eco_change: new flop $name has no clock"
  }
}
set flop_group_reach 15.0
set reach [expr {round($flop_group_reach * $dbu)}]
set groups {}
foreach name [lsort $new_flops] {
  set branch [dict get $flop_branch $name]
  lassign [centre [dict get $new_by_name $name]] x y
  set joined 0
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k] group_branch group_x group_y members
    if {$group_branch eq $branch && abs($group_x - $x) + abs($group_y - $y) <= $reach} {
      lset groups $k 3 [concat $members [list $name]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $branch $x $y [list $name]]
  }
}

# Clock each group from the nearest leaf of its own branch
# A leaf is a clock net that drives flop clock pins and traces back through repeaters to the branch's driver.
proc group_centre {members} {
  global new_by_name
  set sum_x 0
  set sum_y 0
  foreach name $members {
    lassign [centre [dict get $new_by_name $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
foreach group $groups {
  lassign $group branch - - members
  lassign [group_centre $members] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_change: branch $branch has no leaf"
  }
  foreach name $members {
    [[dict get $new_by_name $name] findITerm CLK] connect $best
  }
  puts [format "eco_change: %s on %s leaf %s, %.1f um from its driver" [join $members ", "] $branch [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Legalize the new cells alone
# Every start cell is locked, so that legalization moves none of them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0.0
dict for {name inst} $new_cells {
  lassign [dict get $placed $name] x y
  lassign [$inst getLocation] now_x now_y
  set moved [expr {max($moved, double(abs($now_x - $x) + abs($now_y - $y)) / $dbu)}]
}
puts [format "eco_change: new cells legalized, the farthest %.1f um from its first place" $moved]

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

# Walk one chain, giving each member with the inversion at its input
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

# Insert each group after its nearest flop of the same branch
# The neighbour and its successor must both be flops of that branch, and the neighbour must not be a
# synchronizer's first stage, so that no lockup latch is needed and every synchronizer stays in one piece.
# A new synchronizer's first stage goes in just ahead of its second.
set chain_of {}
set members_of {}
set chained 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set members [walk_chain $k]
  dict set members_of $k $members
  foreach member $members {
    dict set chain_of [[lindex $member 0] getName] $k
  }
  incr chained [llength $members]
}
puts "eco_change: $chained cells found on $scan_chain_count chains"
set branch_of_flop {}
foreach candidate [$block getInsts] {
  if {[string match SDF* [[$candidate getMaster] getName]]} {
    dict set branch_of_flop [$candidate getName] [branch_of [[$candidate findITerm CLK] getNet]]
  }
}
proc stitch_order {members} {
  global sync_first_stage
  set order {}
  foreach name [lsort $members] {
    if {[string match $sync_first_stage $name]} {
      continue
    }
    foreach other $members {
      regsub {/meta(\$[^/]*)?$} $other {/q\1} partner
      if {[string match $sync_first_stage $other] && $partner eq $name} {
        lappend order $other
      }
    }
    lappend order $name
  }
  if {[llength $order] != [llength $members]} {
    error "eco_change: a synchronizer's first stage has no second stage among [join $members {, }]"
  }
  return $order
}
set grown {}
foreach group $groups {
  lassign $group branch - - members
  lassign [group_centre $members] x y
  set best ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    set candidate_name [$candidate getName]
    if {![dict exists $chain_of $candidate_name] || ![string match SDF* [[$candidate getMaster] getName]] ||
        [string match $sync_first_stage [plain_name $candidate]] ||
        [dict get $branch_of_flop $candidate_name] ne $branch} {
      continue
    }
    set successor [lindex [chain_step [chain_output $candidate]] 0]
    if {$successor eq "NULL"} {
      continue
    }
    set follower [$successor getInst]
    if {![string match SDF* [[$follower getMaster] getName]] ||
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
    error "eco_change: no place in a chain for [join $members {, }]"
  }

  # Go in just ahead of the successor, so that any hold buffers before it now lead into the group
  set successor [lindex [chain_step [chain_output $best]] 0]
  set order [stitch_order $members]
  set net [$successor getNet]
  foreach name $order {
    set flop [dict get $new_by_name $name]
    [$flop findITerm SI] connect $net
    set net [chain_output $flop]
    dict set chain_of [$flop getName] [dict get $chain_of [$best getName]]
    dict set branch_of_flop [$flop getName] $branch
  }
  $successor disconnect
  $successor connect $net

  # Share the neighbour's scan enable leaf
  # The enable tree is held against timing repair, so the hold is lifted for the connection alone.
  set enable_net [[$best findITerm SE] getNet]
  set held [$enable_net isDoNotTouch]
  $enable_net setDoNotTouch 0
  foreach name $order {
    [[dict get $new_by_name $name] findITerm SE] connect $enable_net
  }
  $enable_net setDoNotTouch $held
  dict incr grown [dict get $chain_of [$best getName]] [llength $order]
  puts [format "eco_change: %s after %s in chain %d, %.1f um away" [join $order ", "] [plain_name $best] \
    [dict get $chain_of [$best getName]] [expr {double($best_distance) / $dbu}]]
}

# Record the chains
# The same record as the stitching stage writes, so that the scan shift check reads the ECO's chains.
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
  set start_length [expr {[llength [dict get $members_of $k]]}]
  puts $record "chain $k scan_in\[$k\] scan_out\[$k\] flops $flops latches $latches inverted $inverted"
  puts $record [join $lines \n]
  if {[dict exists $grown $k]} {
    puts "eco_change: chain $k from $start_length to [llength $members] cells"
  }
}
close $record

# Save the cell lists for the record and the picture
set list_file [open $build_dir/eco_cells_added.txt w]
puts $list_file [join [lmap inst [dict values $new_cells] { plain_name $inst }] \n]
close $list_file
set list_file [open $build_dir/eco_cells_removed.txt w]
puts $list_file [join $removed \n]
close $list_file

global_connect
puts "eco_change: [dict size $new_cells] cells added, [llength $removed] removed, $fill_removed fill cells to restore"
write_db $build_dir/place.odb

# Destroy the wires of changed nets
# A net whose pins changed, or whose cells moved or changed, is routed again from the start.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_places [$inst getName]] || [dict get $start_places [$inst getName]] ne $now} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set list_file [open $build_dir/eco_nets_rerouted.txt w]
puts $list_file [join $touched \n]
close $list_file
puts "eco_change: [llength $touched] nets to route"

# Route the changed nets
file delete -force $build_dir/route_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
lassign [read_congestion $build_dir/route_congestion.rpt] edges tracks worst
puts "eco_change: $tracks tracks over capacity on $edges gcell edges"
file delete -force $build_dir/route_drc.rpt
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set violations [count_route_violations $build_dir/route_drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "eco_change: $violations router violations, $antenna_nets antenna nets"

# Save the routed database
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/route.v
