# Metal-only changes on a final database. ECO_PATCHES lists the patches of
# the change, applied to a copy of the RTL, bench, cases, model and proofs;
# the copy is synthesized alone, compared with the base's netlist and put
# into the base's final database with its spare cells. ECO_BASE_LAYOUT and
# ECO_BASE_SYNTH name the base: this checkout's layout and synthesis unless
# set, for example to the build of a released commit.

ECO_PATCHES ?=
ECO_BASE_LAYOUT ?= $(LAYOUT_DIR)
ECO_BASE_SYNTH ?= $(SYNTH_DIR)
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

.PHONY: eco-source eco-synth eco-diff eco-layout eco-gds eco-masks eco-picture eco-equiv eco-equiv-synth eco-equiv-routed

# patched copy, with its cases generated again from its model
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,eco-source,$(RTL) $(wildcard tb/*.sv) tests/gen_cases.py model/atrium_model.py \
		$(wildcard formal/*) $(ECO_PATCHES),ECO_PATCHES=$(ECO_PATCHES) ECO_DIR=$(ECO_DIR))
	@test -n "$(ECO_PATCHES)" || { echo "eco: ECO_PATCHES names no patch"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model formal $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# the copy through the same synthesis script
eco-synth: $(ECO_SYNTH_DIR)/atrium.v

$(ECO_SYNTH_DIR)/atrium.v: $(ECO_SRC)/applied $(call stamp,eco-synth,$(STAMP_DIR)/eco-source.hash \
		constraints/func.sdc $(wildcard constraints/*.tcl) tools/synth.tcl)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL))

# the change between the two netlists, and the spare cells that make it
eco-diff: $(ECO_DIR)/diff.json

$(ECO_DIR)/diff.json: $(ECO_BASE_SYNTH)/atrium.v $(ECO_SYNTH_DIR)/atrium.v \
		$(call stamp,eco-diff,$(ECO_BASE_SYNTH)/atrium.v $(STAMP_DIR)/eco-synth.hash eco/netlist_diff.py)
	python3 eco/netlist_diff.py --base $(ECO_BASE_SYNTH)/atrium.v --patched $(ECO_SYNTH_DIR)/atrium.v \
		--liberty $(SLOW_LIBS) --out $@ > $(ECO_DIR)/diff.log 2>&1 || { tail -20 $(ECO_DIR)/diff.log; exit 1; }
	cat $(ECO_DIR)/diff.log

$(ECO_DIR)/edits.txt: $(ECO_DIR)/diff.json $(ECO_BASE_LAYOUT)/atrium.def $(ECO_BASE_LAYOUT)/atrium.v \
		$(call stamp,eco-plan,$(STAMP_DIR)/eco-diff.hash $(ECO_BASE_LAYOUT)/atrium.def $(ECO_BASE_LAYOUT)/atrium.v \
		eco/plan.py eco/netlist_diff.py)
	python3 eco/plan.py --diff $< --synth $(ECO_BASE_SYNTH)/atrium.v --netlist $(ECO_BASE_LAYOUT)/atrium.v \
		--def $(ECO_BASE_LAYOUT)/atrium.def --liberty $(SLOW_LIBS) --out $@ --report $(ECO_DIR)/spares.txt

# the edits on the final database, and the route of the nets they touch;
# with ECO_STRAPS (bit=high or bit=low, for example 0=high) the change moves
# metal option straps instead, on Via1 and Metal2 alone, with no router
eco-layout: $(ECO_LAYOUT_DIR)/atrium.odb

ifneq ($(ECO_STRAPS),)
$(ECO_LAYOUT_DIR)/atrium.odb: $(ECO_BASE_LAYOUT)/atrium.odb $(ECO_SYNTH_DIR)/atrium.v \
		$(call stamp,eco-layout,$(ECO_BASE_LAYOUT)/atrium.def eco/strap.tcl eco/compare_routed.py flow/metal_options.tcl \
		$(PNR_COMMON),ECO_STRAPS=$(ECO_STRAPS))
	mkdir -p $(ECO_LAYOUT_DIR)
	BASE=$(ECO_BASE_LAYOUT)/atrium.odb STRAPS="$(ECO_STRAPS)" OUT=$(ECO_LAYOUT_DIR) \
		$(PNR) eco/strap.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep -h '^strap:' $(ECO_LAYOUT_DIR)/eco.log
	python3 eco/compare_routed.py --synth $(ECO_SYNTH_DIR)/atrium.v --routed $(ECO_LAYOUT_DIR)/atrium.v \
		--liberty $(SLOW_LIBS) | tee $(ECO_LAYOUT_DIR)/compare.log
	@grep -q '^routed compare: PASS' $(ECO_LAYOUT_DIR)/compare.log \
		|| { rm -f $@; echo "eco: the routed netlist differs from the patched synthesis"; exit 1; }
else
$(ECO_LAYOUT_DIR)/atrium.odb: THREADS = 8
$(ECO_LAYOUT_DIR)/atrium.odb: $(ECO_DIR)/edits.txt $(ECO_BASE_LAYOUT)/atrium.odb \
		$(call stamp,eco-layout,$(STAMP_DIR)/eco-plan.hash $(ECO_BASE_LAYOUT)/atrium.def eco/layout.tcl eco/compare_routed.py \
		$(PNR_COMMON) flow/route_layers.tcl)
	mkdir -p $(ECO_LAYOUT_DIR)
	BASE=$(ECO_BASE_LAYOUT)/atrium.odb EDITS=$(ECO_DIR)/edits.txt OUT=$(ECO_LAYOUT_DIR) \
		$(PNR) eco/layout.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep -h '^eco:' $(ECO_LAYOUT_DIR)/eco.log
	python3 eco/compare_routed.py --synth $(ECO_SYNTH_DIR)/atrium.v --routed $(ECO_LAYOUT_DIR)/atrium.v \
		--spares $(ECO_DIR)/spares.txt --liberty $(SLOW_LIBS) | tee $(ECO_LAYOUT_DIR)/compare.log
	@grep -q '^routed compare: PASS' $(ECO_LAYOUT_DIR)/compare.log \
		|| { rm -f $@; echo "eco: the routed netlist differs from the patched synthesis"; exit 1; }
endif

$(ECO_LAYOUT_DIR)/atrium.def $(ECO_LAYOUT_DIR)/atrium.v: $(ECO_LAYOUT_DIR)/atrium.odb ;

# the GDS as for the base: cells, seal ring and fill, with the base's
# keep-outs; the fill is drawn again over the whole die and changes only
# around the new wires
eco-gds: $(ECO_LAYOUT_DIR)/atrium.gds

$(ECO_LAYOUT_DIR)/merged.gds: $(ECO_LAYOUT_DIR)/atrium.def $(ECO_BASE_LAYOUT)/sealring.gds \
		$(call stamp,eco-merged-gds,$(STAMP_DIR)/eco-layout.hash $(ECO_BASE_LAYOUT)/sealring.gds flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top atrium --map $(KLAYOUT_TECH)/tech/sg13g2.map \
		--lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --seal $(ECO_BASE_LAYOUT)/sealring.gds --out $@ \
		> $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(ECO_LAYOUT_DIR)/gds.log

$(ECO_LAYOUT_DIR)/atrium.gds: $(ECO_LAYOUT_DIR)/merged.gds $(call stamp,eco-filled-gds,$(STAMP_DIR)/eco-merged-gds.hash \
		$(ECO_BASE_LAYOUT)/fill_keep_out.txt flow/fill.py)
	$(PYTHON_EXE) flow/fill.py --gds $< --top atrium --threads 8 --keep-out $(ECO_BASE_LAYOUT)/fill_keep_out.txt --out $@ \
		> $(ECO_LAYOUT_DIR)/fill.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/fill.log; exit 1; }
	grep -h '^fill:' $(ECO_LAYOUT_DIR)/fill.log

# picture of the spare cells and nets of the change, for the documents
eco-picture: $(ECO_LAYOUT_DIR)/change.png

$(ECO_LAYOUT_DIR)/change.png: $(ECO_LAYOUT_DIR)/atrium.def $(call stamp,eco-picture,$(STAMP_DIR)/eco-layout.hash eco/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash eco/picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/picture.log; exit 1; }

# the layers on which the change's GDS differs from the base's
eco-masks: $(ECO_LAYOUT_DIR)/atrium.gds $(ECO_BASE_LAYOUT)/atrium.gds
	$(PYTHON_EXE) eco/mask_compare.py $(ECO_BASE_LAYOUT)/atrium.gds $(ECO_LAYOUT_DIR)/atrium.gds --threads 4 \
		> $(ECO_DIR)/masks.txt 2>&1 || { tail -20 $(ECO_DIR)/masks.txt; exit 1; }
	grep -v ' same,' $(ECO_DIR)/masks.txt

# Routed netlist of the change against the patched RTL, in functional mode,
# in two steps: the patched RTL against its own synthesis, guided by that
# synthesis's stages, then that netlist against the routed one. The routed
# netlist descends from the base's synthesis, not the patched copy's, so in
# one step the stages did not lead to it and the search went on unguided.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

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
