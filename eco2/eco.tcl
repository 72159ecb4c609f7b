# Timing of the metal-only change

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/util.tcl
set_thread_count $thread_count

read_db $build_dir/route.odb
read_timing $timing_corners
define_timing_scenes $timing_corners
source $platform_dir/setRC.tcl

# Time the routed change on the extraction of its DEF
read_extraction $route_parasitics_dir $build_dir/route.def $timing_corners
report_scene_slack eco_input $timing_corners
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slew_violations $capacitance_violations]

# Pass the routed database on unchanged
# Repair would add or resize cells, which a metal-only change must not. A miss is mended in the spare map
# (spare inverters in pairs, another spare or a longer route) and the change stage runs again.
if {$setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0 || $capacitance_violations > 0} {
  puts "eco: the change misses timing, which only the spare map can mend"
}
write_db $build_dir/eco.odb
