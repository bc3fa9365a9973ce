# content stamps: a stage depends on build/stamps/STAGE.hash, which holds the
# sha256 of its sources and the values passed to it and is rewritten only
# when they change, so the new file dates of a checkout rerun nothing. The
# outputs of earlier stages stay plain prerequisites, since build/ keeps
# their dates in order.

STAMP_DIR := build/stamps

.PHONY: stamp-always

# $(call stamp,STAGE,SOURCES,VALUES) defines the stamp's rule and gives its
# path for a prerequisite list; SOURCES may name the stamps of earlier stages
stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMP_DIR)/$(1).hash

# The recipe is marked with + so that make -n and make -q run it too, and
# then show only the stages whose inputs changed.
define stamp_rule
$(STAMP_DIR)/$(1).hash: private export STAMP_SOURCES := $(2)
$(STAMP_DIR)/$(1).hash: private export STAMP_VALUES := $(3)
$(STAMP_DIR)/$(1).hash: $(filter $(STAMP_DIR)/%,$(2)) stamp-always
	+@$$(write_stamp)
endef

write_stamp = mkdir -p $(@D) && { printf '%s\n' "$$STAMP_VALUES"; sha256sum $$STAMP_SOURCES < /dev/null; } > $@.$$$$ \
	|| { rm -f $@.$$$$; exit 1; }; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo 'stamp: $(basename $(@F)) changed'; fi
