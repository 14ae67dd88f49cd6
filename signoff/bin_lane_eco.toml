# Sign-off of the lane's kit-update ECO, under the updated views
include = "signoff/bin_lane.limits.toml"
design = "designs/bin_lane.json"
patience = 3

# The synthesis netlist holds banned cells, which the updated Liberty lacks, so the final netlist
# is compared with the synthesis netlist after the swap stage's replacements (make eco-synth)
[files]
synth = "build/bin_lane/eco/synth.v"
def = "build/bin_lane/eco/final.def"
gds = "build/bin_lane/eco/final.gds"

# The ECO may change cells and wires, but never the lane's face to the top
[frozen]
start = "build/bin_lane/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "one ECO database serves all four lane instances, whose pins the top has routed to"

[[corner]]
name = "SS"
role = "slow"
lib = "build/kit_update/lib_eco/SS/*.lib"
rcx = "build/kit_update/rc/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = "build/kit_update/lib_eco/TT/*.lib"
rcx = "build/kit_update/rc/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = "build/kit_update/lib_eco/FF/*.lib"
rcx = "build/kit_update/rc/rcx_patterns.rules"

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

# Port budgets of the partition, as in the lane's own configuration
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
