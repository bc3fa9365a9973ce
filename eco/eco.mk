# Release 1.2: a functional change on the metal layers of the 1.1 database.
# The RTL, bench, cases and model of 1.1 stay as they are; the patches below
# make a copy of them, which is synthesized alone, compared with the base's
# netlist and put into the base's final database with spare cells.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FIXES ?= eco/fr1_template_load.patch eco/fr2_mbist_restart.patch eco/fr3_link_write.patch
ECO_PATCHES = $(ECO_FIXES) eco/bench.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_SIGNOFF_DIR ?= build/signoff-eco
ECO_OWN_DIR := $(ECO_DIR)/own

.PHONY: signoff eco-source eco-synth eco-diff eco-layout eco-gds signoff-eco eco-checks eco-equiv eco-gate-mbist \
	eco-random-start eco-record-count eco-xcheck-rtl eco-masks eco-picture eco-views eco-extra-drc

# the 1.1 base from its frozen scripts to its GDS, then the change, its
# sign-off and the layers it alters
signoff: layout signoff-eco eco-masks

# patched copy, with its cases generated again from its model
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,eco-source,$(RTL) $(wildcard tb/*.sv) tests/gen_cases.py model/atrium_model.py \
		$(wildcard formal/*) $(ECO_PATCHES),ECO_FIXES=$(ECO_FIXES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model formal $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# the copy through the frozen synthesis script
eco-synth: $(ECO_SYNTH_DIR)/atrium.v

$(ECO_SYNTH_DIR)/atrium.v: $(ECO_SRC)/applied $(call stamp,eco-synth,$(STAMP_DIR)/eco-source.hash \
		constraints/func.sdc $(wildcard constraints/*.tcl) tools/synth.tcl)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL))

# the change between the two netlists, and the spare cells that make it
eco-diff: $(ECO_DIR)/diff.json

$(ECO_DIR)/diff.json: $(SYNTH_DIR)/atrium.v $(ECO_SYNTH_DIR)/atrium.v \
		$(call stamp,eco-diff,$(STAMP_DIR)/synth.hash $(STAMP_DIR)/eco-synth.hash eco/netlist_diff.py)
	python3 eco/netlist_diff.py --base $(SYNTH_DIR)/atrium.v --patched $(ECO_SYNTH_DIR)/atrium.v \
		--liberty $(SLOW_LIBS) --out $@ > $(ECO_DIR)/diff.log 2>&1 || { tail -20 $(ECO_DIR)/diff.log; exit 1; }
	cat $(ECO_DIR)/diff.log

$(ECO_DIR)/edits.txt: $(ECO_DIR)/diff.json $(LAYOUT_DIR)/atrium.def $(LAYOUT_DIR)/atrium.v \
		$(call stamp,eco-plan,$(STAMP_DIR)/eco-diff.hash $(STAMP_DIR)/finish.hash eco/plan.py eco/netlist_diff.py)
	python3 eco/plan.py --diff $< --synth $(SYNTH_DIR)/atrium.v --netlist $(LAYOUT_DIR)/atrium.v \
		--def $(LAYOUT_DIR)/atrium.def --liberty $(SLOW_LIBS) --out $@ --report $(ECO_DIR)/spares.txt

# the edits on the final database, and the route of the nets they touch
eco-layout: $(ECO_LAYOUT_DIR)/atrium.odb

$(ECO_LAYOUT_DIR)/atrium.odb: THREADS = 8
$(ECO_LAYOUT_DIR)/atrium.odb: $(ECO_DIR)/edits.txt $(LAYOUT_DIR)/atrium.odb \
		$(call stamp,eco-layout,$(STAMP_DIR)/eco-plan.hash $(STAMP_DIR)/finish.hash eco/layout.tcl eco/compare_routed.py \
		$(PNR_COMMON) flow/route_layers.tcl)
	mkdir -p $(ECO_LAYOUT_DIR)
	BASE=$(LAYOUT_DIR)/atrium.odb EDITS=$(ECO_DIR)/edits.txt OUT=$(ECO_LAYOUT_DIR) \
		$(PNR) eco/layout.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep -h '^eco:' $(ECO_LAYOUT_DIR)/eco.log
	python3 eco/compare_routed.py --synth $(ECO_SYNTH_DIR)/atrium.v --routed $(ECO_LAYOUT_DIR)/atrium.v \
		--spares $(ECO_DIR)/spares.txt --liberty $(SLOW_LIBS) | tee $(ECO_LAYOUT_DIR)/compare.log
	@grep -q '^routed compare: PASS' $(ECO_LAYOUT_DIR)/compare.log \
		|| { rm -f $@; echo "eco: the routed netlist differs from the patched synthesis"; exit 1; }

$(ECO_LAYOUT_DIR)/atrium.def $(ECO_LAYOUT_DIR)/atrium.v: $(ECO_LAYOUT_DIR)/atrium.odb ;

# the GDS as for the base: cells, seal ring and fill; the fill is drawn
# again over the whole die and changes only around the new wires
eco-gds: $(ECO_LAYOUT_DIR)/atrium.gds

$(ECO_LAYOUT_DIR)/merged.gds: $(ECO_LAYOUT_DIR)/atrium.def $(LAYOUT_DIR)/sealring.gds \
		$(call stamp,eco-merged-gds,$(STAMP_DIR)/eco-layout.hash $(STAMP_DIR)/sealring.hash flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top atrium --map $(KLAYOUT_TECH)/tech/sg13g2.map \
		--lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --seal $(LAYOUT_DIR)/sealring.gds --out $@ \
		> $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(ECO_LAYOUT_DIR)/gds.log

$(ECO_LAYOUT_DIR)/atrium.gds: $(ECO_LAYOUT_DIR)/merged.gds $(call stamp,eco-filled-gds,$(STAMP_DIR)/eco-merged-gds.hash flow/fill.py)
	$(PYTHON_EXE) flow/fill.py --gds $< --top atrium --threads 8 --out $@ \
		> $(ECO_LAYOUT_DIR)/fill.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/fill.log; exit 1; }
	grep -h '^fill:' $(ECO_LAYOUT_DIR)/fill.log

# picture of the spare cells and nets of the change, for the documents
eco-picture: $(ECO_LAYOUT_DIR)/change.png

$(ECO_LAYOUT_DIR)/change.png: $(ECO_LAYOUT_DIR)/atrium.def $(call stamp,eco-picture,$(STAMP_DIR)/eco-layout.hash eco/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash eco/picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/picture.log; exit 1; }

# the layers on which the change's GDS differs from the base's
eco-masks: $(ECO_LAYOUT_DIR)/atrium.gds $(LAYOUT_DIR)/atrium.gds
	$(PYTHON_EXE) eco/mask_compare.py $(LAYOUT_DIR)/atrium.gds $(ECO_LAYOUT_DIR)/atrium.gds --threads 4 \
		> $(ECO_DIR)/masks.txt 2>&1 || { tail -20 $(ECO_DIR)/masks.txt; exit 1; }
	grep -v ' same,' $(ECO_DIR)/masks.txt

# Routed netlist of the change against the patched RTL, in functional mode,
# in two steps: the patched RTL against its own synthesis, guided by that
# synthesis's stages, then that netlist against the routed one. The routed
# netlist descends from the base's synthesis, not the patched copy's, so in
# one step the stages did not lead to it and the search went on unguided.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv-synth eco-equiv-routed

$(ECO_EQUIV_DIR)/routed/atrium.tied.v: $(ECO_LAYOUT_DIR)/atrium.v flow/scan_tie.py
	mkdir -p $(ECO_EQUIV_DIR)/routed
	python3 flow/scan_tie.py $< $@

$(ECO_EQUIV_DIR)/synth/in/ref.v: $(ECO_SRC)/applied
	$(call equiv_reference,$(ECO_EQUIV_DIR)/synth/in,$(ECO_RTL),$(ECO_DIR)/equiv.ref.log)

eco-equiv: eco-equiv-synth eco-equiv-routed

eco-equiv-synth: EQUIV_DIR = $(ECO_EQUIV_DIR)/synth
eco-equiv-synth: NETLIST = $(ECO_SYNTH_DIR)/atrium.v
eco-equiv-synth: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equiv-synth: EQUIV_CONSTANTS = {scan_en: 0}
eco-equiv-synth: $(ECO_EQUIV_DIR)/synth/in/ref.v $(ECO_SYNTH_DIR)/atrium.v
	$(run_equiv)

eco-equiv-routed: EQUIV_DIR = $(ECO_EQUIV_DIR)/routed
eco-equiv-routed: GOLDEN = $(ECO_SYNTH_DIR)/atrium.v
eco-equiv-routed: GOLDEN_BOXES = $(ECO_EQUIV_DIR)/synth/in/ref.v.boxes
eco-equiv-routed: NETLIST = $(ECO_EQUIV_DIR)/routed/atrium.tied.v
eco-equiv-routed: EQUIV_CONSTANTS = $(EQUIV_SCAN_CONSTANTS)
eco-equiv-routed: $(ECO_EQUIV_DIR)/synth/in/ref.v $(ECO_EQUIV_DIR)/routed/atrium.tied.v $(ECO_SYNTH_DIR)/atrium.v
	$(run_equiv_netlists)

# bench runs of the patched copy on the routed netlist and from random starts
ECO_BENCH := $(ECO_SRC)/tb/atrium_tb.sv
ECO_CASES := $(ECO_SRC)/tests/cases

eco-gate-mbist: $(ECO_LAYOUT_DIR)/atrium.v $(ECO_SRC)/applied
	@mkdir -p $(ECO_OWN_DIR)/gatesim; status=0; \
	for run in mbist mbist_fault; do \
		name=$(ECO_OWN_DIR)/gatesim/gate-$$run; \
		printf '%s\n' $(SIM_CELL_OPTIONS) $(ECO_BENCH) $(ECO_SRC)/tb/sram_fault.sv $< $(KIT_MODELS) \
			+test=$$run +case=$(ECO_CASES)/$$run > $$name.f; \
		( $(call simulate,$$name.f,atrium_tb,1,$$name.log) ) && ( $(call bench_passed,$$name.log) ) \
			&& echo "routed netlist: $$run passes" || status=1; \
	done; \
	exit $$status

eco-random-start: $(ECO_SRC)/applied
	@mkdir -p $(ECO_OWN_DIR)/random; status=0; \
	for run in $(RANDOM_START_RUNS); do \
		for seed in $(RANDOM_START_SEEDS); do \
			name=$(ECO_OWN_DIR)/random/$$run.$$seed; \
			printf '%s\n' $(SIM_CELL_OPTIONS) $(call sim_random_start,$$seed) $(ECO_BENCH) $(ECO_RTL) \
				$(KIT_MODELS) +test=$$run +case=$(ECO_CASES)/$$run > $$name.f; \
			( $(call simulate,$$name.f,atrium_tb,$$seed,$$name.log) ) \
				&& ( $(call bench_passed,$$name.log) ) \
				&& echo "random start $$seed: $$run passes" || status=1; \
		done; \
	done; \
	exit $$status

# the record count on the patched engine
eco-record-count: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 formal/record_count.py --wait-limit $(WAIT_LIMIT) \
		--work $(CURDIR)/$(ECO_DIR)/formal/record_count_wait$(WAIT_LIMIT)

# own checks of the base, pointed at the change's layout and sign-off run
ECO_OWN_VARIABLES = OWN_DIR=$(ECO_OWN_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) LAYOUT_DEF=$(ECO_LAYOUT_DIR)/atrium.def \
	XCHECK_NETLIST=$(ECO_SYNTH_DIR)/atrium.v SCAN_NETLIST=$(ECO_LAYOUT_DIR)/atrium.v \
	CLOCK_DESIGN=$(ECO_LAYOUT_DIR)/atrium.def PORT_DESIGN=$(ECO_LAYOUT_DIR)/atrium.odb \
	EM_DESIGN=$(ECO_LAYOUT_DIR)/atrium.odb

eco-checks: $(ECO_LAYOUT_DIR)/atrium.v $(ECO_SYNTH_DIR)/atrium.v
	status=0; \
	$(MAKE) -k --no-print-directory xcheck-netlist scan-shift clock-tree port-timing em top-metal2 \
		$(ECO_OWN_VARIABLES) || status=1; \
	$(MAKE) -k --no-print-directory eco-xcheck-rtl eco-equiv eco-gate-mbist eco-random-start eco-record-count \
		|| status=1; \
	exit $$status

eco-xcheck-rtl: $(ECO_SRC)/applied
	$(call file_list,$(ECO_OWN_DIR)/xcheck/rtl.f,$(ECO_SRC)/tb/xcheck_tb.sv $(ECO_RTL))
	$(call simulate,$(ECO_OWN_DIR)/xcheck/rtl.f,xcheck_tb,1,$(ECO_OWN_DIR)/xcheck/rtl.log)
	@grep -h '^xcheck:' $(ECO_OWN_DIR)/xcheck/rtl.log

# the change's sign-off: the ECO configuration and the own checks on its layout
signoff-eco: $(ECO_LAYOUT_DIR)/atrium.gds $(ECO_SYNTH_DIR)/atrium.v signoff/sources.toml
	status=0; \
	signoff run signoff/atrium_eco.toml --out $(ECO_SIGNOFF_DIR) -j 8 || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# hand-over views of the change (GDS, LEF, Liberty, netlists, extraction,
# SDCs, pin map, drop and current density), written by the views' own rules
# from the change's layout and its sign-off run
ECO_VIEWS_DIR := $(ECO_DIR)/views

eco-views: $(ECO_LAYOUT_DIR)/atrium.gds $(ECO_SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
		$(ECO_OWN_VARIABLES)

# the kit's extra DRC rules on the change's GDS, alone and in a folder of
# their own (about 96 minutes at 8 threads)
ECO_EXTRA_DIR ?= build/signoff-eco-extra

eco-extra-drc: $(ECO_LAYOUT_DIR)/atrium.gds
	signoff run signoff/extra/atrium_eco.toml --only drc --out $(ECO_EXTRA_DIR) -j 8
