# Sign-off configuration of the dpd level
include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
