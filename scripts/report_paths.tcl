# Path reading of a routed layout at one corner

set check_name report_paths
source [file dirname [info script]]/check_lib.tcl

set corner [input_path CORNER SS]
set sdc [input_path SDC $root/constraints/func.sdc]
set spef [input_path SPEF $build_dir/parasitics/$corner.spef]
set delay [input_path DELAY max]
set path_count [input_path PATHS 30]

read_layout [input_path DEF $build_dir/final.def]
read_corner $corner $sdc $spef
read_sdc $sdc

# Name the unit and the register of an endpoint or a start point
# Lanes are counted together, and a bus bit, a register's bit index and the mapped flop's suffix are dropped.
proc register_group {name} {
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub {/[A-Z]+[0-9]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {^u_lane\.u_lane/} $name {lane/} name
  regsub {^u_lane\.u_lane\.} $name {lane/} name
  return $name
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return macro
}

# Sum the failing endpoints by register
say "$corner [file tail $sdc]: worst $delay slack [format %.1f [sta::worst_slack -$delay]] ps"
set groups [dict create]
set failing 0
set total 0.0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set end [register_group [get_full_name [get_property $path endpoint]]]
  set start [register_group [get_full_name [get_property $path startpoint]]]
  set key "$start -> $end"
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
  incr failing
  set total [expr {$total + $slack}]
}
say [format "%d endpoints failing, TNS %.1f ps" $failing $total]
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  say [format "  %6.1f ps  %5d endpoints  %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}

# Report the path classes of the plan
# Each class gives its worst slack, the failing endpoints and the start and end of its worst path.
set table_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $table_macro"] -filter "direction == input"]
set accumulator_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "direction == input"]
set classes [list \
  "table read" [list -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $table_macro"] -filter "direction == output"]] \
  "table inputs" [list -to $table_inputs] \
  "accumulator read" [list -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "direction == output"]] \
  "accumulator inputs" [list -to $accumulator_inputs] \
  "commit bus" [list -from [get_cells u_bus/*]] \
  "dclk to fclk" [list -from [get_clocks dclk] -to [get_clocks fclk]] \
  "fclk to dclk" [list -from [get_clocks fclk] -to [get_clocks dclk]] \
  "fclk to fclk" [list -from [get_clocks fclk] -to [get_clocks fclk]] \
  "waveform in" [list -from [get_ports {wave_*}]] \
  "DAC out" [list -to [get_ports {dac_*}]] \
  "ADC in" [list -from [get_ports {adc_*}]] \
  "AHB" [list -from [get_ports {h*}]] \
]
foreach {class options} $classes {
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1]
  if {![llength $paths]} {
    say [format "  class %-26s no timed path" $class]
    continue
  }
  set path [lindex $paths 0]
  set worst [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set failing [llength [find_timing_paths -path_delay $delay {*}$options -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  say [format "  class %-26s worst %7.1f ps  %5d failing  %s -> %s" $class $worst $failing $start $end]
}

report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1

# Describe the worst paths cell by cell
# Read the points last, because reading them upsets later path searches in this session.
# Each line gives the slack, the logic depth, the share of each flavour and the weakest drive on the path.
say "worst $path_count paths, one per endpoint"
foreach path [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set flavours [dict create R 0 L 0 SL 0 macro 0]
  set cells 0
  set buffers 0
  set drives {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst eq $previous} {
      continue
    }
    set previous $inst
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict incr flavours [vt_of $master]
    incr cells
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
    if {[regexp {x([0-9p]+)[f]?_ASAP7} $master -> drive]} {
      lappend drives [string map {p .} $drive]
    }
  }
  set weakest [expr {[llength $drives] ? [tcl::mathfunc::min {*}$drives] : "-"}]
  say [format "  %6.1f ps  %2d cells (%d buffers)  R %d L %d SL %d  weakest x%s  %s -> %s" \
    $slack $cells $buffers [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $weakest $start $end]
}
exit 0
