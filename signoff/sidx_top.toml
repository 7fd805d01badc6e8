include = ["signoff/sidx_top.limits.toml", "signoff/sidx_top.power.toml"]
design = "design.json"
patience = 3

# where the partitions' abstracts are read from, as in the flow
[vars]
abstracts = "build"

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

# the port driver of the limits is an lvt buffer, which no cell of the layout uses
[[corner]]
name = "SS"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

# hardened partitions
[[macro]]
name = "sidx_composer"
lef = "$abstracts/sidx_composer/sidx_composer.lef"
gds = "build/sidx_composer/6_final.gds"
# the composer's own whole run, whose power the top counts for it
report = "build/signoff-run/sidx_composer/report.json"
lib = { SS = "$abstracts/sidx_composer/sidx_composer_SS.lib", TT = "$abstracts/sidx_composer/sidx_composer_TT.lib", FF = "$abstracts/sidx_composer/sidx_composer_FF.lib" }

[[macro]]
name = "sidx_slice"
lef = "$abstracts/sidx_slice/sidx_slice.lef"
gds = "build/sidx_slice/6_final.gds"
# the slice's own whole run, whose power the top counts for each copy
report = "build/signoff-run/sidx_slice/report.json"
lib = { SS = "$abstracts/sidx_slice/sidx_slice_SS.lib", TT = "$abstracts/sidx_slice/sidx_slice_TT.lib", FF = "$abstracts/sidx_slice/sidx_slice_FF.lib" }

# the register port takes 32-bit words at byte addresses, so the two low address bits are not
# decoded, and only the control register is written, whose bits 0 to 2 (BIST, clear, counter clear)
# are all the write data that the design reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata*"]
reason = "word registers at byte addresses leave reg_addr[1:0] undecoded, and the only writable register, control, reads reg_wdata[2:0] alone (the 'Option series index interface', section Registers)"

# coverage
[[coverage.exclude]]
module = "sidx_top_seq"
text = ["default: begin"]
reason = "the state register is loaded only with the seven named states, at reset and in every arm of the case, so the eighth code of its three bits never occurs and the default arm cannot be reached"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous at their pins and enter through two-flop synchronizers, rst_n on clk and reg_rst_n on reg_clk. The partitions' rst_n pins are driven from the delayed core reset on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the four-phase request level from reg_clk, caught by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
gated_by = ["u_reg_port.u_notice_sync.stage2"]
reason = "the four-phase acknowledge level from clk, caught by two flops on reg_clk, which the synchronized reset notice clears so that no acknowledge from before a core reset completes a request after it"

[[crossing]]
scheme = "synchroniser"
from = ["reset_notice"]
reason = "the core reset's notice level from clk, caught by two flops on reg_clk. The core reset acts 21 cycles after it rises, after more than three reg_clk periods"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "loaded on reg_clk before the request rises and held until the acknowledge returns, and read on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "loaded on clk with the acknowledge and changed only by the next access, which waits for the request to fall, and taken on reg_clk only behind the synchronized acknowledge, which the reset notice clears from before a core reset acts until after it has ended"
