# layout through placement; the router's command line (PNR) is set in tools/tools.mk

PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/atrium.v
PNR_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PNR_COMMON := flow/settings.tcl flow/libraries.tcl flow/supplies.tcl

.PHONY: floorplan pdn place pictures floorplan-check

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb pictures floorplan-check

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
