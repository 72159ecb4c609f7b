# Functional mode constraints

set_units -time ps -capacitance fF

# Clocks
# A speed grade's constraints set dclk_period and oclk_period before they read this file.
if {![info exists dclk_period]} {
  set dclk_period 675.7
}
set fclk_period [expr {2 * $dclk_period}]
create_clock -name dclk -period $dclk_period [get_ports dclk]

# Place fclk on the output of the scan mux behind the divider gate. The gate passes every other dclk
# pulse, so fclk rises with dclk edges 1, 3, 5 and stays high for half a dclk period.
set fclk_root [get_pins u_clock_reset/u_fclk_mux/u_ao/Y]
create_generated_clock -name fclk -source [get_ports dclk] -edges {1 2 5} $fclk_root

if {![info exists oclk_period]} {
  set oclk_period 1689.2
}
create_clock -name oclk -period $oclk_period [get_ports oclk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode select
# Hold the test controls inactive, because every root then selects its own clock and the scan enables stay off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl

# Waveform in (west, dclk)
set wave_ports [get_ports {wave_data[*] wave_valid wave_hold}]
set dclk_mean [at_mean_arrival dclk]
set_input_delay {*}$dclk_mean -max 340 $wave_ports
set_input_delay {*}$dclk_mean -min 60 $wave_ports

# DAC out (east, dclk)
set dac_ports [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$dclk_mean -max 270 $dac_ports
set_output_delay {*}$dclk_mean -min -40 $dac_ports

# Scan ports (north) in functional mode
# Give the tester ports the waveform budgets on dclk. The case values above keep them out of every
# functional path, and shift mode times them against sclk with the tester's own budgets.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$dclk_mean -max 340 $scan_inputs
set_input_delay {*}$dclk_mean -min 60 $scan_inputs
set_output_delay {*}$dclk_mean -max 270 $scan_outputs
set_output_delay {*}$dclk_mean -min -40 $scan_outputs

# Bound the scan inputs' paths in this mode to the tester's shift budget and drop their hold checks.
# scan_en is held low, so no scan flop takes its scan input here, and each chain may start on any clock
# tree; shift mode times these paths against sclk.
set_max_delay 2000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Observation ADC (south, oclk)
# Time the ADC word against the oclk pin, because the ADC forwards oclk beside its data.
set adc_ports [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock oclk -max 760 $adc_ports
set_input_delay -clock oclk -min 150 $adc_ports

# AHB-Lite (north, hclk)
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set hclk_mean [at_mean_arrival hclk]
set_input_delay {*}$hclk_mean -max 1375 $ahb_inputs
set_input_delay {*}$hclk_mean -min 0 $ahb_inputs
set_output_delay {*}$hclk_mean -max 1375 $ahb_outputs
set_output_delay {*}$hclk_mean -min 0 $ahb_outputs

# Asynchronous resets
# Bound drst_n and orst_n to one dclk period and drop their hold checks, because each is asserted
# asynchronously and released through its own reset synchronizer.
set async_resets [get_ports {drst_n orst_n}]
set_max_delay $dclk_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# Crossings between oclk and dclk
# Bound the FIFO pointers and words to one dclk period both ways, so that a Gray pointer changes at most once
# within the synchronizer's window, and drop hold, which has no meaning between unrelated clocks.
set_max_delay $dclk_period -ignore_clock_latency -from [get_clocks oclk] -to [get_clocks dclk]
set_max_delay $dclk_period -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks oclk]
set_false_path -hold -from [get_clocks oclk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks dclk] -to [get_clocks oclk]

# Crossings between hclk and dclk
# Bound the commit and table handshakes and the status bits to one dclk period, because their held data must
# settle before the request passes two synchronizer flops, and drop hold between the unrelated clocks.
set_max_delay $dclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dclk]
set_max_delay $dclk_period -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks dclk] -to [get_clocks hclk]

# Crossings between hclk and fclk
# Bound the fitter's commit handshake and status to one fclk period, for the same reason.
set_max_delay $fclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks fclk]
set_max_delay $fclk_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks hclk]

# Crossing oclk to hclk
# Bound the ADC reset level that the register bank reads to one oclk period, and drop its hold check.
set_max_delay $oclk_period -ignore_clock_latency -from [get_clocks oclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks oclk] -to [get_clocks hclk]
