# Power of every instance on a dumped window

set check_name power_instances
source [file dirname [info script]]/check_lib.tcl

set spef [input_path SPEF $build_dir/parasitics/TT.spef]
set activity [input_path ACTIVITY $build_dir/checks/power/workload_activity.tcl]
set table_path [input_path TABLE $build_dir/checks/power/instances.tsv]
require_file activity $activity

read_layout [input_path DEF $build_dir/final.def]
read_corner TT $func_sdc $spef

# Read the dump
set annotated 0
set missing 0
say "reading [file tail $activity]"
source $activity
judge activity [expr {$annotated > 0 && $missing == 0}] "$annotated nets annotated, $missing names of the dump not found"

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
