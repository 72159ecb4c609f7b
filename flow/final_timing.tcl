# Timing of the final layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $thread_count

read_db $build_dir/final.odb
read_timing $timing_corners
define_timing_scenes $timing_corners
source $platform_dir/setRC.tcl

# Read the extraction of the final DEF
read_extraction $parasitics_dir $build_dir/final.def $timing_corners

# Report every scene
report_scene_slack final $timing_corners
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/final_paths.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $build_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
report_design_area
