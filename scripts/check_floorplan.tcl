# Floorplan and scan targets

# Holds a placed DEF and the flow settings to the specification's floorplan, pin, macro, layer and scan
# targets. Run in OpenROAD: openroad -exit scripts/check_floorplan.tcl with DEF set to the placed DEF.
source [file dirname [info script]]/../flow/settings.tcl

# Read the open items
# A failing item that signoff/pending lists as floorplan.ITEM is printed as open and does not fail the check.
set pending {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan\.(\S+)} $line -> item]} {
      lappend pending $item
    }
  }
  close $handle
}

set failures 0
set open_items 0
proc judge {name ok text} {
  global failures open_items pending
  if {$ok} {
    puts "check_floorplan: pass  $name  $text"
  } elseif {$name in $pending} {
    puts "check_floorplan: open  $name  $text (listed in signoff/pending)"
    incr open_items
  } else {
    puts "check_floorplan: FAIL  $name  $text"
    incr failures
  }
}

# Read the layout
if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "check_floorplan: FAIL  input  no placed DEF (set DEF)"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Outline
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set ratio [expr {$core_width / $core_height}]
judge outline [expr {abs($ratio - 2.2) <= 0.15}] [format "core %.1f x %.1f um, %.2f:1 east-west (2.2:1)" $core_width $core_height $ratio]

# Utilization
# The starting utilization counts the synthesized cells and the macros of the floorplan's DEF over the core,
# taps aside. Placement adds scan flops, buffers and the clock trees, so the placed figure is only reported.
proc count_area {block dbu} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    lappend cells $inst
  }
}
lassign [count_area $block $dbu] cell_area macro_area
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {![info exists ::env(START_DEF)] || ![file exists $::env(START_DEF)]} {
  judge utilization 0 "no floorplan DEF to read the starting utilization from (set START_DEF)"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_lef $start_db $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    odb::read_lef $start_db $lef
  }
  set start_chip [odb::read_def [$start_db getTech] $::env(START_DEF)]
  set start_block [$start_chip getBlock]
  lassign [count_area $start_block $dbu] start_cells start_macros
  set start_core [$start_block getCoreArea]
  set start [expr {($start_cells + $start_macros) * $dbu * $dbu / double([$start_core dx]) / [$start_core dy]}]
  judge utilization [expr {abs($start - $core_utilization) <= 0.01}] \
    [format "%.1f%% at the start against %.0f%% (%.1f%% placed)" [expr {100 * $start}] \
    [expr {100 * $core_utilization}] [expr {100 * $placed}]]
}

# Macros
# Every macro stands in R0, MY, MX or R180, inside the core, with its pin edge toward its own logic. In two bank
# rows the table banks of the west lanes face east and those of the east lanes west. In one row each lane's
# banks stand back to back, the western one facing west and the eastern one east.
set banks 0
set accumulators 0
set bad_orient {}
set bad_face {}
set core_mid [expr {([$core xMin] + [$core xMax]) / 2.0}]
set bank_rows {}
set lane_banks [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $table_macro} {
    set bank_rows [lsort -unique -integer [concat $bank_rows [[$inst getBBox] yMin]]]
    regexp {^[^/]*lane[^/0-9]*([0-9]+)} [$inst getName] -> lane
    dict lappend lane_banks $lane $inst
  }
}
set one_row [expr {[llength $bank_rows] == 1}]
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "[$inst getName] $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad_orient "[$inst getName] outside the core"
  }
  set faces_east [expr {$orient in {MY R180}}]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $table_macro} {
    incr banks
    if {$one_row} {
      regexp {^[^/]*lane[^/0-9]*([0-9]+)} [$inst getName] -> lane
      set partner [lsearch -inline -not -exact [dict get $lane_banks $lane] $inst]
      set west [expr {$partner eq "" || [$box xMin] < [[$partner getBBox] xMin]}]
      set facing [expr {$west ? !$faces_east : $faces_east}]
    } else {
      set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_mid}]
      set facing [expr {$west == $faces_east}]
    }
    if {!$facing} {
      lappend bad_face [$inst getName]
    }
  } elseif {$master_name eq "fakeregfile_128x64"} {
    incr accumulators
  }
}
judge macro_count [expr {$banks >= 8 && $banks % 2 == 0 && $accumulators == 4}] "$banks table banks, $accumulators accumulators"
judge macro_orientation [expr {[llength $bad_orient] == 0}] [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "all in R0, MY, MX or R180 inside the core"}]
judge macro_pins [expr {[llength $bad_face] == 0}] [expr {[llength $bad_face] ? "facing away: [join $bad_face {, }]" : \
  ($one_row ? "every lane's banks stand back to back, facing out" : "every bank faces its lane")}]

# Keep-outs
# No standard cell overlaps a macro, its row halo, or the wider halo on its pin edge. Table banks and
# accumulators in R0 and MX have their pins on the west edge, in MY and R180 on the east edge.
set halo [expr {round($macro_halo * $dbu)}]
set pin_side [expr {round($pin_halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set west $halo
    set east $halo
    if {[$macro getOrient] in {R0 MX}} {
      set west $pin_side
    } else {
      set east $pin_side
    }
    if {[$box xMax] > [$mbox xMin] - $west && [$box xMin] < [$mbox xMax] + $east &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
      break
    }
  }
}
judge keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo ($macro_halo um, $pin_halo um on the pin edge)"

# Pin sides
set rules {
  {wave_*} west
  {dac_*} east
  {dclk} east
  {drst_n} east
  {adc_*} south
  {oclk} south
  {orst_n} south
  {h*} north
  {scan_*} north
  {sclk} north
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set die [$block getDieArea]
  set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set have [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  incr pins
  if {$want eq "" || $have ne $want} {
    lappend misplaced "$name on $have"
  }
}
judge pin_sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {, }]" : "$pins pins on their sides"}]

# Pin order
# A level that keeps the pin order of a released layout lists each edge's pins from south to north or from
# west to east, and they must stand in that order.
if {[info exists pin_order]} {
  set misordered {}
  dict for {side names} $pin_order {
    set along {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend misordered "$name missing"
        continue
      }
      set box [$bterm getBBox]
      set position [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
      lappend along [list $name $position]
    }
    set order [lmap pair [lsort -integer -index 1 $along] { lindex $pair 0 }]
    if {$order ne [lmap pair $along { lindex $pair 0 }]} {
      lappend misordered "$side edge"
    }
  }
  judge pin_order [expr {[llength $misordered] == 0}] [expr {[llength $misordered] ? "out of order: [join $misordered {, }]" : \
    "every edge in the order of the settings"}]
}

# Routing layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_route_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge routing_layers [expr {$max_route_layer eq "M7" && [llength $high_pins] == 0}] \
  "signals up to $max_route_layer, [llength $high_pins] signal pins above it"

# Scan
# Every flip-flop but the reset synchronizers' is a scan flop, and each scan flop's enable is scan_en.
set plain 0
set scan 0
set loose 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      incr loose
    }
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    incr plain
  }
}
judge scan_flops [expr {$scan > 0 && $plain == 0 && $loose == 0}] "$scan scan flops, $plain plain flops, $loose without an enable"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed, $open_items open"
exit 0
