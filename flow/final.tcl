# Fill and final database

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $thread_count

read_db $build_dir/eco.odb
read_timing $timing_corners
define_timing_scenes $timing_corners
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Fill the rows
# Use plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring
if {![$block designIsRouted 1]} {
  error "final: some nets are not routed"
}
set antenna_nets [check_antennas -report_file $build_dir/final_antenna.rpt]
drt::check_drc -output_file $build_dir/final_drc.rpt
set violations [count_route_violations $build_dir/final_drc.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
puts "final: $violations router violations, $antenna_nets antenna nets"

# Save the layout
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v
