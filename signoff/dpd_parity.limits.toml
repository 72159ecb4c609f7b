# Zeolite-DPD at 1.48 GHz with parity-protected tables: the low-power part at full load with its
# 16 table banks held in 256x34 macros, one even-parity bit beside each 16-bit node, on its own
# outline; the specification's limits, with power measured over the window of full traffic
kind = "block"
kit = "asap7"
cells = 53500                      # about 40,000 at eight lanes; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Power and static drop over the window of sustained full traffic that the workload run marks with
# FIGURE power_from_ns and FIGURE power_to_ns (every sample valid, both banks read, capture and
# fitter running), not over the whole run with its table load
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Macro power for the static drop analysis: the specification's estimates, the table macro's scaled
# from 3 mW at 32 bits to 34 bits
[power.macro_mw]
fakeram7_256x34 = 3.19
fakeregfile_128x64 = 1.5

# Functional clocks
[[timing.clock]]
name = ["dclk"]
modes = ["func"]
period_ns = 0.6757
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 1.3514
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["oclk"]
modes = ["func"]
period_ns = 1.6892
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.020]

# Scan shift
[[timing.clock]]
name = ["sclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Any other clock that a mode defines
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.020]

# Waveform in, west, dclk
[[timing.port]]
name = ["wave_*"]
modes = ["func"]
input_ns = [0.060, 0.340]

# DAC out, east, dclk; the DAC core needs 40 ps of hold
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [-0.040, 0.270]

# Observation ADC, south, on the clock that the ADC forwards with its data
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.150, 0.760]
against = "pin"

# AHB-Lite, north, hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# Every port in scan shift, against the tester's sclk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the sustained workload run of the testbench
[[goal]]
figure = "bench_samples_per_cycle"
min = 8

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at the starting utilization of 63%, 2.2:1, with the 1.08 um core margin: 16 table macros
# of 8.93 x 42.0 um and 4 accumulator macros (7,125 um2) with about 6,100 um2 of synthesized cells
# (release 1.6's 5,950 and the parity logic) give a die of about 21,670 um2; the bound leaves room
# for about 1,900 cells more than release 1.6's synthesis
[[goal]]
figure = "die_area_um2"
max = 21900

# Total power at TT over the window of full traffic, with the macro estimates above: the low-power
# part at full load draws about 176.1 mW there; the wider table macros' estimates add 3.0 mW, and
# the bound leaves 2.8 mW for the parity generators and checkers, the longer wires of the larger
# outline and the spread between layouts, so that the derivative keeps the low-power part's gains
[[goal]]
figure = "power_mw"
max = 182.0
