# Hold-fixing cell area

set check_name hold_cells
source [file dirname [info script]]/check_lib.tcl

# Hold repair names each cell that it inserts after its own prefix, which is the only mark it leaves.
set hold_patterns [input_path HOLD_PATTERNS {hold*}]

set block [read_layout [input_path DEF $build_dir/final.def]]

# Sum the logic area and the hold cells' share of it
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  set area [inst_area $inst]
  set cell_area [expr {$cell_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $hold_patterns {
    if {[string match $pattern $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr hold_masters [[$inst getMaster] getName]
      break
    }
  }
}
if {$cell_area == 0.0} {
  judge cells 0 "no logic cells in the layout"
  finish
}
say [format "%d hold cells named %s, %.1f um2 of %.1f um2 of logic cells" $hold_count $hold_patterns $hold_area $cell_area]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  say [format "  %5d %s" $count $master]
}

# Compare with the database before repair
# Where one is given, every buffer or delay cell that it lacks is counted as well, so that hold cells under
# another name are not missed.
set before [input_path BEFORE_REPAIR_DEF ""]
if {$before ne ""} {
  require_file before_repair $before
  set names {}
  set channel [open $before]
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  close $channel
  set added_area 0.0
  set added 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[logic_cell $inst] && ![dict exists $names $name] && [regexp {^(BUF|HB|DLY)} $master]} {
      set added_area [expr {$added_area + [inst_area $inst]}]
      incr added
    }
  }
  say [format "%d buffer and delay cells since %s, %.1f um2" $added [file tail $before] $added_area]
  set hold_area [expr {max($hold_area, $added_area)}]
}

set share [expr {100.0 * $hold_area / $cell_area}]
judge hold_area [expr {$share < 7.0}] [format "hold cells are %.2f%% of standard-cell area (limit under 7%%)" $share]
finish
