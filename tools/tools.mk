GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
THREADS ?= 4

# synthesis
SYNTH_DIR := build/synth

$(SYNTH_DIR)/atrium.v: $(call stamp,synth,$(RTL) constraints/func.sdc $(wildcard constraints/*.tcl) tools/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.rpt: $(SYNTH_DIR)/atrium.v

# $(call synthesize,DIR,FILES) runs the same script on other RTL
synthesize = mkdir -p $(1) && $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# equivalence of a netlist with the RTL; the checker refuses inputs reached
# through a link or lying in its own folder, so it runs in the real folder
# with its inputs one level down
NETLIST ?= $(SYNTH_DIR)/atrium.v
EQUIV_DIR := build/equiv

# a scanned netlist also holds test_mode low, where the stitched chains do
# not reach link_out_data[7:0]
EQUIV_CONSTANTS ?= {scan_en: 0}
EQUIV_SCAN_CONSTANTS := {scan_en: 0, test_mode: 0}

# $(call equiv_reference,DIR,FILES,LOG) writes the reference of other RTL
equiv_reference = mkdir -p $(1) && tools/eqcheck/reference.sh $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(EQUIV_DIR)/in/ref.v: $(call stamp,reference,$(RTL) tools/eqcheck/reference.sh)
	mkdir -p $(EQUIV_DIR)/in
	tools/eqcheck/reference.sh $(EQUIV_DIR)/in $(RTL) > $(EQUIV_DIR).ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR).ref.log; exit 1; }

define run_equiv
	mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(word 1,$(SLOW_LIBS)) $(EQUIV_DIR)/in/stdcell.lib
	cp $(word 2,$(SLOW_LIBS)) $(EQUIV_DIR)/in/io.lib
	cp $(word 3,$(SLOW_LIBS)) $(EQUIV_DIR)/in/sram.lib
	sed 's/@CONSTANTS@/$(EQUIV_CONSTANTS)/' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	$(call equiv_job,$(EQUIV_DIR))
endef

# $(call equiv_job,DIR) runs the job of DIR and prints its verdict and wall
# time from the report; the budget in the job files is 3,600 s, against
# under 120 s measured for each proof of this design
equiv_job = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; \
	python3 -c 'import json; r = json.load(open("report.json")); \
		print("equivalence: %s in %.0f s wall on %d threads" % (r["verdict"], r["resources"]["wall_s"], \
		r["resources"]["hardware_threads"]))' 2>/dev/null; \
	exit $$status

# A netlist against another netlist of the same design (GOLDEN, with the
# reference's black boxes in GOLDEN_BOXES), without hints, since no synthesis
# lies between them. With run_equiv on GOLDEN it proves NETLIST in two steps.
define run_equiv_netlists
	mkdir -p $(EQUIV_DIR)/in
	cp $(GOLDEN) $(EQUIV_DIR)/in/gold.v
	cp $(GOLDEN_BOXES) $(EQUIV_DIR)/in/gold.v.boxes
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
	cp $(word 1,$(SLOW_LIBS)) $(EQUIV_DIR)/in/stdcell.lib
	cp $(word 2,$(SLOW_LIBS)) $(EQUIV_DIR)/in/io.lib
	cp $(word 3,$(SLOW_LIBS)) $(EQUIV_DIR)/in/sram.lib
	sed 's/@CONSTANTS@/$(EQUIV_CONSTANTS)/' tools/eqcheck/netlists.yaml > $(EQUIV_DIR)/job.yaml
	$(call equiv_job,$(EQUIV_DIR))
endef

# a proof is kept until its netlist, the reference, the job or the
# constants change, with a stamp for each folder
$(EQUIV_DIR)/proved: $(EQUIV_DIR)/in/ref.v $(SYNTH_DIR)/atrium.v $(NETLIST) \
		$(call stamp,$(notdir $(EQUIV_DIR)),$(STAMP_DIR)/reference.hash $(STAMP_DIR)/synth.hash tools/eqcheck/job.yaml, \
		NETLIST=$(NETLIST) EQUIV_CONSTANTS=$(EQUIV_CONSTANTS))
	rm -f $@
	$(run_equiv)
	touch $@

# layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# four-state simulation: $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }

# options at the head of a file list with the kit's cell models: their
# specify blocks off, and the thread limit
SIM_CELL_OPTIONS = -nospecify --threads $(THREADS)

# options for a random two-state start of the design: $(call sim_random_start,SEED)
sim_random_start = --two-state=random:$(1) --two-state-module atrium

# layout: the router runs each stage script of flow/ in a session of its own
PNR = $(LAYPNR) -threads $(THREADS) -no_splash -exit
