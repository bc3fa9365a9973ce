# flash-burst power by unit and kind, the SRAMs counted by their access states,
# and the static drop and current density at that power; the sign-off run, the
# layout and the synthesis can be another build's (SIGNOFF_DIR, LAYOUT_DIR,
# SYNTH_DIR), so their files are read by the recipes and are no prerequisites

POWER_DIR ?= build/power
POWER_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_PROBE := tests/bench/power_probe.sv
POWER_COUNTS := $(POWER_DIR)/counts.tsv

.PHONY: power-probe power-activity

# the probe is written from the synthesized netlist's register names; a
# change of the RTL's registers needs it again
power-probe:
	@test -f $(SYNTH_DIR)/atrium.v || { echo "power probe: FAIL $(SYNTH_DIR)/atrium.v is missing"; exit 1; }
	python3 tests/bench/power_probe.py --netlist $(SYNTH_DIR)/atrium.v --lib $(POWER_LIBS) --out $(POWER_PROBE)

# the workload run of the testbench with the probe bound into the chip
power-activity: $(POWER_COUNTS)

$(POWER_COUNTS): $(POWER_PROBE) tb/atrium_tb.sv $(RTL)
	rm -f $@
	$(call file_list,$(POWER_DIR)/workload.f,tb/atrium_tb.sv $(POWER_PROBE) $(RTL))
	printf '%s\n' +test=workload +power_counts=$@ >> $(POWER_DIR)/workload.f
	$(call simulate,$(POWER_DIR)/workload.f,atrium_tb,1,$(POWER_DIR)/workload.log)
	@$(call bench_passed,$(POWER_DIR)/workload.log)
	@grep -h '^FIGURE burst\|^power probe:' $(POWER_DIR)/workload.log
	@test -f $@ || { echo "power activity: FAIL the run wrote no $@"; exit 1; }

# the report; it fails on an input that it cannot read whole or that leaves
# an instance, a bank or an SRAM out
POWER_REPORT := $(POWER_DIR)/power.txt

.PHONY: power-report

power-report: $(POWER_REPORT)

$(POWER_REPORT): signoff/power_report.py signoff/gate_netlist.py signoff/liberty.py $(POWER_COUNTS)
	rm -f $@
	python3 signoff/power_report.py --signoff $(SIGNOFF_DIR) --netlist $(LAYOUT_DIR)/atrium.v \
		--def $(LAYOUT_DIR)/atrium.def --lib $(POWER_LIBS) --counts $(POWER_COUNTS) --report $@.part \
		--powers $(POWER_DIR)/powers.tsv --banks $(POWER_DIR)/banks.txt
	mv $@.part $@
