# Hand-off views

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

file mkdir $views_dir
read_db $build_dir/final.odb
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# Write the abstract, the netlist and the constraints
# The session without a corner writes what all corners share.
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  file copy -force $build_dir/final.v $views_dir/$top.v
  file copy -force $func_sdc $views_dir/${top}_func.sdc
  file copy -force $root/constraints/shift.sdc $views_dir/${top}_shift.sdc
  puts "views: wrote $top.lef, $top.v and the constraints of both modes"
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
# The model would otherwise count the driving cell of the clock port into every arc.
set model_sdc $views_dir/${top}_func_model.sdc
set original [open $func_sdc]
set copy [open $model_sdc w]
while {[gets $original line] >= 0} {
  if {![string match "*set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $original
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc

# Extract and write the corner's views
extract_parasitics -ext_model_file $rc_rules
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
puts "views: wrote ${top}_$corner.lib and ${top}_$corner.spef"
