# Port timing of the level or of its abstract

# Read the design
# The level is the final netlist with its corner's parasitics. The abstract is the corner's timing model
# under a wrapper that passes every port straight through.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Find the worst path of each capture clock
proc port_paths {direction port delay} {
  return [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
}

proc endpoint_name {path_end} {
  return [get_full_name [$path_end pin]]
}

# Measure each port
# Every clock rises at zero. With zero port delays, the setup time of an input is its data arrival plus the
# check at the register, less the capture clock's arrival, and its hold time is the clock's early arrival
# plus the check, less the data's early arrival. An output's clock-to-output is its data arrival.
set channel [open $::env(OUT) w]
set count 0
foreach port [get_ports $::env(INPUTS)] {
  set name [get_full_name $port]
  foreach check {setup hold} delay {max min} {
    set worst ""
    set endpoint ""
    foreach path_end [port_paths from $port $delay] {
      if {![$path_end is_check]} {
        continue
      }
      if {$check eq "setup"} {
        set capture [[$path_end target_clk] period]
        set value [expr {[$path_end data_arrival_time] - [$path_end data_required_time] + $capture}]
      } else {
        set value [expr {[$path_end data_required_time] - [$path_end data_arrival_time]}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
        set endpoint [endpoint_name $path_end]
      }
    }
    if {$worst ne ""} {
      puts $channel [format "%s\t%s\t%.2f\t%s" $name $check [sta::time_sta_ui $worst] $endpoint]
      incr count
    }
  }
}
foreach port [get_ports $::env(OUTPUTS)] {
  set name [get_full_name $port]
  foreach check {clock_to_output_max clock_to_output_min} delay {max min} {
    set paths [port_paths to $port $delay]
    if {![llength $paths]} {
      continue
    }
    set path_end [lindex $paths 0]
    set value [$path_end data_arrival_time]
    foreach other [lrange $paths 1 end] {
      set arrival [$other data_arrival_time]
      if {($delay eq "max" && $arrival > $value) || ($delay eq "min" && $arrival < $value)} {
        set value $arrival
      }
    }
    puts $channel [format "%s\t%s\t%.2f\t%s" $name $check [sta::time_sta_ui $value] [get_full_name [[[$path_end path] start_path] pin]]]
    incr count
  }
}
close $channel
puts "check_views: $::env(SIDE) $::env(CORNER): $count arcs measured"
