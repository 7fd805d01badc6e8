EQUIV_BUDGET ?= 1800
PENDING ?= $(firstword $(wildcard signoff/pending tb/pending) signoff/pending)

# equivalence of a level's last netlist with its RTL, in two proofs through the synthesized netlist;
# the stage's database stands for its netlist, which has no rule of its own, and eqcheck runs
# in the real folder because it refuses a path through a link
define equiv_rule
STAGE_$(1) ?= place
equiv-$(1): build/$(1)/equiv/verdict
build/$(1)/equiv/verdict: build/$(1)/synth.v build/$(1)/$$(call stage_file,$$(STAGE_$(1))).odb \
    $(if $(filter sidx_top,$(1)),design.json,designs/$(1).json) $$(RTL_$(1)) tools/eqcheck_job.py tools/eqcheck_job.yaml
	rm -rf build/$(1)/equiv
	python3 tools/eqcheck_job.py --level $(1) --synth build/$(1)/synth.v --netlist build/$(1)/$$(call stage_file,$$(STAGE_$(1))).v \
	    --budget $$(EQUIV_BUDGET) --folder build/$(1)/equiv
	cd "$$$$(realpath build/$(1)/equiv)" && for step in rtl layout; do \
	    $$(TIMED) eqcheck --config $$$$step.yaml > $$$$step.out 2>&1; \
	    status=$$$$?; \
	    echo "$(1) $$$$step: exit $$$$status, $$$$(grep -h -o 'Verdict: .*' $$$$step.out | cut -c1-160)" | tee -a verdict.part; \
	done
	@if grep -q -v ': exit 0,' build/$(1)/equiv/verdict.part; then \
	    grep -q '^flow-$(1)-$$(STAGE_$(1))-equiv[[:space:]]' $$(PENDING) || exit 1; \
	    echo "$(1): equivalence is listed in $$(PENDING)"; \
	fi
	mv build/$(1)/equiv/verdict.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

.PHONY: $(LEVELS:%=equiv-%)

# the stash with bit 0 of the tail's wrap compare input forced to 1 against the stash as written, and
# with bit 3 forced, which must fail; neither runs under make test
MUTANT_EQUIV_BUDGET ?= 300
mutant-equiv: MUTANT_BIT := 0
mutant-equiv-bad: MUTANT_BIT := 3
mutant-equiv mutant-equiv-bad: tools/mutant_equiv.py rtl/sidx_composer_stash.sv designs/sidx_composer.json
	rm -rf build/mutant_equiv/bit$(MUTANT_BIT)
	$(TIMED) python3 tools/mutant_equiv.py --bit $(MUTANT_BIT) --folder build/mutant_equiv/bit$(MUTANT_BIT) \
	    --budget $(MUTANT_EQUIV_BUDGET)

.PHONY: mutant-equiv mutant-equiv-bad
