# views for hand-off of every level, from the final layouts in HANDOFF_FROM. Those of this build
# are brought up to date first, and those of another build are taken as they stand
HANDOFF_FROM ?= build
HANDOFF := build/handoff
HANDOFF_CORNERS := SS FF TT

handoff_timing_views = $(addprefix $(HANDOFF)/$(1)/$(1),.lef .spef $(HANDOFF_CORNERS:%=_%.lib))
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v $(MODES:%=_%.sdc)) $(call handoff_timing_views,$(1))

# the top is timed on the partitions' hand-off views
handoff_partition_views = $(if $(filter sidx_top,$(1)),$(foreach partition,$(PARTITIONS), \
    $(HANDOFF)/$(partition)/$(partition).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(partition)/$(partition)_%.lib)))
HANDOFF_RUN = HANDOFF_FROM=$(HANDOFF_FROM) ABSTRACTS=$(HANDOFF) $(TIMED) $(LAY_OUT)

.PHONY: handoff
handoff: $(LEVELS:%=$(HANDOFF)/work/%/readback.log)
	@grep -h -E 'as the netlist|wns' $^

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM)/$(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@

# the final netlist is written with the routed database
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp $(HANDOFF_FROM)/$(1)/6_final.v $$@.part
	mv $$@.part $$@

# one session a corner, so that no view takes another corner's delays. The slow corner goes
# first, since its session extracts the parasitics that the others read
$(call handoff_timing_views,$(1)) &: $(HANDOFF_FROM)/$(1)/6_final.odb flow/handoff.tcl $(STAGE_SCRIPTS) constraints/$(1).sdc \
    $(SRAM_VIEWS) $(call handoff_partition_views,$(1))
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	for corner in $(HANDOFF_CORNERS); do \
	    LEVEL=$(1) CORNER=$$$$corner $$(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF)/work/$(1)/views_$$$$corner.log 2>&1 || \
	        { tail -20 $(HANDOFF)/work/$(1)/views_$$$$corner.log; rm -f $(call handoff_timing_views,$(1)); exit 1; }; \
	done

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).spef flow/handoff_sdc.tcl $(STAGE_SCRIPTS) constraints/$(1).sdc
	LEVEL=$(1) MODE=$$* $$(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/work/$(1)/sdc_$$*.log 2>&1 || \
	    (tail -20 $(HANDOFF)/work/$(1)/sdc_$$*.log; rm -f $$@; false)

# every view read back with the netlist in a session of its own
$(HANDOFF)/work/$(1)/readback.log: $(call handoff_views,$(1)) $(call handoff_partition_views,$(1)) flow/handoff_check.tcl
	LEVEL=$(1) $$(HANDOFF_RUN) flow/handoff_check.tcl > $$@.part 2>&1 || (tail -20 $$@.part; false)
	@$$(call flat_log_check,$$@.part,$$@.part)
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
