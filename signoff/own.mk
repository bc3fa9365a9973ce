# checks of our own, beside the sign-off command; the simulator's and the
# router's command lines (simulate, SIM_CELL_OPTIONS, PNR) are set in tools/tools.mk

OWN_DIR := build/own
SIGNOFF_DIR ?= build/signoff
LAYOUT_DEF ?= build/layout/atrium.def
KIT_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks xcheck xcheck-rtl xcheck-netlist scan-shift clock-gating clock-tree port-timing em droop top-metal2

own-checks: xcheck scan-shift clock-gating clock-tree port-timing em droop top-metal2 equiv-final gate-mbist bench-random-start record-count record-wait record-credit

# $(call file_list,FILE,SOURCES) writes a simulator file list with the kit's models
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(SIM_CELL_OPTIONS) $(2) $(KIT_MODELS) > $(1)

# no control output unknown for 2 us after reset, on the RTL and a netlist
XCHECK_NETLIST ?= $(SYNTH_DIR)/atrium.v

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: tb/xcheck_tb.sv $(RTL)
	$(call file_list,$(OWN_DIR)/xcheck/rtl.f,tb/xcheck_tb.sv $(RTL))
	$(call simulate,$(OWN_DIR)/xcheck/rtl.f,xcheck_tb,1,$(OWN_DIR)/xcheck/rtl.log)
	@grep -h '^xcheck:' $(OWN_DIR)/xcheck/rtl.log

xcheck-netlist: tb/xcheck_tb.sv $(XCHECK_NETLIST)
	$(call file_list,$(OWN_DIR)/xcheck/netlist.f,tb/xcheck_tb.sv $(XCHECK_NETLIST))
	$(call simulate,$(OWN_DIR)/xcheck/netlist.f,xcheck_tb,1,$(OWN_DIR)/xcheck/netlist.log)
	@grep -h '^xcheck:' $(OWN_DIR)/xcheck/netlist.log

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= build/layout/atrium.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

scan-shift: tb/scan_shift_tb.sv signoff/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(OWN_DIR)/scan
	python3 signoff/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--plusargs $(OWN_DIR)/scan/latency.f
	$(call file_list,$(OWN_DIR)/scan/files.f,tb/scan_shift_tb.sv $(SCAN_NETLIST))
	cat $(OWN_DIR)/scan/latency.f >> $(OWN_DIR)/scan/files.f
	$(call simulate,$(OWN_DIR)/scan/files.f,scan_shift_tb,1,$(OWN_DIR)/scan/sim.log)
	@grep -h '^scan:' $(OWN_DIR)/scan/sim.log

# flops behind a clock gate in the synthesized netlist; every bank without
# one stands in the specification's table with its flops and reason
CLOCK_GATING_NETLIST ?= $(SYNTH_DIR)/atrium.v

clock-gating: signoff/clock_gating.py doc/spec.rst $(CLOCK_GATING_NETLIST)
	mkdir -p $(OWN_DIR)
	python3 signoff/clock_gating.py --netlist $(CLOCK_GATING_NETLIST) --spec doc/spec.rst \
		--report $(OWN_DIR)/clock_gating.rpt

# clock trunks, then latency, skew and slew of each tree in every mode at
# both corners, one router session each, on the sign-off run's extraction
# of the same layout
CLOCK_DESIGN ?= $(LAYOUT_DEF)
CLOCK_MODES := func mbist shift capture
CLOCK_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

clock-tree: signoff/clock_tree.tcl $(CLOCK_DESIGN) $(foreach corner,$(CLOCK_CORNERS),$(SIGNOFF_DIR)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)
	@mkdir -p $(OWN_DIR)/clock; rm -f $(OWN_DIR)/clock/*.log; status=0; trunks=TRUNKS=1; \
	for mode in $(CLOCK_MODES); do \
		for corner in $(CLOCK_CORNERS); do \
			log=$(OWN_DIR)/clock/$$mode.$${corner%%:*}.log; \
			env $$trunks DESIGN=$(CLOCK_DESIGN) CORNER=$${corner%%:*} MODE=$$mode SDC=constraints/$$mode.sdc \
				SPEF=$(SIGNOFF_DIR)/parasitics/$${corner#*:}.spef \
				$(PNR) signoff/clock_tree.tcl > $$log 2>&1 || status=1; \
			grep -q '^clock slew:' $$log || { tail -5 $$log; status=1; }; \
			trunks=; \
		done; \
	done; \
	grep -h '^clock tree: \(FAIL \)\?trunk' $(OWN_DIR)/clock/*.log; \
	printf 'clock tree: %-7s %-5s %-9s %-9s %6s %8s %8s %8s %8s\n' mode corner clock sinks pins min mean max skew; \
	grep -h '^clock tree: [a-z]* *\(slow\|fast\)' $(OWN_DIR)/clock/*.log; \
	grep -h '^clock tree: FAIL [a-z]* *\(slow\|fast\)' $(OWN_DIR)/clock/*.log; \
	printf 'clock slew: %-7s %-5s %-9s %6s %8s %8s  %s\n' mode corner clock pins worst limit pin; \
	grep -h '^clock slew:' $(OWN_DIR)/clock/*.log; \
	exit $$status

# setup and hold of every port group in each mode at both corners, on the
# sign-off run's extraction of the same layout; hold must keep port_hold_min
PORT_DESIGN ?= build/layout/atrium.odb
PORT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

port-timing: signoff/port_timing.tcl $(PORT_DESIGN) $(foreach corner,$(PORT_CORNERS),$(SIGNOFF_DIR)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)
	@mkdir -p $(OWN_DIR)/ports; rm -f $(OWN_DIR)/ports/*.log; status=0; \
	for mode in $(CLOCK_MODES); do \
		for corner in $(PORT_CORNERS); do \
			log=$(OWN_DIR)/ports/$$mode.$${corner%%:*}.log; \
			env DESIGN=$(PORT_DESIGN) CORNER=$${corner%%:*} MODE=$$mode SDC=constraints/$$mode.sdc \
				SPEF=$(SIGNOFF_DIR)/parasitics/$${corner#*:}.spef \
				$(PNR) signoff/port_timing.tcl > $$log 2>&1 || status=1; \
			grep -q '^port timing: .* done' $$log || { tail -5 $$log; status=1; }; \
		done; \
	done; \
	grep -h '^port timing:' $(OWN_DIR)/ports/*.log; \
	exit $$status

# supply current density at 1.25 times the sign-off power, from the sign-off
# run's grid solution on the same layout
# the database rather than the DEF, which names bond pads that the kit's
# LEFs lack
EM_REPORT ?= $(OWN_DIR)/em.rpt
EM_DESIGN ?= build/layout/atrium.odb

em: signoff/current_density.py signoff/supply_shapes.tcl $(EM_DESIGN) \
		$(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv
	mkdir -p $(OWN_DIR)
	DESIGN=$(EM_DESIGN) OUT=$(OWN_DIR)/supply_shapes.tsv NETS="VDD VSS" \
		$(PNR) signoff/supply_shapes.tcl > $(OWN_DIR)/supply_shapes.log 2>&1 \
		|| { tail -5 $(OWN_DIR)/supply_shapes.log; exit 1; }
	python3 signoff/current_density.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
		--shapes $(OWN_DIR)/supply_shapes.tsv --scale 1.25 --share 0.5 \
		--current VDD=$(SIGNOFF_DIR)/ir/VDD.current.csv VSS=$(SIGNOFF_DIR)/ir/VSS.current.csv \
		--report $(EM_REPORT)

# supply droop of the workload's busiest cycle per core tile, from the sign-off
# run's power and activity on the same layout; DROOP_OPTIONS passes e.g. --no-decap
DROOP_REPORT ?= $(OWN_DIR)/droop.rpt
DROOP_OPTIONS ?=
DROOP_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

droop: signoff/droop.py flow/settings.tcl $(LAYOUT_DEF) $(SIGNOFF_DIR)/power/instances.tsv \
		$(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/report.json
	mkdir -p $(OWN_DIR)
	python3 signoff/droop.py --signoff $(SIGNOFF_DIR) --def $(LAYOUT_DEF) --lef $(DROOP_LEFS) \
		--settings flow/settings.tcl --report $(DROOP_REPORT) $(DROOP_OPTIONS)

# TopMetal2 spacing beside wide lines, supply wiring and port pins included
top-metal2: signoff/top_metal2.py flow/check_floorplan.py $(LAYOUT_DEF)
	python3 signoff/top_metal2.py --def $(LAYOUT_DEF) --settings flow/settings.tcl

# offsets in core cycles from an engine switch to a channel reset reached by
# the soft reset trials and by the MBIST trials of the resetsweep run, from a
# probe bound into the design beside the bench; each must reach 1 to 14
SWEEP_CASE ?= tests/cases/resetsweep
SWEEP_DIR := $(OWN_DIR)/sweep

.PHONY: sweep-offsets

sweep-offsets: tb/switch_probe.sv tb/atrium_tb.sv $(RTL)
	$(call file_list,$(SWEEP_DIR)/files.f,tb/atrium_tb.sv tb/switch_probe.sv $(RTL))
	printf '%s\n' +test=resetsweep +case=$(SWEEP_CASE) >> $(SWEEP_DIR)/files.f
	$(call simulate,$(SWEEP_DIR)/files.f,atrium_tb,1,$(SWEEP_DIR)/sim.log)
	@$(call bench_passed,$(SWEEP_DIR)/sim.log)
	@grep -h '^switch probe: [0-9]* loads\|^switch probe: .*offsets\|^switch probe: \(PASS\|FAIL\)' $(SWEEP_DIR)/sim.log
	@grep -q '^switch probe: PASS' $(SWEEP_DIR)/sim.log \
		|| { echo "sweep-offsets: $(SWEEP_CASE) leaves offsets out"; exit 1; }
