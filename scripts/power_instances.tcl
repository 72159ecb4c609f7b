# Power of every instance on a dumped window

set check_name power_instances
source [file dirname [info script]]/check_lib.tcl

set spef [input_path SPEF $build_dir/parasitics/TT.spef]
set activity [input_path ACTIVITY $build_dir/checks/power/workload_activity.tcl]
set table_path [input_path TABLE $build_dir/checks/power/instances.tsv]
require_file activity $activity

read_layout [input_path DEF $build_dir/final.def]
read_corner TT $func_sdc $spef

# Give each net of the dump its density and duty
# The dump names nets, so every pin on a net takes the net's figures.
set found 0
set lost 0
proc net_activity {name density duty} {
  global found lost
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr lost
    return
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
  }
  incr found
}
say "reading [file tail $activity]"
source $activity
judge activity [expr {$found > 0 && $lost == 0}] "$found nets annotated, $lost names of the dump not found"

# Write one line per instance
set table [open $table_path w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
  incr count
}
close $table
judge table [expr {$count > 0}] "$count instances written to $table_path"
finish
