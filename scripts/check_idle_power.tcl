# Idle power against full-load power

set check_name idle_power
source [file dirname [info script]]/check_lib.tcl

set corner [input_path CORNER TT]
set sdc [input_path SDC $func_sdc]
set spef [input_path SPEF $root/build/flow/parasitics/$corner.spef]
set idle_activity [input_path IDLE_ACTIVITY $root/build/checks/power/idle_activity.tcl]
set workload_activity [input_path WORKLOAD_ACTIVITY $root/build/checks/power/workload_activity.tcl]
require_file activity/idle $idle_activity
require_file activity/workload $workload_activity

read_layout [input_path DEF $build_dir/final.def]
read_corner $corner $sdc $spef

# Power of one run
# Standard-cell power is the total less the macros and pads. design_power gives internal, switching, leakage
# and total for the design, then for the sequential, combinational, clock, macro and pad groups.
proc run_power {name activity} {
  global annotated missing
  say "$name: reading [file tail $activity]"
  set annotated 0
  set missing 0
  source $activity
  set nets [llength [get_nets *]]
  set share [expr {100.0 * $annotated / max($nets, 1)}]
  judge activity/$name [expr {$share >= 95.0}] [format "%d of %d nets annotated (%.1f%%), %d names of the dump not found" \
    $annotated $nets $share $missing]
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    judge power/$name 0 "power report not understood: $figures"
    return ""
  }
  set total [lindex $figures 3]
  set macro [lindex $figures 19]
  set pad [lindex $figures 23]
  set cells [expr {$total - $macro - $pad}]
  say [format "%s: %.3f mW in all, %.3f mW in macros, %.3f mW in standard cells (sequential %.3f, combinational %.3f, clock %.3f)" \
         $name [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}] \
         [expr {[lindex $figures 7] * 1e3}] [expr {[lindex $figures 11] * 1e3}] [expr {[lindex $figures 15] * 1e3}]]
  return $cells
}

set idle [run_power idle $idle_activity]
set workload [run_power workload $workload_activity]
if {$idle eq "" || $workload eq ""} {
  finish
}
if {$workload <= 0.0} {
  judge ratio 0 "no full-load power"
  finish
}
set ratio [expr {100.0 * $idle / $workload}]
judge ratio [expr {$ratio <= 15.0}] [format "idle %.3f mW is %.1f%% of full-load %.3f mW of standard-cell power at %s (limit 15%%)" \
  [expr {$idle * 1e3}] $ratio [expr {$workload * 1e3}] $corner]
finish
