# Global placement

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb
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

# Thin out the band
# The band between the bank rows carries both sample buses and the table bus east-west, so a partial
# blockage holds its cells below the density of the rest and leaves M2 and M4 tracks for the buses. It
# serves global placement only and is removed before legalization, which would count the taps under it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $macro_masters 0]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] < [$core yMax] - [$box getDY]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
# With one bank row there is no band. The lanes' logic then fills the strip below its banks, and the buses cross
# it on M4 and M6.
set band {}
if {$south_top > [$core yMin]} {
  set band [odb::dbBlockage_create $block [$core xMin] $south_top [$core xMax] $north_bottom]
  $band setMaxDensity $band_density
  puts [format "global_place: band %.2f um to %.2f um held to %d%% density" \
    [expr {$south_top / 1000.0}] [expr {$north_bottom / 1000.0}] $band_density]
} else {
  puts "global_place: one bank row, no band"
}

# Spread the cells
# One site of padding beside each cell spreads the pins on M2, where the bank read data meets the corner
# registers in the band.
global_placement -timing_driven -routability_driven -density $place_density -pad_right $place_padding
if {$band ne {}} {
  odb::dbBlockage_destroy $band
}

# Save
write_db $build_dir/global_place.odb
