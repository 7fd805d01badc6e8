export FLOW_HOME ?= /opt/orfs/flow

SYNTHESIZE = gatesyn tools/synth.tcl
LAY_OUT = env LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_init -threads 4
LAY_OUT_ECO = env LAYOUT_HOOKS=tools/layout_hooks.tcl ECO_HOOKS=$(ECO_HOOKS_FILE) laypnr -exit -no_init -threads 4
ECO_HOOKS_FILE := tools/eco_hooks.tcl
# the composer's ECO also counts its late input budgets as sign-off does
build/sidx_composer/6_final.odb: ECO_HOOKS_FILE := tools/eco_hooks_composer.tcl
# the top's ECO also counts the clock feeds to the partitions as sign-off does; private, so that
# the partitions that the top's layout waits for keep their own hooks
build/sidx_top/eco.stamp build/sidx_top/6_final.odb: private ECO_HOOKS_FILE := tools/eco_hooks_top.tcl
ECO_HOOKS_INPUTS = $(sort tools/eco_hooks.tcl $(ECO_HOOKS_FILE))
TIME_FLAT = env TIMING_HOOKS=tools/timing_hooks.tcl laypnr -exit -no_init -threads 4
TIMING_HOOKS_FILE := tools/timing_hooks.tcl
VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# tools of the machine, which no package gives
TOOLS_NEEDED := signoff verilator openroad yosys gatesyn laypnr eqcheck poppy
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	    command -v $$tool >/dev/null 2>&1 || { echo "$$tool not found" >&2; exit 1; }; \
	done
