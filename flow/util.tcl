# Shared procedures

# Read every corner's libraries and both modes' constraints into one session
proc read_timing {corners} {
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  set ::clock_tree_built 1
  read_constraints
}

proc read_constraints {} {
  global func_sdc root
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $root/constraints/shift.sdc
}

# Time both modes at each corner, one scene each
proc define_timing_scenes {corners} {
  foreach mode {func shift} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
}

# Read one corner's parasitics into the scenes of both modes
proc read_corner_spef {corner spef} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
}

# Read each corner's extraction of a layout, then the constraints once more
# Refuse a file that is missing or older than the layout, because it then belongs to an earlier one. The
# port delays count from the clock pin nearest the mean arrival as the constraints find it when they are
# read, so they are read again on the extracted wires.
proc read_extraction {folder layout corners} {
  foreach corner $corners {
    set spef $folder/$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $layout]} {
      error "$spef is missing or older than [file tail $layout]"
    }
    read_corner_spef $corner $spef
  }
  read_constraints
}

# Report the worst slack and the total negative slack of every scene
proc report_scene_slack {stage corners} {
  foreach mode {func shift} {
    foreach corner $corners {
      set scene ${mode}_$corner
      set line [format "%s: %-8s" $stage $scene]
      foreach delay {max min} check {setup hold} {
        set total 0.0
        foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        append line [format "  %s worst %7.1f TNS %9.1f ps" $check [sta::worst_slack -$delay -scene $scene] $total]
      }
      puts $line
    }
  }
}

# Count the violations in a report of the router's checker
proc count_route_violations {report} {
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Sum a global route's congestion report
# The router writes the report only where gcell edges exceed their adjusted capacity. Return the edge
# count, the tracks over capacity, and the five worst edges.
proc read_congestion {report} {
  if {![file exists $report]} {
    return {0 0 {}}
  }
  set edges {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $line -> capacity usage tracks
    if {[regexp {bbox = (.*) on Layer} $line -> box]} {
      lappend edges [list $tracks "usage $usage of $capacity tracks at $box um"]
    }
  }
  close $channel
  set total 0
  foreach edge $edges {
    incr total [lindex $edge 0]
  }
  return [list [llength $edges] $total [lrange [lsort -integer -decreasing -index 0 $edges] 0 4]]
}
