LEVELS := sidx_slice sidx_composer sidx_top
PARTITIONS := sidx_slice sidx_composer
# the top reads the partitions' abstracts from here, normally their own builds
export ABSTRACTS ?= build
SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
SRAM_VIEWS := $(SRAMS:%=build/sram/%.lib)
RTL := $(sort $(wildcard rtl/*.sv))
RTL_sidx_slice := $(filter-out rtl/sidx_composer% rtl/sidx_top%,$(RTL)) $(wildcard rtl/*_pkg.sv)
RTL_sidx_composer := $(filter-out rtl/sidx_slice% rtl/sidx_top%,$(RTL)) $(wildcard rtl/*_pkg.sv)
RTL_sidx_top := $(filter-out rtl/sidx_slice_% rtl/sidx_composer_%,$(RTL)) $(wildcard rtl/*_pkg.sv)
STAGE_SCRIPTS := flow/common.tcl
MODES := func bist shift
STAGE_FILES := place:3_place cts:4_cts route:5_route final:6_final
stage_file = $(patsubst $(1):%,%,$(filter $(1):%,$(STAGE_FILES)))
TIMED = /usr/bin/time -f 'elapsed %e s, peak %M kB'

.PHONY: FORCE $(PARTITIONS:%=abstract-%) $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cts-$(level) route-$(level) eco-$(level) check-$(level)) \
    $(foreach level,$(LEVELS),$(foreach stage,place cts route,check-flow-$(level)-$(stage)))

$(LEVELS:%=synth-%): synth-%: build/%/synth.v
$(LEVELS:%=floorplan-%): floorplan-%: build/%/2_floorplan.odb
$(LEVELS:%=place-%): place-%: build/%/3_place.odb build/%/3_place_timing_func.txt build/%/3_place_timing_bist.txt build/%/3_place.png \
    build/%/3_place_congestion.log
$(LEVELS:%=cts-%): cts-%: build/%/4_cts.odb
$(LEVELS:%=route-%): route-%: build/%/5_route.odb build/%/6_final.gds
$(LEVELS:%=eco-%): eco-%: build/%/6_final.odb
$(LEVELS:%=check-%): check-%: build/%/3_place.odb
	python3 scripts/check_floorplan.py --level $* build/$*/3_place.def

# sram views without their placeholder power
build/sram/%.lib: scripts/strip_sram_power.py
	python3 scripts/strip_sram_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# stamps change only when the content of a stage's inputs does
build/%/synth.stamp: $(SRAM_VIEWS) FORCE
	@python3 scripts/stamp.py $@ $(sort $(RTL_$*)) constraints/$*.sdc tools/synth.tcl $(SRAM_VIEWS) "$(SYNTH_VERSION)"

build/%/floorplan.stamp: build/%/synth.v FORCE
	@python3 scripts/stamp.py $@ $< constraints/$*.sdc $(STAGE_SCRIPTS) flow/floorplan.tcl flow/floorplan_$*.tcl \
	    flow/taps.tcl flow/pdn_partition.tcl flow/pdn_top.tcl flow/scan_swap.tcl $(SRAM_VIEWS) \
	    $(if $(filter sidx_top,$*),$(foreach partition,$(PARTITIONS),$(ABSTRACTS)/$(partition)/$(partition).lef $(ABSTRACTS)/$(partition)/$(partition)_SS.lib)) \
	    "$(LAYOUT_VERSION)"

# the top's stages time the partitions by their views, which change without moving a pin
partition_views = $(if $(filter sidx_top,$(1)),$(foreach partition,$(PARTITIONS),$(foreach corner,SS FF TT,$(ABSTRACTS)/$(partition)/$(partition)_$(corner).lib) \
    $(wildcard $(ABSTRACTS)/$(partition)/$(partition)_insertion.txt)))

build/%/place.stamp: build/%/2_floorplan.odb FORCE
	@python3 scripts/stamp.py $@ build/$*/2_floorplan.def constraints/$*.sdc $(STAGE_SCRIPTS) flow/scenes.tcl flow/place.tcl flow/scan_stitch.tcl tools/layout_hooks.tcl \
	    $(call partition_views,$*) "$(LAYOUT_VERSION)"

build/%/cts.stamp: build/%/3_place.odb FORCE
	@python3 scripts/stamp.py $@ build/$*/3_place.def constraints/$*.sdc $(STAGE_SCRIPTS) flow/scenes.tcl flow/cts.tcl $(wildcard flow/cts_$*.tcl) tools/layout_hooks.tcl \
	    $(call partition_views,$*) "$(LAYOUT_VERSION)"

build/%/eco.stamp: build/%/5_route.odb FORCE
	@python3 scripts/stamp.py $@ build/$*/5_route.def constraints/$*.sdc $(STAGE_SCRIPTS) flow/scenes.tcl flow/eco.tcl tools/layout_hooks.tcl $(ECO_HOOKS_INPUTS) \
	    $(call partition_views,$*) "$(LAYOUT_VERSION)"

build/%/route.stamp: build/%/4_cts.odb FORCE
	@python3 scripts/stamp.py $@ build/$*/4_cts.def constraints/$*.sdc $(STAGE_SCRIPTS) flow/scenes.tcl flow/route.tcl $(wildcard flow/route_$*.tcl) tools/layout_hooks.tcl \
	    $(call partition_views,$*) "$(LAYOUT_VERSION)"

# the partitions' abstracts come from the final layout, or from the placed one where the top
# is to start before the partitions are routed (continuous integration)
export ABSTRACT_STAGE ?= 6_final
ABSTRACT_SOURCE := $(ABSTRACT_STAGE)
build/%/abstract.stamp: build/%/$(ABSTRACT_SOURCE).odb FORCE
	@python3 scripts/stamp.py $@ build/$*/$(ABSTRACT_STAGE).def constraints/$*.sdc $(STAGE_SCRIPTS) flow/abstract.tcl "$(LAYOUT_VERSION)" $(ABSTRACT_STAGE)

# stages
build/%/synth.v: build/%/synth.stamp
	mkdir -p build/$*
	$(TIMED) $(SYNTHESIZE) $* build/$* > build/$*/synth.log 2>&1 || (tail -20 build/$*/synth.log; false)

build/%/2_floorplan.odb: build/%/floorplan.stamp
	LEVEL=$* $(TIMED) $(LAY_OUT) flow/floorplan.tcl > build/$*/floorplan.log 2>&1 || (tail -20 build/$*/floorplan.log; false)

build/%/3_place.odb: build/%/place.stamp
	LEVEL=$* $(TIMED) $(LAY_OUT) flow/place.tcl > build/$*/place.log 2>&1 || (tail -20 build/$*/place.log; false)

build/%/3_place_congestion.log: build/%/3_place.odb flow/congestion.tcl
	LEVEL=$* $(TIMED) $(LAY_OUT) flow/congestion.tcl > $@.part 2>&1 || (tail -20 $@.part; false)
	mv $@.part $@

build/%/3_place.png: build/%/3_place.odb flow/image.tcl
	LEVEL=$* STAGE=3_place $(VIEW) flow/image.tcl > build/$*/3_place_image.log 2>&1 || (tail -20 build/$*/3_place_image.log; false)

# one session a corner, so that no view takes another corner's delays
define abstract_rule
abstract-$(1): build/$(1)/$(1).lef
build/$(1)/$(1).lef: build/$(1)/abstract.stamp
	for corner in SS FF TT; do \
	    LEVEL=$(1) CORNER=$$$$corner $$(TIMED) $$(LAY_OUT) flow/abstract.tcl > build/$(1)/abstract_$$$$corner.log 2>&1 || \
	        { tail -20 build/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rule,$(partition))))

build/%/4_cts.odb: build/%/cts.stamp
	LEVEL=$* $(TIMED) $(LAY_OUT) flow/cts.tcl > build/$*/cts.log 2>&1 || (tail -20 build/$*/cts.log; false)

build/%/5_route.odb: build/%/route.stamp
	LEVEL=$* $(TIMED) $(LAY_OUT) flow/route.tcl > build/$*/route.log 2>&1 || (tail -20 build/$*/route.log; false)

# the ECO stage on the routed layout, which also lays the fillers
build/%/6_final.odb: build/%/eco.stamp
	LEVEL=$* $(TIMED) $(LAY_OUT_ECO) flow/eco.tcl > build/$*/eco.log 2>&1 || (tail -20 build/$*/eco.log; false)

# the final layout in GDS, each cell from its own layout; the top takes the partitions' GDS as well
PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAMS:%=$(PLATFORM)/lef/%.lef)
LAYOUT_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
build/%/gds.stamp: build/%/6_final.odb FORCE
	@python3 scripts/stamp.py $@ build/$*/6_final.def flow/merge_gds.py $(LAYOUT_LEFS) $(LAYOUT_GDS) \
	    $(if $(filter sidx_top,$*),$(foreach partition,$(PARTITIONS),$(ABSTRACTS)/$(partition)/$(partition).lef build/$(partition)/6_final.gds))

build/%/6_final.gds: build/%/gds.stamp
	python3 flow/merge_gds.py build/$*/6_final.def $@.part --lyt $(PLATFORM)/KLayout/asap7.lyt --empty fakeram \
	    $(foreach file,$(LAYOUT_LEFS),--lef $(file)) $(foreach file,$(LAYOUT_GDS),--gds $(file)) \
	    $(if $(filter sidx_top,$*),$(foreach partition,$(PARTITIONS),--lef $(ABSTRACTS)/$(partition)/$(partition).lef --gds build/$(partition)/6_final.gds)) \
	    > build/$*/gds.log 2>&1 || (tail -20 build/$*/gds.log; false)
	mv $@.part $@

# the top merges the partitions' final GDS
build/sidx_top/gds.stamp: $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)

# timing of a stage in one mode, with its constraint gaps, and the layout checks of a stage
define report_rules
build/%/$(1)_timing_$(2).txt: build/%/$(1).odb flow/report_timing.tcl
	LEVEL=$$* STAGE=$(1) MODE=$(2) $$(LAY_OUT) flow/report_timing.tcl > build/$$*/$(1)_timing_$(2).log 2>&1 || \
	    (tail -20 build/$$*/$(1)_timing_$(2).log; false)
endef
define check_rules
build/%/$(1)_checks.txt: build/%/$(1).odb flow/report_checks.tcl
	LEVEL=$$* STAGE=$(1) $$(LAY_OUT) flow/report_checks.tcl > build/$$*/$(1)_checks.log 2>&1 || (tail -20 build/$$*/$(1)_checks.log; false)
endef
$(foreach pair,$(STAGE_FILES),$(eval $(call check_rules,$(word 2,$(subst :, ,$(pair))))) \
    $(foreach mode,$(MODES),$(eval $(call report_rules,$(word 2,$(subst :, ,$(pair))),$(mode)))))

# flow check of a level at one stage, against the list of open items
define flow_check_rule
check-flow-$(1)-$(2): $(foreach mode,$(MODES),build/$(1)/$(3)_timing_$(mode).txt) build/$(1)/$(3)_checks.txt
	python3 scripts/check_flow.py --level $(1) --stage $(2)
endef
$(foreach level,$(LEVELS),$(foreach pair,$(STAGE_FILES), \
    $(eval $(call flow_check_rule,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# the top is laid out on the placed partitions' abstracts
build/sidx_top/floorplan.stamp: $(foreach partition,$(PARTITIONS),$(ABSTRACTS)/$(partition)/$(partition).lef)

.PRECIOUS: build/%/synth.stamp build/%/floorplan.stamp build/%/place.stamp build/%/cts.stamp build/%/route.stamp build/%/abstract.stamp \
    build/%/synth.v build/%/2_floorplan.odb build/%/3_place.odb build/%/4_cts.odb build/%/5_route.odb build/%/eco.stamp build/%/6_final.odb build/%/gds.stamp

# the top's supply feed points for sign-off, a bump pad on every M9 strap every 40 um, taken from
# its final layout into a file of sign-off settings that is committed with this generator
.PHONY: power-sources
power-sources: build/sidx_top/6_final.gds scripts/gen_power_sources.py
	python3 scripts/gen_power_sources.py build/sidx_top/6_final.def signoff/sidx_top.power.toml
