# layout through global routing; the router's command line (PNR) is set in tools/tools.mk

PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/atrium.v
PNR_SDC ?= constraints/func.sdc
PNR_SHIFT_SDC ?= constraints/shift.sdc
PNR_CAPTURE_SDC ?= constraints/capture.sdc
OPENROAD ?= openroad
PNR_COMMON := flow/settings.tcl flow/libraries.tcl flow/supplies.tcl flow/bands.tcl flow/metal_options.tcl

# constraints of the stages that time every mode
PNR_MODES = SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) CAPTURE_SDC=$(PNR_CAPTURE_SDC)
PNR_MODE_FILES = $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_CAPTURE_SDC) $(wildcard constraints/*.tcl)

.PHONY: floorplan pdn place pictures floorplan-check scan cts groute route eco layout signoff

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb pictures floorplan-check
scan: $(PNR_DIR)/4_scan.odb
cts: $(PNR_DIR)/5_cts.odb
groute: $(PNR_DIR)/6_groute.odb $(PNR_DIR)/congestion.png
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/8_eco.odb

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(call stamp,floorplan,$(STAMP_DIR)/synth.hash \
		flow/floorplan.tcl flow/scan.tcl $(PNR_COMMON),NETLIST=$(PNR_NETLIST))
	mkdir -p $(PNR_DIR)
	NETLIST=$(PNR_NETLIST) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/floorplan.log; exit 1; }
	grep -h '^floorplan:\|^scan:' $(PNR_DIR)/floorplan.log

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(call stamp,pdn,$(STAMP_DIR)/floorplan.hash \
		flow/pdn.tcl flow/pad_straps.tcl $(PNR_COMMON))
	$(PNR) flow/pdn.tcl > $(PNR_DIR)/pdn.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/pdn.log; exit 1; }

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(call stamp,place,$(STAMP_DIR)/pdn.hash \
		flow/place.tcl flow/spares.tcl flow/rc.tcl $(PNR_COMMON) $(PNR_SDC) $(wildcard constraints/*.tcl),SDC=$(PNR_SDC))
	SDC=$(PNR_SDC) $(PNR) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/place.log; exit 1; }
	grep -h '^worst slack\|^tns' $(PNR_DIR)/place.log

$(PNR_DIR)/placed.def: $(PNR_DIR)/3_place.odb ;

pictures: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def $(call stamp,placed-picture,$(STAMP_DIR)/place.hash \
		flow/picture.tcl flow/settings.tcl flow/libraries.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture.log; exit 1; }

floorplan-check: $(PNR_DIR)/placed.def
	python3 flow/check_floorplan.py --def $(PNR_DIR)/placed.def --settings flow/settings.tcl \
		--record $(PNR_DIR)/floorplan.json

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_place.odb $(call stamp,scan,$(STAMP_DIR)/place.hash \
		flow/scan_stitch.tcl flow/scan_paths.tcl $(PNR_COMMON) $(PNR_SDC) $(wildcard constraints/*.tcl),SDC=$(PNR_SDC))
	SDC=$(PNR_SDC) $(PNR) flow/scan_stitch.tcl > $(PNR_DIR)/scan_stitch.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/scan_stitch.log; exit 1; }
	grep -h '^scan: chain' $(PNR_DIR)/scan_stitch.log

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/4_scan.odb ;

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_scan.odb $(call stamp,cts,$(STAMP_DIR)/scan.hash \
		flow/cts.tcl flow/modes.tcl flow/scan_paths.tcl flow/rc.tcl $(PNR_COMMON) $(PNR_MODE_FILES),$(PNR_MODES))
	$(PNR_MODES) $(PNR) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/cts.log; exit 1; }
	grep -h '^cts: [a-z_]* registers [0-9]\|^cts: SRAM\|^cts: adc_clk falling\|^timing repaired' $(PNR_DIR)/cts.log

$(PNR_DIR)/6_groute.odb: $(PNR_DIR)/5_cts.odb $(call stamp,groute,$(STAMP_DIR)/cts.hash \
		flow/groute.tcl flow/route_layers.tcl flow/modes.tcl flow/scan_paths.tcl flow/rc.tcl $(PNR_COMMON) $(PNR_MODE_FILES), \
		$(PNR_MODES))
	$(PNR_MODES) $(PNR) flow/groute.tcl > $(PNR_DIR)/groute.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/groute.log; exit 1; }
	grep -h 'GRT-9011\|^Total  \|^timing repaired' $(PNR_DIR)/groute.log

$(PNR_DIR)/groute.def: $(PNR_DIR)/6_groute.odb ;

$(PNR_DIR)/congestion.png: $(PNR_DIR)/groute.def $(call stamp,congestion-picture,$(STAMP_DIR)/groute.hash \
		flow/congestion_picture.tcl flow/route_layers.tcl flow/settings.tcl flow/libraries.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/congestion_picture.tcl > $(PNR_DIR)/congestion_picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/congestion_picture.log; exit 1; }

# detailed routing runs on eight threads, whatever the other stages take
$(PNR_DIR)/7_route.odb: THREADS = 8
$(PNR_DIR)/7_route.odb: $(PNR_DIR)/6_groute.odb $(call stamp,route,$(STAMP_DIR)/groute.hash \
		flow/route.tcl flow/decap.tcl flow/detail_route.tcl flow/trunk_wires.tcl flow/route_layers.tcl flow/modes.tcl flow/scan_paths.tcl flow/rc.tcl \
		$(PNR_COMMON) $(PNR_MODE_FILES),$(PNR_MODES))
	$(PNR_MODES) $(PNR) flow/route.tcl > $(PNR_DIR)/route.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/route.log; exit 1; }
	grep -h '^route: \|^timing routed' $(PNR_DIR)/route.log

$(PNR_DIR)/route.def: $(PNR_DIR)/7_route.odb ;

# hold repair on the routed database, with the margin that sign-off's
# extraction needs
$(PNR_DIR)/8_eco.odb: THREADS = 8
$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/7_route.odb $(call stamp,eco,$(STAMP_DIR)/route.hash \
		flow/eco.tcl flow/clock_trim.tcl flow/port_hold.tcl flow/detail_route.tcl flow/trunk_wires.tcl flow/route_layers.tcl flow/modes.tcl flow/scan_paths.tcl flow/rc.tcl \
		$(PNR_COMMON) $(PNR_MODE_FILES),$(PNR_MODES))
	$(PNR_MODES) $(PNR) flow/eco.tcl > $(PNR_DIR)/eco.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/eco.log; exit 1; }
	grep -h '^eco: \|^clock trim: \|^timing eco' $(PNR_DIR)/eco.log

# final database, DEF and netlist with the bond pads, then the GDS: the
# cells' layouts streamed in, the kit's seal ring around the die, and fill
LAYOUT_DIR := build/layout
ROUTED_DB ?= $(PNR_DIR)/8_eco.odb
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_EXE ?= python3
BOND_PAD := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
BOND_PAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
LAYOUT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BOND_PAD)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(BOND_PAD_GDS)

layout: $(LAYOUT_DIR)/atrium.gds

$(LAYOUT_DIR)/atrium.odb: $(ROUTED_DB) $(call stamp,finish,$(STAMP_DIR)/eco.hash flow/finish.tcl $(PNR_COMMON),DESIGN=$(ROUTED_DB))
	DESIGN=$(ROUTED_DB) $(PNR) flow/finish.tcl > $(PNR_DIR)/finish.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/finish.log; exit 1; }
	grep -h '^finish:' $(PNR_DIR)/finish.log
	touch $(LAYOUT_DIR)/fill_keep_out.txt

# the finish stage writes the fill keep-outs before the database; the touch
# above dates them after it, so that a later make doesn't draw the fill again
$(LAYOUT_DIR)/atrium.def $(LAYOUT_DIR)/atrium.v: $(LAYOUT_DIR)/atrium.odb ;

# the seal ring fills the die, whose size the DEF gives
$(LAYOUT_DIR)/sealring.gds: $(LAYOUT_DIR)/atrium.def $(call stamp,sealring,$(STAMP_DIR)/finish.hash)
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
		-r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$side -rd height=$$side -rd output=$@ \
		> $(LAYOUT_DIR)/sealring.log 2>&1 || { tail -20 $(LAYOUT_DIR)/sealring.log; exit 1; }

$(LAYOUT_DIR)/merged.gds: $(LAYOUT_DIR)/atrium.def $(LAYOUT_DIR)/sealring.gds \
		$(call stamp,merged-gds,$(STAMP_DIR)/sealring.hash flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --top atrium --map $(KLAYOUT_TECH)/tech/sg13g2.map \
		--lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --seal $(LAYOUT_DIR)/sealring.gds --out $@ \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(LAYOUT_DIR)/gds.log

$(LAYOUT_DIR)/fill_keep_out.txt: $(LAYOUT_DIR)/atrium.odb ;

$(LAYOUT_DIR)/atrium.gds: $(LAYOUT_DIR)/merged.gds $(LAYOUT_DIR)/fill_keep_out.txt \
		$(call stamp,filled-gds,$(STAMP_DIR)/merged-gds.hash $(LAYOUT_DIR)/fill_keep_out.txt flow/fill.py)
	$(PYTHON_EXE) flow/fill.py --gds $< --top atrium --threads 8 --keep-out $(LAYOUT_DIR)/fill_keep_out.txt --out $@ \
		> $(LAYOUT_DIR)/fill.log 2>&1 || { tail -20 $(LAYOUT_DIR)/fill.log; exit 1; }
	grep -h '^fill:' $(LAYOUT_DIR)/fill.log

# feed points of the core supplies for the drop analysis, taken from the
# final database
signoff/sources.toml: $(LAYOUT_DIR)/atrium.odb $(call stamp,power-sources,$(STAMP_DIR)/finish.hash signoff/power_sources.tcl)
	DESIGN=$< OUT=$@ $(PNR) signoff/power_sources.tcl > $(LAYOUT_DIR)/power_sources.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/power_sources.log; exit 1; }

# The flow to GDS, the sign-off command and the own checks. It fails
# when either fails, and SIGNOFF OPEN passes only with every failure pending.
# The own checks' make is named through a variable, so that make -n does
# not start the sign-off run.
OWN_CHECKS = $(MAKE) -k own-checks

# SIGNOFF_FLAGS passes --release or --record to the sign-off command
SIGNOFF_FLAGS ?=

signoff: layout signoff/sources.toml
	status=0; \
	signoff run signoff/atrium.toml --out $(SIGNOFF_DIR) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_CHECKS) || status=1; \
	exit $$status

# pictures of the routed chip, and of its spare groups and decap, for the documents
routed-picture: $(PNR_DIR)/routed_small.png $(PNR_DIR)/spares_small.png

$(PNR_DIR)/routed_small.png: $(PNR_DIR)/8_eco.odb $(call stamp,routed-picture,$(STAMP_DIR)/eco.hash \
		flow/picture_routed.tcl flow/settings.tcl flow/libraries.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/picture_routed.tcl > $(PNR_DIR)/picture_routed.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture_routed.log; exit 1; }

$(PNR_DIR)/spares_small.png: $(PNR_DIR)/8_eco.odb $(call stamp,spares-picture,$(STAMP_DIR)/eco.hash \
		flow/picture_spares.tcl flow/settings.tcl flow/libraries.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/picture_spares.tcl > $(PNR_DIR)/picture_spares.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture_spares.log; exit 1; }
