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
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# Spread the cells
# One site of padding beside each cell spreads the pins on M2, where the bank read data meets the corner
# registers in the band.
global_placement -timing_driven -routability_driven -density $place_density -pad_right $place_padding

# Save
write_db $build_dir/global_place.odb
