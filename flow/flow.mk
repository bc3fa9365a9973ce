# layout through global routing; the router's command line (PNR) is set in tools/tools.mk

PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/atrium.v
PNR_SDC ?= constraints/func.sdc
PNR_SHIFT_SDC ?= constraints/shift.sdc
OPENROAD ?= openroad
PNR_COMMON := flow/settings.tcl flow/libraries.tcl flow/supplies.tcl

.PHONY: floorplan pdn place pictures floorplan-check scan cts groute

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb pictures floorplan-check
scan: $(PNR_DIR)/4_scan.odb
cts: $(PNR_DIR)/5_cts.odb
groute: $(PNR_DIR)/6_groute.odb $(PNR_DIR)/congestion.png

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl flow/scan.tcl $(PNR_COMMON)
	mkdir -p $(PNR_DIR)
	NETLIST=$(PNR_NETLIST) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/floorplan.log; exit 1; }
	grep -h '^floorplan:\|^scan:' $(PNR_DIR)/floorplan.log

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON)
	$(PNR) flow/pdn.tcl > $(PNR_DIR)/pdn.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/pdn.log; exit 1; }

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb flow/place.tcl flow/rc.tcl $(PNR_COMMON) $(PNR_SDC) $(wildcard constraints/*.tcl)
	SDC=$(PNR_SDC) $(PNR) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/place.log; exit 1; }
	grep -h '^worst slack\|^tns' $(PNR_DIR)/place.log

$(PNR_DIR)/placed.def: $(PNR_DIR)/3_place.odb ;

pictures: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture.log; exit 1; }

floorplan-check: $(PNR_DIR)/placed.def
	python3 flow/check_floorplan.py --def $(PNR_DIR)/placed.def --settings flow/settings.tcl \
		--record $(PNR_DIR)/floorplan.json

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_place.odb flow/scan_stitch.tcl flow/scan_paths.tcl $(PNR_COMMON) $(PNR_SDC) $(wildcard constraints/*.tcl)
	SDC=$(PNR_SDC) $(PNR) flow/scan_stitch.tcl > $(PNR_DIR)/scan_stitch.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/scan_stitch.log; exit 1; }
	grep -h '^scan: chain' $(PNR_DIR)/scan_stitch.log

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/4_scan.odb ;

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_scan.odb flow/cts.tcl flow/modes.tcl flow/scan_paths.tcl flow/rc.tcl $(PNR_COMMON) \
		$(PNR_SDC) $(PNR_SHIFT_SDC) $(wildcard constraints/*.tcl)
	SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) $(PNR) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/cts.log; exit 1; }
	grep -h '^cts: [a-z_]* registers [0-9]\|^cts: SRAM\|^cts: adc_clk falling\|^timing repaired' $(PNR_DIR)/cts.log

$(PNR_DIR)/6_groute.odb: $(PNR_DIR)/5_cts.odb flow/groute.tcl flow/route_layers.tcl flow/modes.tcl flow/scan_paths.tcl flow/rc.tcl \
		$(PNR_COMMON) $(PNR_SDC) $(PNR_SHIFT_SDC) $(wildcard constraints/*.tcl)
	SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) $(PNR) flow/groute.tcl > $(PNR_DIR)/groute.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/groute.log; exit 1; }
	grep -h 'GRT-9011\|^Total  \|^timing repaired' $(PNR_DIR)/groute.log

$(PNR_DIR)/groute.def: $(PNR_DIR)/6_groute.odb ;

$(PNR_DIR)/congestion.png: $(PNR_DIR)/groute.def flow/congestion_picture.tcl flow/route_layers.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/congestion_picture.tcl > $(PNR_DIR)/congestion_picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/congestion_picture.log; exit 1; }
