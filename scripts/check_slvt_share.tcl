# SLVT share

set check_name slvt_share
source [file dirname [info script]]/check_lib.tcl

set block [read_layout [input_path DEF $build_dir/final.def]]

# Count logic cells by threshold flavour
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    judge flavour 0 "[$inst getName] ([[$inst getMaster] getName]) has no threshold flavour"
    continue
  }
  dict incr flavours $flavour
}
if {$cells == 0} {
  judge cells 0 "no logic cells in the layout"
  finish
}
say [format "%d logic cells: RVT %d, LVT %d, SLVT %d" $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
judge slvt [expr {$share <= 25.0}] [format "%.1f%% of instances are SLVT (limit 25%%)" $share]
finish
