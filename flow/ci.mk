# continuous integration: every step is a target of its own, so that one can
# be run again alone, and leaves its result and time in build/ci/steps

CI_DIR := build/ci
CI_STEPS := ci-signoff ci-synth ci-gating ci-place ci-equiv ci-early ci-floorplan
CI_CHECKS := lock,design,bench,coverage,mutants
CI_EQUIV_CONSTANTS := {scan_en: 0, test_mode: 0}
GLOBAL_PLACE := $(PNR_DIR)/global_place

.PHONY: ci $(CI_STEPS)

# two steps at a time, each on $(THREADS) threads
ci:
	@rm -rf $(CI_DIR)/steps
	-@$(MAKE) --no-print-directory -k -j 2 --output-sync=target $(CI_STEPS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		result=$$(cat $(CI_DIR)/steps/$$step 2>/dev/null) || result="not run"; \
		printf 'ci: %-12s %s\n' $$step "$$result"; \
		case $$result in passed*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call ci_step,COMMANDS) runs a step's shell commands and writes its result
ci_step = @mkdir -p $(CI_DIR)/steps; rm -f $(CI_DIR)/steps/$@; echo "ci: $@"; start=$$(date +%s); \
	( $(1) ); status=$$?; \
	if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	echo "$$result in $$(( $$(date +%s) - start )) s" > $(CI_DIR)/steps/$@; \
	exit $$status

# $(call signoff_step,OPTIONS,OUT) passes on exit status 0
# with the verdict PARTIAL, the best that a part of the sign-off can give
signoff_step = signoff run signoff/atrium.toml $(1) --out $(2) -j $(THREADS) > $(2).log 2>&1; \
	status=$$?; cat $(2).log; \
	test $$status -eq 0 && tail -n 1 $(2).log | grep -q '^SIGNOFF PARTIAL '

ci-signoff:
	$(call ci_step,$(call signoff_step,--only $(CI_CHECKS),$(CI_DIR)/signoff))

ci-synth:
	$(call ci_step,$(MAKE) --no-print-directory synth)

ci-gating: ci-synth
	$(call ci_step,$(MAKE) --no-print-directory clock-gating)

ci-place: ci-synth
	$(call ci_step,$(MAKE) --no-print-directory $(GLOBAL_PLACE).def)

ci-equiv: ci-place
	$(call ci_step,$(MAKE) --no-print-directory equiv NETLIST=$(GLOBAL_PLACE).equiv.v \
		EQUIV_CONSTANTS='$(CI_EQUIV_CONSTANTS)')

ci-early: ci-place
	$(call ci_step,$(call signoff_step,--early $(GLOBAL_PLACE).def,$(CI_DIR)/early))

ci-floorplan: ci-place
	$(call ci_step,python3 flow/check_floorplan.py --def $(GLOBAL_PLACE).def \
		--settings flow/settings.tcl --record $(PNR_DIR)/floorplan.json)

# global placement, legalized, with the checks of constraints, macros and
# supplies; it stops on a fault before writing anything
$(GLOBAL_PLACE).def $(GLOBAL_PLACE).v $(GLOBAL_PLACE).equiv.v &: $(PNR_DIR)/2_pdn.odb $(call stamp,global-place, \
		$(STAMP_DIR)/pdn.hash flow/global_place.tcl flow/spares.tcl flow/rc.tcl $(PNR_COMMON) $(PNR_SDC) $(wildcard constraints/*.tcl),SDC=$(PNR_SDC))
	rm -f $(GLOBAL_PLACE).def $(GLOBAL_PLACE).v $(GLOBAL_PLACE).equiv.v
	SDC=$(PNR_SDC) $(PNR) flow/global_place.tcl > $(GLOBAL_PLACE).log 2>&1 \
		|| { grep '^global place: FAULT' $(GLOBAL_PLACE).log; tail -5 $(GLOBAL_PLACE).log; exit 1; }
	grep -h '^global place:' $(GLOBAL_PLACE).log
