# flat timing of the top on the partitions' final netlists and parasitics
FLAT := build/flat
FLAT_CORNERS := SS FF

# the top's latest stage with a clock tree, and the partitions' final one
FLAT_TOP_STAGE ?= $(firstword $(foreach stage,6_final 5_route 4_cts,$(if $(wildcard build/sidx_top/$(stage).odb),$(stage))))
FLAT_STAGE_sidx_top = $(FLAT_TOP_STAGE)
FLAT_STAGE_sidx_slice := 6_final
FLAT_STAGE_sidx_composer := 6_final
FLAT_SPEFS = $(foreach level,$(LEVELS),$(FLAT)/$(level)_$(FLAT_STAGE_$(level)).spef)
FLAT_NETLISTS = $(foreach level,$(LEVELS),build/$(level)/$(FLAT_STAGE_$(level)).v)
FLAT_INPUTS = $(FLAT_SPEFS) $(FLAT)/netlists.stamp flow/flat_design.tcl constraints/sidx_top.sdc $(SRAM_VIEWS) $(TIMING_HOOKS_FILE)

.PHONY: flat-timing clock-report flat-top-stage $(LEVELS:%=spef-%)

flat-top-stage:
	@[ -n "$(FLAT_TOP_STAGE)" ] || { echo "build/sidx_top has no database with a clock tree" >&2; exit 1; }
	@echo "top at $(FLAT_TOP_STAGE)"

# the layouts are no prerequisites, so that a database taken from another build does not start
# the flow. Stamps follow their content instead
$(foreach level,$(LEVELS),$(eval spef-$(level): flat-top-stage $(FLAT)/$(level)_$(FLAT_STAGE_$(level)).spef))

$(FLAT)/netlists.stamp: FORCE
	@python3 scripts/stamp.py $@ $(FLAT_NETLISTS)

define flat_spef_rule
$(FLAT)/$(1)_%.spef.stamp: FORCE
	@python3 scripts/stamp.py $$@ build/$(1)/$$*.odb flow/flat_spef.tcl $(STAGE_SCRIPTS) constraints/$(1).sdc "$(LAYOUT_VERSION)"

$(FLAT)/$(1)_%.spef: $(FLAT)/$(1)_%.spef.stamp
	@[ -f build/$(1)/$$*.odb ] || { echo "build/$(1)/$$*.odb is missing" >&2; exit 1; }
	LEVEL=$(1) STAGE=$$* $$(TIMED) $$(LAY_OUT) flow/flat_spef.tcl > $(FLAT)/$(1)_$$*_spef.log 2>&1 || \
	    (tail -20 $(FLAT)/$(1)_$$*_spef.log; false)

.PRECIOUS: $(FLAT)/$(1)_%.spef.stamp $(FLAT)/$(1)_%.spef
endef
$(foreach level,$(LEVELS),$(eval $(call flat_spef_rule,$(level))))

# a constraint or a SPEF net that matches nothing is only warned of, so the log is read for them
# and the report is taken back
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped|matches nothing|there is no net|has no pin|has no node)
flat_log_check = if grep -q -E '$(UNMATCHED)' $(1); then grep -E '$(UNMATCHED)' $(1) | head -20; rm -f $(2); \
    echo "$(2): names above match nothing" >&2; exit 1; fi

# one session a corner, every mode in each
flat-timing: flat-top-stage $(FLAT_CORNERS:%=$(FLAT)/timing_%.txt)
	@cat $(FLAT_CORNERS:%=$(FLAT)/timing_%.txt)

$(FLAT)/timing_%.txt: $(FLAT_INPUTS) flow/flat_timing.tcl
	@rm -f $@
	CORNER=$* TOP_STAGE=$(FLAT_TOP_STAGE) $(TIMED) $(TIME_FLAT) flow/flat_timing.tcl > $(FLAT)/timing_$*.log 2>&1 || \
	    (tail -20 $(FLAT)/timing_$*.log; rm -f $@; false)
	@$(call flat_log_check,$(FLAT)/timing_$*.log,$@)

clock-report: flat-top-stage $(FLAT)/clock_report.txt
	@cat $(FLAT)/clock_report.txt

$(FLAT)/clock_report.txt: $(FLAT_CORNERS:%=$(FLAT)/clock_%.txt)
	cat $^ > $@

$(FLAT)/clock_%.txt: $(FLAT_INPUTS) flow/clock_report.tcl
	@rm -f $@
	CORNER=$* TOP_STAGE=$(FLAT_TOP_STAGE) $(TIMED) $(TIME_FLAT) flow/clock_report.tcl > $(FLAT)/clock_$*.log 2>&1 || \
	    (tail -20 $(FLAT)/clock_$*.log; false)
	@$(call flat_log_check,$(FLAT)/clock_$*.log,$@)
