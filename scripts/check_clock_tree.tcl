# Clock tree skew, insertion and clock slew

set check_name clock_tree
source [file dirname [info script]]/check_lib.tcl

set corner [input_path CORNER SS]
set mode [input_path MODE func]
set sdc [input_path SDC [expr {$mode eq "func" ? $func_sdc : "$root/constraints/$mode.sdc"}]]
set spef [input_path SPEF $root/build/flow/parasitics/$corner.spef]
set limits {dclk {60 380} fclk {60 450}}

# Find a clock-path slew limit in the constraints
# The limit is applied to every clock of the mode, however the constraint names them.
require_file constraints $sdc
set slew_limit ""
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {\s([0-9]+(\.[0-9]*)?)\s} "$line " -> value]} {
      judge slew_limit 0 "cannot read the limit of: [string trim $line]"
      finish
    }
    set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
  }
}
close $channel
if {$mode ne "func" && $slew_limit eq ""} {
  say "$mode/$corner: [file tail $sdc] sets no clock-path slew limit, nothing to check in this mode"
  finish
}

read_layout [input_path DEF $build_dir/final.def]
read_corner $corner $sdc $spef

# Arrival at a clock pin
# Take the midpoint of the early and late arrival of the active edge, which cancels the OCV derates, so that the
# figure is the tree's own delay.
proc clock_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the sinks of each clock
# Sinks are the clock pins of edge-triggered registers and macros. A register whose output makes another clock
# is the root of that clock, not a sink, and lockup latches carry no functional data.
set clock_makers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated]} {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        dict set clock_makers [get_full_name $cell] 1
      }
    }
  }
}
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
      if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        lappend macro_clock_pins $pin
      }
    }
  }
}
if {[llength $macro_clock_pins] == 0} {
  judge macro_clocks 0 "no macro clock pins found"
}

if {$mode eq "func"} {
  foreach {clock_name limit} $limits {
    lassign $limit skew_limit insertion_limit
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
      judge skew/$clock_name/$corner 0 "no clock $clock_name in [file tail $sdc]"
      continue
    }

    # Gather the arrivals
    set arrivals {}
    set registers 0
    set register_times {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_makers $cell]} {
        continue
      }
      set time [clock_arrival $pin rise]
      if {$time eq ""} {
        judge arrival/$clock_name/$corner 0 "no arrival at [get_full_name $pin]"
        continue
      }
      lappend arrivals [list [get_full_name $pin] $time]
      lappend register_times $time
      incr registers
    }
    set macros 0
    foreach pin $macro_clock_pins {
      if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $clock_name] < 0} {
        continue
      }
      set time [clock_arrival $pin rise]
      if {$time eq ""} {
        judge arrival/$clock_name/$corner 0 "no arrival at [get_full_name $pin]"
        continue
      }
      lappend arrivals [list [get_full_name $pin] $time]
      incr macros
    }
    if {$registers == 0} {
      judge skew/$clock_name/$corner 0 "no registers on $clock_name"
      continue
    }

    # Judge skew and insertion
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] early_pin early
    lassign [lindex $arrivals end] late_pin late
    set total 0.0
    foreach item $arrivals {
      set total [expr {$total + [lindex $item 1]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set register_times [lsort -real $register_times]
    set register_skew [expr {[lindex $register_times end] - [lindex $register_times 0]}]
    say [format "%s/%s: %d registers and %d macro pins, arrivals %.1f to %.1f ps, mean %.1f ps, registers alone %.1f ps apart" \
           $clock_name $corner $registers $macros $early $late $mean $register_skew]
    judge skew/$clock_name/$corner [expr {$late - $early <= $skew_limit}] \
      [format "%.1f ps (limit %d), %s to %s" [expr {$late - $early}] $skew_limit $early_pin $late_pin]
    judge insertion/$clock_name/$corner [expr {$late <= $insertion_limit}] \
      [format "%.1f ps at the latest sink (limit %d), mean %.1f ps" $late $insertion_limit $mean]
  }
}

# Clock slew
# Where the constraints limit the slew on clock paths, read it at every pin of every clock tree: the sinks and
# every buffer, gate and mux pin that a clock passes.
if {$slew_limit eq ""} {
  say "$mode/$corner: [file tail $sdc] sets no clock-path slew limit"
} else {
  set sinks [concat [all_registers -clock_pins] $macro_clock_pins]
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins 0
  foreach pin [get_fanin -to $sinks -flat] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  judge slew/$mode/$corner [expr {$pins > 0 && $over == 0}] \
    [format "%d of %d clock pins over %s ps, worst %.1f ps at %s" $over $pins $slew_limit $worst $worst_pin]
}

finish
