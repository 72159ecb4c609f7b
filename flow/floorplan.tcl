# Floorplan

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $synth_netlist
link_design $top
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort cells into lane, shared and macro area
set table_banks {}
set accumulators {}
set lane_area 0.0
set shared_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set master_name [$master getName]
    if {$master_name eq $table_macro} {
      lappend table_banks $inst
    } elseif {$master_name eq "fakeregfile_128x64"} {
      lappend accumulators $inst
    }
  } elseif {[regexp {^[^/]*lane[^/0-9]*([0-9]+)[^/]*/} [$inst getName] -> lane]} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set shared_area [expr {$shared_area + $area}]
  }
}
set lanes [expr {[llength $table_banks] / 2}]
if {[llength $table_banks] != 2 * $lanes || $lanes < 4 || [llength $accumulators] != 4} {
  error "floorplan: expected two table banks per lane and four accumulators, found [llength $table_banks] and [llength $accumulators]"
}
set cell_area [expr {$lane_area + $shared_area}]
puts "floorplan: $lanes lanes, cell area [format %.0f $cell_area] um2 (lanes [format %.0f $lane_area], shared [format %.0f $shared_area]), macros [format %.0f $macro_area] um2"

# Measure the macros
set bank_master [[lindex $table_banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set accumulator_master [[lindex $accumulators 0] getMaster]
set accumulator_width [expr {double([$accumulator_master getWidth]) / $dbu}]
set accumulator_height [expr {double([$accumulator_master getHeight]) / $dbu}]

# Choose the bank arrangement
# Six lanes or more take two bank rows with the band for the lane logic and the east-west buses between them.
# Fewer lanes take one row of back-to-back pairs along the north edge.
set two_rows [expr {$lanes >= 6}]
set bank_rows [expr {$two_rows ? 2 : 1}]
set least_height [expr {$bank_rows * ($bank_height + $macro_halo) + $band_min}]

# Size the core
# The core holds cells and macros at the starting utilization, 2.2 times as wide as tall. A core too short
# for its bank rows is raised to their height at the same aspect, and its utilization falls.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# A level that must fit an outline already released, or whose outline is frozen, gives its core size instead.
# An empty size leaves the core to the synthesis.
if {[info exists core_size] && [llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts "floorplan: the core keeps the size that the settings give"
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_area * $aspect_ratio)}]
  if {$core_height < $least_height} {
    puts "floorplan: a core [format %.1f $core_height] um tall is raised to [format %.1f $least_height] um for $bank_rows bank rows"
    set core_height $least_height
  }
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {round($core_height / $aspect_ratio / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.1f $utilization]%"

# Split the width into lane columns and the centre column
# The centre column takes its share of the cell area, and at least the two accumulator pairs with their pin
# channels. The middle channel serves the pins of two macros and the outer ones one each, so the middle
# channel counts twice.
set centre_least [expr {4 * $accumulator_width + 4 * $channel_min}]
set centre_width [expr {$core_width * ($shared_area + 4 * $accumulator_width * $accumulator_height) / ($cell_area + $macro_area)}]
set centre_width [expr {max($centre_width, $centre_least)}]
if {[info exists centre_column]} {
  set centre_width $centre_column
}
set lane_width [expr {($core_width - $centre_width) / $lanes}]
set west_lanes [expr {($lanes + 1) / 2}]
set banks_across [expr {$two_rows ? 1 : 2}]
if {$lane_width < $banks_across * $bank_width + $pin_halo + $channel_min} {
  error "floorplan: lane columns of [format %.1f $lane_width] um are too narrow for $banks_across banks and their pins"
}
puts "floorplan: lane columns [format %.2f $lane_width] um, centre column [format %.2f $centre_width] um"

# Place the table banks
# West lanes face their pins east and east lanes west, so that every bank faces its own lane's logic.
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set north_y [expr {$core_y + $core_height - $bank_height}]
foreach inst $table_banks {
  set name [$inst getName]
  regexp {^[^/]*lane[^/0-9]*([0-9]+)} $name -> lane
  set odd [regexp {/[^/]*odd[^/]*/[^/]*$} $name]
  set west [expr {$lane < $west_lanes}]
  if {$west} {
    set column_x [expr {$core_x + $lane * $lane_width}]
  } else {
    set column_x [expr {$core_x + $west_lanes * $lane_width + $centre_width + ($lane - $west_lanes) * $lane_width}]
  }
  if {$two_rows} {
    set y [expr {$odd ? $core_y : $north_y}]
    if {$west} {
      set x $column_x
      set orient [expr {$odd ? "R180" : "MY"}]
    } else {
      set x [expr {$column_x + $lane_width - $bank_width}]
      set orient [expr {$odd ? "MX" : "R0"}]
    }
  } else {
    set y $north_y
    set x [expr {$column_x + ($lane_width - 2 * $bank_width) / 2 + ($odd ? $bank_width : 0)}]
    set orient [expr {$odd ? "MY" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Place the accumulators
# Two back-to-back pairs sit on the south edge of the centre column, each macro facing a pin channel. The
# middle channel, which two macros face, is twice as wide as the outer ones.
set centre_x [expr {$core_x + $west_lanes * $lane_width}]
set channel [expr {($centre_width - 4 * $accumulator_width) / 4}]
set slot 0
foreach name [lsort -dictionary [lmap inst $accumulators { $inst getName }]] {
  set pair [expr {$slot / 2}]
  set x [expr {$centre_x + (2 * $pair + 1) * $channel + $slot * $accumulator_width}]
  set orient [expr {$slot % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $core_y] -orientation $orient
  incr slot
}

# Pull back macros past the core edge
# The macro placer moves each macro to the nearest position with its M4 pins on track, which can cross a core
# edge. Move such a macro back by whole tracks, so that its pins stay on them.
set core_box [$block getCoreArea]
set track [[[ord::get_db_tech] findLayer M4] getPitch]
foreach inst [concat $table_banks $accumulators] {
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  while {[$box yMax] > [$core_box yMax]} {
    set y [expr {$y - $track}]
    $inst setLocation $x $y
    set box [$inst getBBox]
  }
  while {[$box yMin] < [$core_box yMin]} {
    set y [expr {$y + $track}]
    $inst setLocation $x $y
    set box [$inst getBBox]
  }
}

# Put the macros on a common grid in x
# The grid is a whole number of sites and of M3 and M5 tracks from the core edge, so that every macro meets the
# vertical tracks as the banks of lane 0 do at the core edge. A macro whose position to the grid was left to
# its lane width once lost the router's access to a row of its pins. A macro that would overlap its western
# neighbour moves east instead of west.
set grid [expr {round($macro_grid * $dbu)}]
set previous_east {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [concat $table_banks $accumulators]] {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set snapped [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $grid) * $grid}]
  set width [$box getDX]
  foreach {east low high} $previous_east {
    if {$snapped < $east && [$box yMin] < $high && [$box yMax] > $low} {
      set snapped [expr {$snapped + $grid}]
    }
  }
  $inst setLocation $snapped $y
  lappend previous_east [expr {$snapped + $width}] [$box yMin] [$box yMax]
  $inst setPlacementStatus FIRM
}

# Reserve the pin sides of the macros
# Every macro has its pins on one vertical edge. The rows are cut back from that edge by the pin halo, which
# keeps cells off the router's pin access, and a soft blockage beyond it keeps global placement off, so that
# legalization can later put the hold buffers of the macro inputs there. The other three edges keep only the
# row halo that the tap placement cuts.
proc cut_rows {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($x1 - $x) / $step}]
    set east_x [expr {$x + (($x2 - $x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

foreach inst [concat $table_banks $accumulators] {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set halo [expr {round($pin_halo * $dbu)}]
  set strip [expr {round($pin_strip * $dbu)}]
  set row_halo [expr {round($macro_halo * $dbu)}]
  set y1 [expr {[$box yMin] - $row_halo}]
  set y2 [expr {[$box yMax] + $row_halo}]
  if {$orient in {R0 MX}} {
    cut_rows $block [expr {[$box xMin] - $halo}] $y1 [$box xMin] $y2
    set x1 [expr {[$box xMin] - $halo - $strip}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    cut_rows $block [$box xMax] $y1 [expr {[$box xMax] + $halo}] $y2
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Constrain pins by side
# The buses run through the band between the bank rows on the west and east sides, and the AHB, scan, ADC and
# their clocks enter over the centre column.
if {$two_rows} {
  set band_low [expr {$core_y + $bank_height + $macro_halo}]
} else {
  set band_low $core_y
}
set band_high [expr {$north_y - $macro_halo}]
set centre_low [expr {$centre_x + $channel_min}]
set centre_high [expr {$centre_x + $centre_width - $channel_min}]
set west_ports [get_ports {wave_data[*] wave_valid wave_hold}]
set east_ports [get_ports {dac_data[*] dac_valid dclk drst_n}]
set south_ports [get_ports {adc_data[*] adc_valid oclk orst_n}]
set north_ports [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready
  hrdata[*] hreadyout hresp hclk hresetn sclk scan_mode scan_en scan_in[*] scan_out[*]}]
set band_centre [expr {($band_low + $band_high) / 2}]
set side_low [expr {$band_centre - $side_window / 2}]
set side_high [expr {$band_centre + $side_window / 2}]
set_io_pin_constraint -pin_names $west_ports -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $east_ports -region right:$side_low-$side_high
set_io_pin_constraint -pin_names $south_ports -region bottom:$centre_low-$centre_high
set_io_pin_constraint -pin_names $north_ports -region top:$centre_low-$centre_high

if {[info exists pin_order]} {
  # Keep the order of the pins along every edge
  # A level on an outline of its own may keep the pin order of a released layout. Each edge's pins then form
  # one ordered group, from south to north or from west to east, in place of the groups of the buses.
  dict for {side names} $pin_order {
    set_io_pin_constraint -pin_names [get_ports $names] -group -order
  }
} else {
  set_io_pin_constraint -pin_names [get_ports {wave_data[*]}] -group -order
  set_io_pin_constraint -pin_names [get_ports {dac_data[*]}] -group -order
  set_io_pin_constraint -pin_names [get_ports {adc_data[*]}] -group -order
}
if {[info exists pin_reference]} {
  # Place every pin where the released layout has it
  # The reference is a DEF of the released floorplan, with one rectangle a pin. Each shape is copied as it
  # stands, in database units.
  set channel [open $pin_reference]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set pin_count 0
  set pattern {- (\S+) \+ NET \S+ [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: [file tail $pin_reference] has a pin $name that the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr pin_count
  }
  if {$pin_count != [llength [$block getBTerms]]} {
    error "floorplan: [file tail $pin_reference] places $pin_count of [llength [$block getBTerms]] pins"
  }
  puts "floorplan: $pin_count pins placed as in [file tail $pin_reference]"
} else {
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# Report and save
puts "floorplan: [llength [$block getBTerms]] pins, macros placed: [llength $table_banks] banks, [llength $accumulators] accumulators"
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
