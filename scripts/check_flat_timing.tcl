# Flat timing of the level

set check_name flat_timing
source [file dirname [info script]]/check_lib.tcl

set corner [input_path CORNER SS]
set mode [input_path MODE func]
set sdc [input_path SDC [expr {$mode eq "func" ? $func_sdc : "$root/constraints/$mode.sdc"}]]
set spef [input_path SPEF $root/build/flow/parasitics/$corner.spef]

say "$mode/$corner: dpd is one flat level with no hardened blocks, so its own timing is the whole timing"
read_layout [input_path DEF $build_dir/final.def]
read_corner $corner $sdc $spef

# Sum each path group
# Groups are the capture clocks, and the groups of bounded paths (set_max_delay) and of asynchronous checks.
proc group_slack {group delay} {
  set worst ""
  set worst_path ""
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set worst [get_property $path slack]
    set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count $worst_path]
}

set groups [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous {gated clock}}]
set timed 0
foreach check {setup hold} delay {max min} {
  foreach group $groups {
    lassign [group_slack $group $delay] worst total count worst_path
    if {$worst eq ""} {
      continue
    }
    incr timed
    set item $check/$mode/$corner/[string map {" " _} $group]
    set text [format "WNS %8.1f ps  TNS %10.1f ps  %d endpoints failing" $worst $total $count]
    if {$worst < 0.0} {
      append text ", worst from $worst_path"
    }
    judge $item [expr {$worst >= 0.0}] $text
  }
}
if {$timed == 0} {
  judge paths/$mode/$corner 0 "no timed paths"
}

# Report the whole level
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
say [format "%s/%s: level WNS setup %.1f ps, hold %.1f ps" $mode $corner $setup_worst $hold_worst]
finish
