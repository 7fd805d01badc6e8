include = "signoff/sidx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sidx_top/synth.v"
def = "build/sidx_top/6_final.def"
gds = "build/sidx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sidx_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sidx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sidx_top.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/sram/fakeram_256x64.lib" }
model = ["tb/sidx_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]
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
