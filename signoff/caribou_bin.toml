include = "signoff/caribou_bin.limits.toml"
design = "designs/caribou_bin.json"
patience = 3

[files]
synth = "build/caribou_bin/synth/caribou_bin.v"
def = "build/caribou_bin/layout/final.def"
gds = "build/caribou_bin/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "bin_lane"
lef = "build/bin_lane/views/bin_lane.lef"
gds = "build/bin_lane/layout/final.gds"
lib = { slow = "build/bin_lane/views/bin_lane_SS.lib", fast = "build/bin_lane/views/bin_lane_FF.lib", typical = "build/bin_lane/views/bin_lane_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/caribou_bin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caribou_bin.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan"
