# Outline and utilization

set check_name outline
source [file dirname [info script]]/check_lib.tcl

set block [read_layout [input_path DEF $build_dir/final.def]]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Measure the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
  judge outline 0 "no die or core area in the layout"
  finish
}

# Sum the areas
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
    incr macros
  } elseif {[logic_cell $inst]} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Report the figures
# The floorplan check judges the outline and the utilization, so these lines only report.
judge die 1 [format "%.2f x %.2f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
judge core 1 [format "%.2f x %.2f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
judge aspect 1 [format "%.2f:1, %s side east-west (2.2:1 planned)" [expr {max($core_width, $core_height) / min($core_width, $core_height)}] \
  [expr {$core_width >= $core_height ? "long" : "short"}]]
judge utilization 1 [format "%.1f%% placed (%d cells %.1f um2, %d macros %.1f um2), against %.0f%% at the start" \
  $utilization $cells $cell_area $macros $macro_area [expr {100 * $core_utilization}]]
finish
