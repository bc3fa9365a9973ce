include flow/stamps.mk
include tools/tools.mk

.PHONY: synth cells equiv early

synth: $(SYNTH_DIR)/atrium.v

cells: $(SYNTH_DIR)/atrium.v
	@cat $(SYNTH_DIR)/cells.rpt

equiv: $(EQUIV_DIR)/proved

early: $(SYNTH_DIR)/atrium.v
	signoff run signoff/atrium.toml --early $(SYNTH_DIR)/atrium.v --out build/signoff-early -j $(THREADS)

# layout through placement
include flow/flow.mk

# routed netlist against the RTL, in functional mode: a copy with the scan
# flops' SCE pins tied low, since the scan enable pad is a box to the checker
FINAL_NETLIST ?= $(LAYOUT_DIR)/atrium.v
EQUIV_FINAL_DIR ?= build/equiv-final

.PHONY: equiv-final

equiv-final: $(EQUIV_FINAL_DIR)/atrium.tied.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(EQUIV_FINAL_DIR) \
		NETLIST=$(EQUIV_FINAL_DIR)/atrium.tied.v EQUIV_CONSTANTS='$(EQUIV_SCAN_CONSTANTS)'

$(EQUIV_FINAL_DIR)/atrium.tied.v: $(FINAL_NETLIST) \
		$(call stamp,$(notdir $(EQUIV_FINAL_DIR))-tie,$(STAMP_DIR)/finish.hash \
		flow/scan_tie.py,FINAL_NETLIST=$(FINAL_NETLIST))
	mkdir -p $(EQUIV_FINAL_DIR)
	python3 flow/scan_tie.py $(FINAL_NETLIST) $@

# continuous integration
include flow/ci.mk

# checks of our own beside the sign-off
include signoff/own.mk
include flow/views.mk
include signoff/gatesim.mk
include formal/formal.mk

# metal-only changes on a final database
include eco/eco.mk

# flash-burst power report
include signoff/power.mk
