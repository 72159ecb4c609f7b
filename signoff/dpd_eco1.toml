# Sign-off configuration of release 1.1: the clipped-code ECO on the routed database of release 1.0
include = "signoff/dpd.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan and global placement"

# Cells that the flow adds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["hburst*", "hprot*", "htrans[0]"]
reason = "AHB-Lite burst and protection inputs carry nothing that this slave uses, and htrans[1] alone tells a transfer; bursts are served as single transfers"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.commit_req", "u_ahb.snap_req", "u_ahb.table_req", "u_bus.table_ack", "u_cfg.commit_ack", "u_cfg.snap_ack"]
reason = "four-phase request and acknowledge levels of the commit, snapshot arm and table handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.cap_run", "u_capture.cap_stale", "u_capture.snap_valid", "u_fitter.state"]
reason = "status levels to hclk, each bit on its own synchronizer and read as independent bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.realign_toggle", "u_fitter.block_toggle"]
reason = "event toggles to hclk, where a change of level sets a sticky flag"

[[crossing]]
scheme = "synchroniser"
from = ["clip_toggle"]
reason = "clipped-code event toggle to hclk, paced to flip at most once in 16 dclk cycles; a change of level sets a sticky flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_fitter.block_gray"]
reason = "Gray-coded count of applied blocks, which changes one bit at a time except at the fitter's reset after a dclk reset, while the register reads 0 under the dclk-reset mask"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fifo.wr_gray"]
reason = "Gray-coded FIFO write pointer from oclk to dclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cap_en"]
reason = "capture enable into oclk, which opens the FIFO write side"

[[crossing]]
scheme = "reset"
from = ["drst_n", "orst_n"]
modes = ["func"]
reason = "reset pins, asserted at once and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_drst_sync.u_second", "u_clock_reset.u_orst_sync.u_second"]
modes = ["func"]
reason = "the dclk reset seen in hclk and the oclk reset seen in dclk, as status and to end transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_*"]
to = ["u_cfg.*"]
reason = "shadow values in holding registers that load only while the commit handshake is idle; taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.table_write", "u_ahb.table_wdata", "u_ahb.table_bank", "u_ahb.table_addr"]
to = ["u_bus.*"]
reason = "table request held steady until the acknowledge; taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bus.table_ok", "u_bus.op_word", "u_capture.snap_adc", "u_capture.snap_cur"]
to = ["u_ahb.*"]
reason = "answer and snapshot data held steady until hclk has taken them after the synchronized acknowledge or valid level"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.entry"]
to = ["u_capture.u_fifo.*"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "static"
from = ["u_cfg.adc_pick"]
to = ["u_capture.u_fifo.*"]
reason = "the sample pick changes only by commit, and a change restarts the refill, so no pair uses a word written around it"

# Kit cell models stand for cells; they hold no logic of the design's own to mutate
[[mutants.keep]]
module = "ICGx4_ASAP7_75t_R"
reason = "simulation model of the kit's clock gate cell"

[[mutants.keep]]
module = "DFFASRHQNx1_ASAP7_75t_R"
reason = "simulation model of the kit's flip-flop with asynchronous set and reset"

[[mutants.keep]]
module = "AO22x2_ASAP7_75t_R"
reason = "simulation model of the kit's AND-OR cell in the clock muxes"

[[mutants.keep]]
module = "INVx1_ASAP7_75t_R"
reason = "simulation model of the kit's inverter in the clock muxes"

# The ECO against release 1.0
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clip_pending$_DFF_P_", "clip_toggle$_DFFE_PP_", "clip_wait*", "u_ahb/clip_trail*", "u_ahb/events[3]$_DFF_P_",
  "u_ahb/u_clip_sync/*", "u_lane[*].u_lane/u_interp/out_clipped$_DFF_P_", "_15497_", "_15502_", "_15505_", "_15506_", "_21484_"]
reason = "the 19 flops of the clipped-code event are new sinks on existing leaves of their own clock branches; _15497_, _15502_, _15505_ and _15506_ were gates of the read path of hrdata bit 3, and _21484_ the last gate of the next state of u_bus/state[1], which the change takes from the synthesis of the patched RTL; all five drive nothing after the change and were swept"

# Cells added and nets routed again, each at most twice the estimate of the ECO's plan
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "nets_rerouted"
max = 240
