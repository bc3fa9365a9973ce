include tools/tools.mk

.PHONY: synth cells equiv early

synth: $(SYNTH_DIR)/atrium.v

cells: $(SYNTH_DIR)/atrium.v
	@cat $(SYNTH_DIR)/cells.rpt

equiv: $(EQUIV_DIR)/in/ref.v $(SYNTH_DIR)/atrium.v $(NETLIST)
	$(run_equiv)

early: $(SYNTH_DIR)/atrium.v
	signoff run signoff/atrium.toml --early $(SYNTH_DIR)/atrium.v --out build/signoff-early -j $(THREADS)

# layout through placement
include flow/flow.mk

# continuous integration
include flow/ci.mk

# checks of our own beside the sign-off
include signoff/own.mk
include flow/views.mk
