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

# a stamp of the other build's files and folders, so that a new build or
# another one reruns what reads them
POWER_INPUTS := $(call stamp,power-inputs,$(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/report.json \
	$(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv \
	$(SIGNOFF_DIR)/ir/VDD.log $(SIGNOFF_DIR)/ir/VSS.log $(LAYOUT_DIR)/atrium.v $(LAYOUT_DIR)/atrium.def \
	$(LAYOUT_DIR)/atrium.odb signoff/sources.toml,SIGNOFF_DIR=$(SIGNOFF_DIR) LAYOUT_DIR=$(LAYOUT_DIR))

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

# the table by unit and kind; it fails on an input that it cannot read whole or that leaves
# an instance, a bank or an SRAM out
POWER_REPORT := $(POWER_DIR)/power.txt

$(POWER_REPORT): signoff/power_report.py signoff/gate_netlist.py signoff/liberty.py $(POWER_COUNTS) $(POWER_INPUTS)
	rm -f $@
	python3 signoff/power_report.py --signoff $(SIGNOFF_DIR) --netlist $(LAYOUT_DIR)/atrium.v \
		--def $(LAYOUT_DIR)/atrium.def --lib $(POWER_LIBS) --counts $(POWER_COUNTS) --report $@.part \
		--powers $(POWER_DIR)/powers-signoff.tsv $(POWER_DIR)/powers-corrected.tsv --banks $(POWER_DIR)/banks.txt \
		--instances $(POWER_DIR)/instances.tsv
	mv $@.part $@

$(POWER_DIR)/powers-%.tsv: $(POWER_REPORT) ;

# static drop and current density of each rail, at the sign-off's power and
# at the corrected one, fed at the sign-off's points (signoff/sources.toml).
# OpenROAD solves the grid from the DEF: the router's own solver joins each
# cell to the grid at the rail vias and leaves the Metal1 rails without
# current, where the sign-off's solution has its densest current.
POWER_RAILS := VDD VSS
POWER_CASES := signoff corrected
# VDD of the typical corner
POWER_SUPPLY_V := 1.2

define power_grid_rule
$(POWER_DIR)/grid-$(1)/$(2).done: $(POWER_DIR)/powers-$(1).tsv signoff/power_grid.tcl $(POWER_INPUTS)
	mkdir -p $$(@D)
	rm -f $$@
	DESIGN=$(LAYOUT_DIR)/atrium.def LEFS='$(LAYOUT_LEFS)' NET=$(2) VOLTS=$(POWER_SUPPLY_V) \
		POWERS=$(POWER_DIR)/powers-$(1).tsv SOURCES=signoff/sources.toml OUT_DIR=$$(@D) \
		$(OPENROAD) -threads 1 -no_init -no_splash -exit signoff/power_grid.tcl > $$(@D)/$(2).log 2>&1 \
		|| { tail -20 $$(@D)/$(2).log; exit 1; }
	grep -q '^power grid: $(2) done' $$(@D)/$(2).log || { tail -5 $$(@D)/$(2).log; exit 1; }
	touch $$@
endef
$(foreach case,$(POWER_CASES),$(foreach rail,$(POWER_RAILS),$(eval $(call power_grid_rule,$(case),$(rail)))))

.PHONY: power-grid

power-grid: $(foreach case,$(POWER_CASES),$(foreach rail,$(POWER_RAILS),$(POWER_DIR)/grid-$(case)/$(rail).done))

# the project's current-density check on each solution, with the command
# line of make em; a density over the limit is a result, which the summary
# reports and fails on, so the check's own status is kept in its report
POWER_EM_SHAPES := $(POWER_DIR)/supply_shapes.tsv
power_em = python3 signoff/current_density.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	--shapes $(POWER_EM_SHAPES) --scale 1.25 --share 0.5 --current VDD=$(1)/VDD.current.csv VSS=$(1)/VSS.current.csv \
	--report $(2) > $(2).log 2>&1; test -s $(2) || { tail -5 $(2).log; exit 1; }

$(POWER_EM_SHAPES): signoff/supply_shapes.tcl $(POWER_INPUTS)
	mkdir -p $(@D)
	DESIGN=$(LAYOUT_DIR)/atrium.odb OUT=$@ NETS="VDD VSS" $(PNR) signoff/supply_shapes.tcl > $(POWER_DIR)/supply_shapes.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/supply_shapes.log; rm -f $@; exit 1; }

$(POWER_DIR)/em-%.rpt: $(POWER_DIR)/grid-%/VDD.done $(POWER_DIR)/grid-%/VSS.done $(POWER_EM_SHAPES) signoff/current_density.py
	rm -f $@
	$(call power_em,$(POWER_DIR)/grid-$*,$@)

# the sign-off's own solution, for the comparison
$(POWER_DIR)/em-signoff-run.rpt: $(POWER_EM_SHAPES) signoff/current_density.py $(POWER_INPUTS)
	rm -f $@
	$(call power_em,$(SIGNOFF_DIR)/ir,$@)

POWER_GRID_REPORT := $(POWER_DIR)/grid.txt
POWER_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/atrium.limits.toml)

$(POWER_GRID_REPORT): signoff/power_grid_report.py signoff/ir_report.py $(POWER_DIR)/em-signoff-run.rpt \
		$(foreach case,$(POWER_CASES),$(POWER_DIR)/em-$(case).rpt)
	python3 signoff/power_grid_report.py --limit-pct $(POWER_LIMIT_PCT) --report $@.part \
		--run "sign-off run, its own solution" $(SIGNOFF_DIR)/ir - $(POWER_DIR)/em-signoff-run.rpt \
		--run "sign-off power" $(POWER_DIR)/grid-signoff $(POWER_DIR)/powers-signoff.tsv $(POWER_DIR)/em-signoff.rpt \
		--run "SRAMs counted jointly" $(POWER_DIR)/grid-corrected $(POWER_DIR)/powers-corrected.tsv \
			$(POWER_DIR)/em-corrected.rpt \
		|| { mv $@.part $@.failed; exit 1; }
	mv $@.part $@

# all results in one text
POWER_RESULTS := $(POWER_DIR)/results.txt

.PHONY: power-report

power-report: $(POWER_RESULTS)

$(POWER_RESULTS): $(POWER_REPORT) $(POWER_GRID_REPORT)
	cat $(POWER_REPORT) $(POWER_GRID_REPORT) > $@.part
	printf '\nregister banks by power\n' >> $@.part
	cat $(POWER_DIR)/banks.txt >> $@.part
	mv $@.part $@
	@echo "power results: $@"
