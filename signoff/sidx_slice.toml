include = "signoff/sidx_slice.limits.toml"
design = "designs/sidx_slice.json"
patience = 3

[files]
synth = "build/sidx_slice/synth.v"
def = "build/sidx_slice/6_final.def"
gds = "build/sidx_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sidx_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sidx_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sidx_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/sram/fakeram_256x128.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]
[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/sram/fakeram7_64x256.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

# the bench is the whole index, so the other partitions' macros need models too
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/sram/fakeram_256x64.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# partition budgets, derived in the budgets document: the top's share of each cycle
# the catch-all holds the loosest of the budgets below, and so also covers the
# functional ports in shift and the scan ports in func and bist
[[timing.port]]
name = ["*"]
input_ns = [0.010, 0.428]
output_ns = [0.0, 0.478]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_*"]
modes = ["func", "bist"]
input_ns = [0.010, 0.428]

[[timing.port]]
name = ["bist_start", "bist_clear"]
modes = ["func", "bist"]
input_ns = [0.0, 0.428]

[[timing.port]]
name = ["rsp_*", "req_credit*", "alloc_ret_*", "bist_done", "bist_fail", "bist_ready", "stat_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.478]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous at the pin, and it enters through a two-flop synchronizer on clk"
