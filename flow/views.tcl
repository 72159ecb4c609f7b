# Hand-off views

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

file mkdir $views_dir
read_db $build_dir/final.odb
set block [ord::get_db_block]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# Replace the obstructions of a written abstract
# The abstract writer blocks every layer in use over the whole die, the supply pin layer and the implants
# too, which would keep the level above off its own supply pins. Keep the whole-die blocks of the routing
# layers up to max_route_layer, block the grid between them and the pin layer by its own straps, and give
# the pin layer nothing but the pins.
proc rewrite_obstructions {lef block} {
  global max_route_layer supply_pin_layer
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
  set pin_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level && $level < $pin_level} {
          dict lappend straps [[$box getTechLayer] getName] \
            [format "%.3f %.3f %.3f %.3f" {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
              expr {double($edge) / $dbu}
            }]]
        }
      }
    }
  }
  if {![dict size $straps]} {
    error "views: no grid straps found between $max_route_layer and $supply_pin_layer"
  }

  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set layer ""
  set inside 0
  foreach line $lines {
    set word [lindex $line 0]
    if {!$inside} {
      if {$word eq "OBS"} {
        set inside 1
      }
      lappend kept $line
      continue
    }
    if {$word eq "END"} {
      dict for {name boxes} $straps {
        lappend kept "    LAYER $name ;"
        foreach box [lsort -unique $boxes] {
          lappend kept "     RECT  $box ;"
        }
      }
      set inside 0
      lappend kept $line
      continue
    }
    if {$word eq "LAYER"} {
      set layer [[$tech findLayer [lindex $line 1]] getRoutingLevel]
    }
    if {$layer >= 1 && $layer <= $top_level} {
      lappend kept $line
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "views: [dict size $straps] grid layer(s) blocked by strap, [llength [dict get $straps [lindex [dict keys $straps] 0]]] straps on the first"
}

# Read the functional constraints as one text
# A speed grade's constraints set its period and then read the released file beside them. The views take
# that file in place of the line that reads it, so that the chip team gets one file.
proc expand_sdc {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read -nonewline $channel] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend lines {*}[expand_sdc [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}
set func_lines [expand_sdc $func_sdc]

# Write the shared views
# The session without a corner writes what all corners share.
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  rewrite_obstructions $views_dir/$top.lef $block
  file copy -force $build_dir/final.gds $views_dir/$top.gds
  file copy -force $build_dir/final.v $views_dir/$top.v
  file copy -force $build_dir/scan_chains.txt $views_dir/${top}_scan_chains.txt
  set channel [open $views_dir/${top}_func.sdc w]
  puts $channel [join $func_lines "\n"]
  close $channel
  file copy -force $root/constraints/shift.sdc $views_dir/${top}_shift.sdc
  puts "views: wrote $top.lef, $top.gds, $top.v, the scan chains and the constraints of both modes"
  exit
}
if {$corner ni $view_corners} {
  error "views: VIEW_CORNER must be one of $view_corners, not $corner"
}

# Read one corner alone
# With several corners in one session every model takes the slow clock-to-output, which would hide hold
# misses at the level above.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# Constrain without the port drivers
# OpenROAD's model writer counts the driving cell of the clock port into every arc. Each corner writes its
# own copy, because the corners run side by side.
file mkdir $views_dir/model
set model_sdc $views_dir/model/${top}_func_$corner.sdc
set copy [open $model_sdc w]
set dropped 0
foreach line $func_lines {
  if {[string match "*set_driving_cell*" $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
if {$dropped == 0} {
  error "views: no set_driving_cell line found in $func_sdc"
}
set ::clock_tree_built 1
read_sdc $model_sdc
puts "views: $dropped set_driving_cell line(s) left out of [file tail $model_sdc]"

# Take the corner's parasitics
# A fresh extraction serves until the flow writes CORNER.spef files that match sign-off. Then set
# view_parasitics to their folder in the settings.
set spef $views_dir/${top}_$corner.spef
if {[info exists view_parasitics] && $view_parasitics ne ""} {
  file copy -force $view_parasitics/$corner.spef $spef
  puts "views: parasitics from $view_parasitics/$corner.spef"
} else {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  puts "views: parasitics from a fresh extraction with [file tail $rc_rules]"
}
read_spef $spef

# Write the timing model
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

# Derate the clock-to-output arcs
# The model writer derates the setup and hold checks at the ports but leaves the clock-to-output arcs at
# their nominal delay, about 25 ps short of the level's own late delay at SS and as much over its early one.
# Scale their delay tables by the constraints' late derate, and the early groups (those with an sdf_cond)
# by the early derate.
set derates {early 1.0 late 1.0}
set channel [open $model_sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_timing_derate -(early|late) ([0-9.]+)\s*$} $line -> kind value]} {
    dict set derates $kind $value
  }
}
close $channel

set lib $views_dir/${top}_$corner.lib
set channel [open $lib]
set lines [split [read $channel] "\n"]
close $channel
set edge_arc 0
set early 0
set table 0
set scaled 0
set written {}
foreach line $lines {
  set word [string trim $line]
  if {[string match "timing()*" $word]} {
    set edge_arc 0
    set early 0
  } elseif {[regexp {^timing_type : (rising_edge|falling_edge)} $word]} {
    set edge_arc 1
  } elseif {[string match "sdf_cond*" $word]} {
    set early 1
  } elseif {$edge_arc && [regexp {^cell_(rise|fall)\(} $word]} {
    set table 1
    incr scaled
  } elseif {$table && $word eq "\}"} {
    set table 0
  } elseif {$table} {
    set factor [dict get $derates [expr {$early ? "early" : "late"}]]
    set line [regsub -all {[-0-9.]+(e[-+]?[0-9]+)?} $line {[format %.2f [expr {\0 * $factor}]]}]
    set line [subst -nobackslashes -novariables $line]
  }
  lappend written $line
}
set channel [open $lib w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "views: $scaled clock-to-output tables scaled by [dict get $derates late] (late) and [dict get $derates early] (early)"
puts "views: wrote ${top}_$corner.lib and ${top}_$corner.spef"
