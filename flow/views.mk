# views of the signed-off chip for package, board and test, and the pin map

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
SIGNOFF_DIR ?= build/signoff
# the layout the views are written from: this checkout's by default, or
# another final layout such as a change's
VIEW_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func mbist shift capture

# The layout and the sign-off's extraction are taken as they stand, named by
# absolute path so that no rule of the flow rebuilds the layout under
# parasitics that were extracted from another one. The views also check that
# the sign-off judged exactly this DEF and GDS.
VIEW_DB := $(abspath $(VIEW_LAYOUT_DIR))/atrium.odb
VIEW_DEF := $(abspath $(VIEW_LAYOUT_DIR))/atrium.def
VIEW_GDS := $(abspath $(VIEW_LAYOUT_DIR))/atrium.gds
VIEW_PARASITICS := $(abspath $(SIGNOFF_DIR))/parasitics
VIEW_REPORT := $(abspath $(SIGNOFF_DIR))/report.json
VIEW_CHECKED := $(VIEWS_WORK)/layout.sha256

# Liberty of each corner as the sign-off times with it: the standard cells
# from the open flow's platform, the pads the sign-off configuration names,
# the SRAM from the kit
VIEW_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
VIEW_SRAM_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(1).lib
VIEW_LIBS_slow_1p08V_125C := $(call VIEW_STDCELL_LIB,slow_1p08V_125C) \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call VIEW_SRAM_LIB,slow_1p08V_125C)
VIEW_LIBS_typ_1p20V_25C := $(call VIEW_STDCELL_LIB,typ_1p20V_25C) \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(call VIEW_SRAM_LIB,typ_1p20V_25C)
VIEW_LIBS_fast_1p32V_m40C := $(call VIEW_STDCELL_LIB,fast_1p32V_m40C) \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(call VIEW_SRAM_LIB,fast_1p32V_m55C)

VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/atrium_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/atrium.gds $(VIEWS_DIR)/atrium.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/atrium_$(corner).lib) \
	$(VIEWS_DIR)/verilog/atrium.v $(VIEWS_DIR)/verilog/atrium_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/atrium_$(corner).spef) \
	$(VIEW_SDCS) $(VIEWS_DIR)/pin_map.csv \
	$(VIEWS_DIR)/reports/ir_drop.rpt $(VIEWS_DIR)/reports/current_density.rpt

# $(call view_written,FILE,LOG): the file must hold something and the log no error
view_written = test -s $(1) || { echo "views: $(1) was not written"; exit 1; }; \
	if grep -n '^\[ERROR\|^Error' $(2); then echo "views: $(2) reports errors"; rm -f $(1); exit 1; fi

.PHONY: views pin-map

$(VIEWS_DIR)/%: THREADS = 4

views: $(VIEWS_DIR)/manifest.txt
	@cat $<

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES)
	cd $(VIEWS_DIR) && { \
		echo "layout $(VIEW_DEF)"; \
		echo "sign-off $(VIEW_REPORT), verdict $$(grep -o '"verdict": "[A-Z]*"' $(VIEW_REPORT) | cut -d'"' -f4)"; \
		for mode in $(VIEW_MODES); do \
			sdc=constraints/$$mode.sdc; sum=$$(sha256sum < $(CURDIR)/$$sdc | cut -d' ' -f1); \
			if grep -q "\"$$sdc\": \"$$sum\"" $(VIEW_REPORT); then echo "$$sdc as the sign-off read it"; \
			else echo "$$sdc changed or new since the sign-off run"; fi; \
		done; \
		echo; \
		for file in $(patsubst $(VIEWS_DIR)/%,%,$^); do \
			printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1) $$file; \
		done; } > manifest.txt

# inputs that only the flow and the sign-off make
$(VIEW_DB) $(VIEW_DEF) $(VIEW_GDS) $(VIEW_REPORT):
	@echo "views: $@ is missing, the views need the final layout and its sign-off run"; exit 1

$(VIEW_PARASITICS)/%.spef:
	@echo "views: $@ is missing, the views need the sign-off's extraction"; exit 1

# the layout must be the one the sign-off judged, or its parasitics would
# belong to another
$(VIEW_CHECKED): $(VIEW_DEF) $(VIEW_GDS) $(VIEW_REPORT)
	mkdir -p $(VIEWS_WORK)
	for file in $(VIEW_LAYOUT_DIR)/atrium.def $(VIEW_LAYOUT_DIR)/atrium.gds; do \
		sum=$$(sha256sum < $$file | cut -d' ' -f1); \
		grep -q "\"$$file\": \"$$sum\"" $(VIEW_REPORT) \
			|| { echo "views: $$file is not the layout of $(VIEW_REPORT)" >&2; exit 1; }; \
		echo "$$sum  $$file"; \
	done > $@.part
	mv $@.part $@

$(VIEWS_DIR)/atrium.gds: $(VIEW_GDS) $(VIEW_CHECKED)
	cp $< $@

$(VIEWS_DIR)/spef/atrium_%.spef: $(VIEW_PARASITICS)/%.spef $(VIEW_CHECKED)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/atrium.lef: $(VIEW_DB) $(VIEW_CHECKED) flow/views_lef.tcl
	rm -f $@
	DESIGN=$(VIEW_DB) OUT=$@ $(PNR) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/lef.log; rm -f $@; exit 1; }
	$(call view_written,$@,$(VIEWS_WORK)/lef.log)
	grep -h '^views:' $(VIEWS_WORK)/lef.log

$(VIEWS_DIR)/verilog/atrium.v $(VIEWS_DIR)/verilog/atrium_pg.v &: $(VIEW_DB) $(VIEW_CHECKED) flow/views_netlist.tcl
	mkdir -p $(VIEWS_DIR)/verilog
	rm -f $(VIEWS_DIR)/verilog/atrium.v $(VIEWS_DIR)/verilog/atrium_pg.v
	DESIGN=$(VIEW_DB) OUT=$(VIEWS_DIR)/verilog/atrium.v OUT_PG=$(VIEWS_DIR)/verilog/atrium_pg.v \
		$(PNR) flow/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	$(call view_written,$(VIEWS_DIR)/verilog/atrium.v,$(VIEWS_WORK)/netlist.log)
	$(call view_written,$(VIEWS_DIR)/verilog/atrium_pg.v,$(VIEWS_WORK)/netlist.log)
	grep -q '\.VDD(VDD)' $(VIEWS_DIR)/verilog/atrium_pg.v \
		|| { echo "views: atrium_pg.v has no supply connections"; rm -f $(VIEWS_DIR)/verilog/atrium_pg.v; exit 1; }

# each mode's SDC flattened, and read back against its source on the layout
$(VIEW_SDCS) &: $(VIEW_DB) $(VIEW_CHECKED) $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) \
		$(wildcard constraints/*.tcl) flow/views_sdc.tcl
	rm -f $(VIEW_SDCS)
	MODES="$(VIEW_MODES)" SDC_DIR=constraints OUT_DIR=$(VIEWS_DIR)/sdc WORK_DIR=$(VIEWS_WORK) \
		DESIGN=$(VIEW_DB) LIBS="$(VIEW_LIBS_slow_1p08V_125C)" \
		$(PNR) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/sdc.log; rm -f $(VIEW_SDCS); exit 1; }
	$(foreach sdc,$(VIEW_SDCS),$(call view_written,$(sdc),$(VIEWS_WORK)/sdc.log);)
	grep -h '^views:' $(VIEWS_WORK)/sdc.log

# The timing model is written from the functional SDC without its board
# drivers. A driver would be counted into the arcs of every input, clocks
# included, and names a cell of one corner's library.
$(VIEWS_WORK)/func_model.sdc: $(VIEWS_DIR)/sdc/atrium_func.sdc
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_DIR)/lib/atrium_%.lib: $(VIEW_DB) $(VIEW_PARASITICS)/%.spef $(VIEW_CHECKED) $(VIEWS_WORK)/func_model.sdc \
		flow/views_model.tcl
	mkdir -p $(@D)
	rm -f $@
	CORNER=$* LIBS="$(VIEW_LIBS_$*)" DESIGN=$(VIEW_DB) SPEF=$(VIEW_PARASITICS)/$*.spef \
		SDC=$(VIEWS_WORK)/func_model.sdc OUT=$@ \
		$(PNR) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/model_$*.log; rm -f $@; exit 1; }
	$(call view_written,$@,$(VIEWS_WORK)/model_$*.log)
	grep -h '^views:' $(VIEWS_WORK)/model_$*.log

$(VIEWS_DIR)/pin_map.csv: $(VIEW_DB) $(VIEW_CHECKED) flow/pin_map.tcl
	rm -f $@
	DESIGN=$(VIEW_DB) OUT=$(VIEWS_WORK)/pin_map.rst CSV=$@ $(PNR) flow/pin_map.tcl > $(VIEWS_WORK)/pin_map.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/pin_map.log; rm -f $@; exit 1; }
	$(call view_written,$@,$(VIEWS_WORK)/pin_map.log)

# the pin map of the documents, from the final database
pin-map: doc/pin_map.rst

doc/pin_map.rst: $(VIEW_DB) flow/pin_map.tcl
	mkdir -p $(VIEWS_WORK)
	DESIGN=$(LAYOUT_DIR)/atrium.odb OUT=$@ $(PNR) flow/pin_map.tcl > $(VIEWS_WORK)/pin_map_doc.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/pin_map_doc.log; exit 1; }
	grep -h '^pin map:' $(VIEWS_WORK)/pin_map_doc.log

# hand-over reports at the stated power: the sign-off's static drop per rail,
# and the supply current density of the own check, both at 1.25 times the
# flash-burst power
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/atrium.limits.toml)

$(VIEWS_DIR)/reports/ir_drop.rpt: $(VIEW_REPORT) $(VIEW_CHECKED) signoff/ir_report.py
	mkdir -p $(@D)
	python3 signoff/ir_report.py --signoff $(SIGNOFF_DIR) --limit-pct $(IR_LIMIT_PCT) --report $@

$(VIEWS_DIR)/reports/current_density.rpt: $(VIEW_REPORT) $(VIEW_CHECKED) signoff/current_density.py
	$(MAKE) --no-print-directory em
	mkdir -p $(@D)
	cp $(EM_REPORT) $@
