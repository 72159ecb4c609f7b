# ECO routing report

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/util.tcl
set_thread_count $thread_count

read_db $build_dir/route.odb
read_timing $timing_corners
define_timing_scenes $timing_corners
set block [ord::get_db_block]

# Count what the router left
set violations [count_route_violations $build_dir/route_drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "route: $violations router violations, $antenna_nets antenna nets"

# Time the routed change on the extraction of its DEF
# The layout tool's own extraction reads about a tenth more capacitance than sign-off's, which put the lanes'
# last stage 12 ps short of the figure that the extraction of the DEF gives, so the ECO is judged on the latter.
read_extraction $route_parasitics_dir $build_dir/route.def $timing_corners
report_scene_slack route $timing_corners
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/route_paths.txt
