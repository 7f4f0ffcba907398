# continuous integration
# Each step runs even when an earlier one fails, and the tally closes the log.
CI_OUT := build/signoff
CI_STEPS := ci-model ci-function ci-race ci-flow ci-early ci-floorplan ci-handoff ci-netlist ci-eco

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	$(MAKE) --no-print-directory -f model/model.mk check-model check-cases

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function

# the reset races on the RTL of both revisions, and the run's own check on planted races
ci-race: check-reset-race check-reset-race-selftest

# the flow at full size through detailed routing, held to its gates
ci-flow: final
	python3 tools/flow_gate.py $(BUILD)

ci-early: $(BUILD)/place/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/place.def --out $(CI_OUT)/ci_early

ci-floorplan: check-floorplan check-floorplan-selftest check-abstract check-abstract-selftest

# the delivered constraints of the base revision, each checked as it is
# written; the slack comparison runs in make signoff
ci-handoff: final check-sdc-standalone-selftest
	$(MAKE) --no-print-directory $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))

ci-netlist: equiv-final check-scan check-xprop

# the end-of-utterance revision: its bench runs, the script on the routed base
# database, the scan shift through its chains, and the equivalence of its
# routed netlist with the patched RTL, whose failure passes only while
# signoff/pending lists it
ci-eco: final
	$(MAKE) --no-print-directory eco-bench eco-layout
	$(MAKE) --no-print-directory eco-check-scan
	$(MAKE) --no-print-directory equiv-eco || { grep -q '^equiv_eco ' signoff/pending \
		&& echo "equiv-eco: failed, a miss listed in signoff/pending"; }
