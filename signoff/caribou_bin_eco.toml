# Sign-off of the top's kit-update ECO, under the updated views
include = "signoff/caribou_bin.limits.toml"
design = "designs/caribou_bin.json"
patience = 3

# The synthesis netlist holds banned cells, which the updated Liberty lacks, so the final netlist
# is compared with the synthesis netlist after the swap stage's replacements
[files]
synth = "build/caribou_bin/eco/synth.v"
def = "build/caribou_bin/eco/final.def"
gds = "build/caribou_bin/eco/final.gds"

# The ECO changes cells and signal wires below M8, but never the top's face or its supply layers
[frozen]
start = "build/caribou_bin/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the chip's routes reach the top's pins, and M8 and M9 carry the supply alone, whose grid the ECO must not change"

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

# The four lanes are the lane's ECO, signed off in its own whole run
[[macro]]
name = "bin_lane"
lef = "build/bin_lane/eco/views/bin_lane.lef"
gds = "build/bin_lane/eco/final.gds"
lib = { slow = "build/bin_lane/eco/views/bin_lane_SS.lib", fast = "build/bin_lane/eco/views/bin_lane_FF.lib", typical = "build/bin_lane/eco/views/bin_lane_TT.lib" }
report = "build/signoff/bin_lane_eco/report.json"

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

# Clock-domain crossings, as the clocking chapter of the plan lists them
[[crossing]]
scheme = "synchroniser"
from = ["g_record[*].u_record_fifo.u_read_pointer.gray", "g_record[*].u_record_fifo.u_write_pointer.gray", "u_return_fifo.u_read_pointer.gray", "u_return_fifo.u_write_pointer.gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain.u_output.g_returned[*].u_returned.gray"]
reason = "Gray-coded counts of returned table entries, through two-flop synchronizers into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.flush_ack", "u_reset_raster.raster_in_reset"]
reason = "single-bit flush handshake between the reset controllers, each level held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.u_core_reset_sync.meta", "u_reset_raster.u_core_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous core reset input, synchronized in each clock domain"

[[crossing]]
scheme = "reset"
from = ["raster_rst_n"]
to = ["u_reset_raster.u_raster_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous raster reset input, synchronized in its own domain"

[[crossing]]
scheme = "qualified"
from = ["g_record[*].u_record_fifo.g_entry[*].word", "u_return_fifo.g_entry[*].word"]
to = ["g_record[*].u_record_fifo.read_data", "u_return_fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_reset_core.keep_count"]
to = ["u_drain.u_order.first"]
reason = "kept batch counts, held through the flush and loaded in raster_clk under the synchronized flush acknowledge"
