# Scan shift mode constraints

set_units -time ps -capacitance fF

# Clock
create_clock -name sclk -period 10000.0 [get_ports sclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode select
# Select sclk at every clock root. Leave scan_en free, so that shift and the slow capture edge are both timed
# on sclk and every clock gate stays timed.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, because their Liberty has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x3?]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x3?]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets
# The tester drives and samples every port against sclk.
source /opt/signoff/sdc.tcl
set tester_inputs [get_ports -filter "direction == input && name != sclk" *]
set sclk_mean [at_mean_arrival sclk]
set_input_delay {*}$sclk_mean -max 2000 $tester_inputs
set_input_delay {*}$sclk_mean -min 0 $tester_inputs
set_output_delay {*}$sclk_mean -max 2000 [all_outputs]
set_output_delay {*}$sclk_mean -min 0 [all_outputs]
