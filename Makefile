LANES ?= 2

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/ilex_epu.toml
SIGNOFF_CORES := 4

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_DIRS := $(sort $(dir $(RTL_FILES)))
RTL_LIBRARY := $(filter-out $(RTL_FILES),$(wildcard $(addsuffix *.v,$(RTL_DIRS)) $(addsuffix *.sv,$(RTL_DIRS))))
SDC_FUNC := constraints/ilex_epu_func.sdc
SDC_SHIFT := constraints/ilex_epu_shift.sdc
SYNTH_DIR := build/synth
HANDOFF_DIR ?= build/handoff

.DELETE_ON_ERROR:
.PHONY: all test synth equiv equiv-layout layout early signoff handoff clean FORCE

all: synth

# CONTENT STAMPS
# A stage depends on a stamp that is rewritten only when the hash of its inputs changes, so edits that leave
# the content as it was, and fresh checkouts with new dates, rebuild nothing.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new && echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(RTL_LIBRARY) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),LANES=$(LANES)))

include tools/tools.mk

# TESTS
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants
	scripts/run_lanes.sh 1
	scripts/run_lanes.sh 3

# SYNTHESIS
synth: $(SYNTH_DIR)/ilex_epu.v

equiv: $(SYNTH_DIR)/equiv/pass

equiv-layout: $(SYNTH_DIR)/equiv_layout/pass

# LAYOUT
layout: synth
	$(MAKE) --no-print-directory layout-finish

# SIGN-OFF
# The early check takes the placed design once the flow has placed it, and the synthesized netlist before that.
early: synth
	if [ -f "$(LAYOUT_RESULTS)/3_place.odb" ]; then \
	  $(MAKE) --no-print-directory layout-def LAYOUT_STAGE=3_place && \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_WORK)/$(LAYOUT_VARIANT)/3_place.def; \
	else \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/ilex_epu.v; \
	fi

signoff: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory checks

# HAND-OFF
# GDS, LEF, Liberty at three corners, netlist, SPEF, both modes' constraints and the fixed-point model.
HANDOFF_VIEWS := $(foreach corner,slow typical fast,$(HANDOFF_DIR)/ilex_epu_$(corner).lib)

handoff: layout $(HANDOFF_VIEWS)
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/ilex_epu.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF_DIR)/ilex_epu.v
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_DIR)/
	cp model/arith.py model/epu_model.py $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

clean:
	rm -rf $(SYNTH_DIR)
