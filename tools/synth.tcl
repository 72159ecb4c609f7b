# Synthesis of dpd

# Read settings and libraries
set netlist [lindex $argv 0]
set report_dir [lindex $argv 1]
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count

# Map with RVT and LVT only, and leave SLVT to timing repair after the clock tree.
set vt_tags {R L}
read_liberty -dont_use $dont_use_cells [corner_libs SS]

# Read the sources
read_rtl -top $top {*}[lrange $argv 2 end]

# Keep every register of the RTL under its own name, because the sign-off register check pairs them by name.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each lane whole, so that its cells carry the lane's path into the floorplan, which sizes the lane
# columns from them.
set_keep_hierarchy lane

# Read constraints
read_sdc -read_dir /opt/signoff $func_sdc

# Synthesize and write
synthesize
write_netlist -flat -paths $netlist

# Report
report_cell_usage -flat > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_wns > $report_dir/synth_wns.txt
report_tns > $report_dir/synth_tns.txt
report_checks -path_count 5 > $report_dir/synth_paths.txt
