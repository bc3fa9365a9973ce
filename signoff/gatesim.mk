# bench runs of our own beside the sign-off's; the simulator's command lines
# (simulate, file_list) come from tools/tools.mk and signoff/own.mk

GATESIM_DIR ?= $(OWN_DIR)/gatesim
GATE_NETLIST ?= build/layout/atrium.v
FAULT_BENCH := tb/atrium_tb.sv tb/sram_fault.sv

.PHONY: mbist-fault gate-mbist gate-mbist-pass gate-mbist-fault bench-random-start sram-accesses

# $(call bench_passed,LOG) fails unless the bench ended its run with BENCH PASS
bench_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL$$' $(1) \
	|| { grep -h -A2 '^ERROR' $(1) | head -20; echo "$(1): no BENCH PASS"; exit 1; }

# $(call gate_run,NAME,SOURCES,PLUSARGS) runs the bench with the SRAM fault injector
define gate_run
	$(call file_list,$(GATESIM_DIR)/$(1).f,$(2))
	printf '%s\n' $(3) >> $(GATESIM_DIR)/$(1).f
	$(call simulate,$(GATESIM_DIR)/$(1).f,atrium_tb,1,$(GATESIM_DIR)/$(1).log)
	@$(call bench_passed,$(GATESIM_DIR)/$(1).log)
	@grep -h 'MBIST done\|SRAM faults\|^records matched' $(GATESIM_DIR)/$(1).log | grep -v 'faults 000'
endef

# SRAM faults found by MBIST on the RTL
mbist-fault:
	$(call gate_run,rtl-mbist_fault,$(FAULT_BENCH) $(RTL),+test=mbist_fault)

# MBIST on the routed netlist: the good memories pass and the injected faults
# are found; no prerequisites, so that it runs on the netlist at hand
gate-mbist: gate-mbist-pass gate-mbist-fault

gate-mbist-pass:
	@test -f $(GATE_NETLIST) || { echo "$(GATE_NETLIST) is missing"; exit 1; }
	$(call gate_run,gate-mbist,$(FAULT_BENCH) $(GATE_NETLIST),+test=mbist)

gate-mbist-fault:
	@test -f $(GATE_NETLIST) || { echo "$(GATE_NETLIST) is missing"; exit 1; }
	$(call gate_run,gate-mbist_fault,$(FAULT_BENCH) $(GATE_NETLIST),+test=mbist_fault)

# the reset runs on the RTL from random two-state starts of the design;
# sim_random_start (tools/tools.mk) gives the simulator's options for a seed
RANDOM_START_RUNS := resets resetsweep linkreset random
RANDOM_START_SEEDS := 1 2 3

bench-random-start:
	@test -n '$(call sim_random_start,1)' \
		|| { echo "bench-random-start: tools/tools.mk defines no sim_random_start"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/random; status=0; \
	for run in $(RANDOM_START_RUNS); do \
		for seed in $(RANDOM_START_SEEDS); do \
			name=$(GATESIM_DIR)/random/$$run.$$seed; \
			printf '%s\n' $(SIM_CELL_OPTIONS) $(call sim_random_start,$$seed) tb/atrium_tb.sv $(RTL) \
				$(KIT_MODELS) +test=$$run > $$name.f; \
			( $(call simulate,$$name.f,atrium_tb,$$seed,$$name.log) ) \
				&& ( $(call bench_passed,$$name.log) ) \
				&& echo "random start $$seed: $$run passes" || status=1; \
		done; \
	done; \
	exit $$status

# functional accesses of each SRAM over the workload's flash burst, counted
# by a model bound beside the bench; all nine must report
sram-accesses:
	$(call file_list,$(GATESIM_DIR)/sram-accesses.f,tb/atrium_tb.sv tests/bench/sram_accesses.sv $(RTL))
	printf '%s\n' +test=workload >> $(GATESIM_DIR)/sram-accesses.f
	$(call simulate,$(GATESIM_DIR)/sram-accesses.f,atrium_tb,1,$(GATESIM_DIR)/sram-accesses.log)
	@$(call bench_passed,$(GATESIM_DIR)/sram-accesses.log)
	@count=$$(grep -c '^sram accesses' $(GATESIM_DIR)/sram-accesses.log); \
		grep -h '^sram accesses' $(GATESIM_DIR)/sram-accesses.log; \
		test "$$count" -eq 9 || { echo "sram-accesses: $$count of 9 SRAMs reported"; exit 1; }
