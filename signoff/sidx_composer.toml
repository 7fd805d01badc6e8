include = "signoff/sidx_composer.limits.toml"
design = "designs/sidx_composer.json"
patience = 3

[files]
synth = "build/sidx_composer/synth.v"
def = "build/sidx_composer/6_final.def"
gds = "build/sidx_composer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sidx_composer.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sidx_composer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sidx_composer.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/sram/fakeram_256x64.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# the bench is the whole index, so the other partitions' macros need models too
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/sram/fakeram_256x128.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]
[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/sram/fakeram7_64x256.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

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
input_ns = [0.010, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["beat_valid", "beat_data*", "beat_msg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["beat_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["beat_hold", "beat_retire", "key_credit*", "alloc_root_valid*", "alloc_root_id*", "alloc_root_last"]
modes = ["func", "bist"]
input_ns = [0.010, 0.428]

[[timing.port]]
name = ["bist_start", "bist_clear"]
modes = ["func", "bist"]
input_ns = [0.010, 0.380]

[[timing.port]]
name = ["key_*", "alloc_root_taken*", "bist_done", "bist_fail", "bist_ready", "bist_idle", "stat_*"]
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

# root ids arrive in order from the allocator, so the queue holds a base and a count
[[allow]]
what = "unread_input"
names = ["alloc_root_id*", "alloc_root_last"]
reason = "the allocator pushes consecutive root ids, so the composer's queue keeps a base and a count, and the pushed ids and the last-id flag are read only by assertions in simulation"
