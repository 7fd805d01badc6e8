# option series index: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

SIGNOFF_OUT := build/signoff-ci

# continuous integration takes every level through detailed routing and the ECO stage to its
# final layout, on which the flow checks and equivalence run. The top is laid out on the
# abstracts of the final partitions, as in the sign-off build
STAGE_sidx_slice := final
STAGE_sidx_composer := final
STAGE_sidx_top := final

# the bench passes, so coverage and mutants run with it
BENCH_CHECKS := lock,design,bench,coverage,mutants
BENCH_JOBS := 5

include tools/equiv.mk
include tools/sim.mk
include flow/flat.mk
include flow/handoff.mk

TEST_PARTS := bench flow equiv early floorplan
TEST_JOBS := 3

.PHONY: help test designs model signoff signoff-layouts lock place-all $(TEST_PARTS:%=test-%)

help:
	@echo "make test        continuous-integration checks (see README)"
	@echo "make place-all   synthesis and placement of every level"
	@echo "make equiv-LEVEL equivalence of a level's last netlist with its RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     whole sign-off of every level"
	@echo "make handoff     hand-off views of every level (see README)"

designs:
	python3 scripts/gen_designs.py

lock:
	signoff lock

# bench, design and lock checks of one level, each in its own folder
bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j $(BENCH_JOBS) --out $(SIGNOFF_OUT)/$*-bench

# constraints and taps of a level on the DEF of its last stage, which its database stands for
$(foreach level,$(LEVELS),$(eval early-$(level): build/$(level)/$(call stage_file,$(STAGE_$(level))).odb))
early-%:
	signoff run signoff/$*.toml $(if $(filter sidx_top,$*),-D abstracts=$(ABSTRACTS)) --early build/$*/$(call stage_file,$(STAGE_$*)).def --out $(SIGNOFF_OUT)/$*-early

place-all: place-sidx_slice place-sidx_composer place-sidx_top

model:
	model/run.sh

# every part runs, even after one has failed, and each is timed
test:
	@passed=0; failed=0; begin=$$(date +%s); \
	for part in $(TEST_PARTS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -k -j$(TEST_JOBS) test-$$part; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=failed; \
	    fi; \
	    echo "test-$$part $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "test took $$(($$(date +%s) - begin)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-bench: lock $(LEVELS:%=bench-%)
test-flow: $(foreach level,$(LEVELS),check-flow-$(level)-$(STAGE_$(level)))
test-equiv: $(LEVELS:%=equiv-%)
test-early: $(LEVELS:%=early-%)
test-floorplan: $(LEVELS:%=check-%)

# the whole sign-off: every level to GDS, the ECO stage included, the partitions' abstracts and the
# top's supply feed, then the whole run of each level (partitions first, one at a time, each
# recording its figures in runs/signoff.csv), flat timing and the project's own checks of the
# final layouts. Every step runs even after one has failed, and the target fails if any did
SIGNOFF_RUN_OUT := build/signoff-run
SIGNOFF_JOBS := 8
signoff-layouts: $(foreach level,$(LEVELS),build/$(level)/6_final.gds) $(PARTITIONS:%=abstract-%) power-sources
signoff: signoff-layouts
	@failed=0; \
	for level in sidx_composer sidx_slice sidx_top; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUN_OUT)/$$level 2>&1 | tee $(SIGNOFF_RUN_OUT)-$$level.log; \
	    grep -q '^SIGNOFF PASS' $(SIGNOFF_RUN_OUT)-$$level.log || failed=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing clock-report || failed=1; \
	for level in $(LEVELS); do \
	    python3 scripts/check_floorplan.py --level $$level build/$$level/6_final.def || failed=1; \
	    $(MAKE) --no-print-directory scan-sim-$$level xreset-$$level SIM_STAGE=6_final || failed=1; \
	done; \
	$(MAKE) --no-print-directory bist-sim SIM_STAGE=6_final || failed=1; \
	exit $$failed
