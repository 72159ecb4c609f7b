# Spare cells

# Place groups of spare cells where a later change is likely: one in the band of every lane, two in the centre
# column and two beside the AHB pins. Every input of a group is tied low by the group's own tie cell, and the
# cells are held from timing repair, so that a later functional change can be made in metal alone.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Find the lanes, the band and the centre column from the macros
set bank_boxes [dict create]
set band_low 0
set band_high [[$spare_block getCoreArea] yMax]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] ne $table_macro} {
    continue
  }
  regexp {^[^/]*lane[^/0-9]*([0-9]+)} [$inst getName] -> lane
  set box [$inst getBBox]
  dict lappend bank_boxes $lane [list [$box xMin] [$box xMax]]
  set core [$spare_block getCoreArea]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_centre [expr {($band_low + $band_high) / 2}]
set lanes [lsort -integer [dict keys $bank_boxes]]
set lane_centres [dict create]
foreach lane $lanes {
  set edges [concat {*}[dict get $bank_boxes $lane]]
  dict set lane_centres $lane [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2}]
}
set west_lanes [expr {([llength $lanes] + 1) / 2}]
set centre_west [tcl::mathfunc::max {*}[concat {*}[concat {*}[lmap lane [lrange $lanes 0 $west_lanes-1] { dict get $bank_boxes $lane }]]]]
set centre_east [tcl::mathfunc::min {*}[concat {*}[concat {*}[lmap lane [lrange $lanes $west_lanes end] { dict get $bank_boxes $lane }]]]]
set centre_span [expr {$centre_east - $centre_west}]
set north_y [expr {[[$spare_block getCoreArea] yMax] - round(6.0 * $spare_dbu)}]

# List the groups: name, centre and cells
set spare_groups {}
foreach lane $lanes {
  lappend spare_groups lane$lane [list [dict get $lane_centres $lane] $band_centre] $spare_lane_cells
}
# With one bank row the accumulators fill the foot of the centre column, so a level may set the height of the
# centre groups above them.
set centre_y $band_centre
if {[info exists spare_centre_height]} {
  set centre_y [expr {[[$spare_block getCoreArea] yMin] + round($spare_centre_height * $spare_dbu)}]
}
lappend spare_groups centre_west [list [expr {$centre_west + $centre_span / 3}] $centre_y] $spare_centre_cells
lappend spare_groups centre_east [list [expr {$centre_west + 2 * $centre_span / 3}] $centre_y] $spare_centre_cells
lappend spare_groups ahb_west [list [expr {$centre_west + $centre_span / 3}] $north_y] $spare_ahb_cells
lappend spare_groups ahb_east [list [expr {$centre_west + 2 * $centre_span / 3}] $north_y] $spare_ahb_cells

# Make each group
# The cells start in a short row at the group's centre, and legalization then takes them to the nearest free
# sites.
set db [ord::get_db]
set spare_count 0
set spare_insts {}
foreach {group centre cells} $spare_groups {
  lassign $centre x y
  set tie_master [$db findMaster $spare_tie]
  set tie [odb::dbInst_create $spare_block $tie_master spare_${group}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $spare_block spare_${group}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  lappend spare_insts $tie
  set offset [$tie_master getWidth]
  foreach {function count} $cells {
    set master [$db findMaster ${function}_ASAP7_75t_$spare_master_flavour]
    if {$master eq "NULL"} {
      error "spares: no cell ${function}_ASAP7_75t_$spare_master_flavour"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $spare_block $master spare_${group}_${function}_$index]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend spare_insts $inst
      incr spare_count
    }
  }
  $low setDoNotTouch 1
}
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
global_connect
puts "spares: $spare_count spare cells in [expr {[llength $spare_groups] / 3}] groups, each group tied low by its own tie cell"
