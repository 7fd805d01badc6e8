# gate-level scan shift, four-state reset and memory BIST simulations
# runs on its own (make -f tools/sim.mk TARGET) or included by the top Makefile

SIM_LEVELS := sidx_slice sidx_composer sidx_top
SIM_OUT ?= build/sim
SIM_FROM ?= build
SIM_STAGE ?= 3_place

NETLIST_sidx_slice ?= $(SIM_FROM)/sidx_slice/$(SIM_STAGE).v
NETLIST_sidx_composer ?= $(SIM_FROM)/sidx_composer/$(SIM_STAGE).v
NETLIST_sidx_top ?= $(SIM_FROM)/sidx_top/$(SIM_STAGE).v

# the top's netlist holds the partitions as black boxes, so their own netlists follow it
SIM_NETLISTS_sidx_slice = $(NETLIST_sidx_slice)
SIM_NETLISTS_sidx_composer = $(NETLIST_sidx_composer)
SIM_NETLISTS_sidx_top = $(NETLIST_sidx_top) $(NETLIST_sidx_composer) $(NETLIST_sidx_slice)

SIM_DEFINE_sidx_slice := +define+SIDX_SLICE
SIM_DEFINE_sidx_composer := +define+SIDX_COMPOSER
SIM_DEFINE_sidx_top :=

SIM_CELLS := build/sim/asap7_cells.v
SIM_MODELS := tb/sidx_fault_pkg.sv $(sort $(wildcard tb/models/*.sv))
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_TIMED = /usr/bin/time -f 'elapsed %e s, peak %M kB'

POPPY := poppy sim --timescale 1ns/1ps --threads 4
POPPY_NETLIST := $(POPPY) -nospecify -v $(SIM_CELLS)

# a run passes only with exit 0 and its own closing line of no failures
define sim_verdict
	@grep -E '^(scan|xreset|bist) |^[0-9]+ passed' $(1) | tail -2
	@grep -q -E '^[0-9]+ passed, 0 failed' $(1)
endef

.PHONY: sim-cells $(SIM_LEVELS:%=scan-sim-%) $(SIM_LEVELS:%=xreset-%) xreset-rtl bist-sim

sim-cells: $(SIM_CELLS)
$(SIM_CELLS): scripts/gen_cell_library.py
	python3 scripts/gen_cell_library.py $@

define sim_rule
scan-sim-$(1): $(SIM_CELLS)
	@mkdir -p $(SIM_OUT)/$(1)
	python3 scripts/trace_scan_chains.py $(SIM_NETLISTS_$(1)) --include $(SIM_OUT)/$(1)/scan_chains.svh \
	    > $(SIM_OUT)/$(1)/trace.txt || { tail -5 $(SIM_OUT)/$(1)/trace.txt; exit 1; }
	@tail -1 $(SIM_OUT)/$(1)/trace.txt
	$(SIM_TIMED) $(POPPY_NETLIST) --top sidx_scan_tb $(SIM_DEFINE_$(1)) +incdir+$(SIM_OUT)/$(1) +incdir+tb/scan \
	    $(SIM_NETLISTS_$(1)) $(SIM_MODELS) tb/scan/sidx_scan_tb.sv > $(SIM_OUT)/$(1)/scan.log 2>&1; \
	    status=$$$$?; tail -1 $(SIM_OUT)/$(1)/scan.log; [ $$$$status -eq 0 ] || { grep -m 20 FAIL $(SIM_OUT)/$(1)/scan.log; exit 1; }
	$(call sim_verdict,$(SIM_OUT)/$(1)/scan.log)

xreset-$(1): $(SIM_CELLS)
	@mkdir -p $(SIM_OUT)/$(1)
	$(SIM_TIMED) $(POPPY_NETLIST) --top sidx_xreset_tb $(SIM_DEFINE_$(1)) +incdir+tb/scan \
	    $(SIM_NETLISTS_$(1)) $(SIM_MODELS) tb/xreset/sidx_xreset_tb.sv > $(SIM_OUT)/$(1)/xreset.log 2>&1; \
	    status=$$$$?; tail -1 $(SIM_OUT)/$(1)/xreset.log; [ $$$$status -eq 0 ] || { grep -m 20 FAIL $(SIM_OUT)/$(1)/xreset.log; exit 1; }
	$(call sim_verdict,$(SIM_OUT)/$(1)/xreset.log)
endef
$(foreach level,$(SIM_LEVELS),$(eval $(call sim_rule,$(level))))

# the top's RTL, with the bench's model of the kit's clock gate
xreset-rtl:
	@mkdir -p $(SIM_OUT)/rtl
	$(SIM_TIMED) $(POPPY) --top sidx_xreset_tb +incdir+tb/scan $(SIM_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv \
	    $(SIM_MODELS) tb/xreset/sidx_xreset_tb.sv > $(SIM_OUT)/rtl/xreset.log 2>&1; \
	    status=$$?; tail -1 $(SIM_OUT)/rtl/xreset.log; [ $$status -eq 0 ] || { grep -m 20 FAIL $(SIM_OUT)/rtl/xreset.log; exit 1; }
	$(call sim_verdict,$(SIM_OUT)/rtl/xreset.log)

# BIST from the register port on the top with its partitions: a clean March C- pass, then
# one stuck bit at a time in a strike, a composer and an expiry macro. BIST_SIM_ARGS takes
# plusargs for other runs: +plant_unexpected=u_slice1.u_expiry2 must fail, and +every_macro
# adds a run with a stuck bit in each macro in turn
BIST_SIM_ARGS ?=
BIST_SIM_FILES := tb/bist/sidx_march_watch.sv tb/bist/sidx_bist_tb.sv

bist-sim: $(SIM_CELLS)
	@mkdir -p $(SIM_OUT)/bist
	python3 tb/bist/bist_macros.py $(SIM_NETLISTS_sidx_top) --include $(SIM_OUT)/bist/sidx_bist_macros.svh \
	    > $(SIM_OUT)/bist/macros.txt || { tail -5 $(SIM_OUT)/bist/macros.txt; exit 1; }
	@tail -1 $(SIM_OUT)/bist/macros.txt
	$(SIM_TIMED) $(POPPY_NETLIST) --top sidx_bist_tb +incdir+$(SIM_OUT)/bist \
	    $(SIM_NETLISTS_sidx_top) $(SIM_MODELS) $(BIST_SIM_FILES) $(BIST_SIM_ARGS) > $(SIM_OUT)/bist/bist.log 2>&1; \
	    status=$$?; tail -1 $(SIM_OUT)/bist/bist.log; [ $$status -eq 0 ] || { grep -m 20 FAIL $(SIM_OUT)/bist/bist.log; exit 1; }
	$(call sim_verdict,$(SIM_OUT)/bist/bist.log)
