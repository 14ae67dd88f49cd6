include = "signoff/bin_lane.limits.toml"
design = "designs/bin_lane.json"
patience = 3

[files]
synth = "build/bin_lane/synth/bin_lane.v"
def = "build/bin_lane/layout/final.def"
gds = "build/bin_lane/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bin_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan"

# Port budgets of the partition, derived from the top's in the constraints chapter
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]

[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[allow]]
what = "unread_input"
names = ["slot_data[9]", "slot_data[10]", "slot_data[11]", "slot_data[12]", "slot_data[13]", "slot_data[14]", "slot_data[15]"]
reason = "header bits 15 to 9 of every slot are zero by the interface specification, and the lane reads none of them"
