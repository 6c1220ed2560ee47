include grade.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_CORES := 4

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The three-lane derivative's RTL and testbench are a copy under its build folder, made below.
LANES3_COPY := build/3lane
ifeq ($(LANES),3)
RTL_FILES := $(addprefix $(LANES3_COPY)/,$(RTL_FILES))
LANES3_SOURCE := $(LANES3_COPY)/source
endif
RTL_DIRS := $(sort $(dir $(RTL_FILES)))
RTL_LIBRARY := $(filter-out $(RTL_FILES),$(wildcard $(addsuffix *.v,$(RTL_DIRS)) $(addsuffix *.sv,$(RTL_DIRS))))
SDC_FUNC := constraints/ilex_epu_func.sdc
SDC_SHIFT := constraints/ilex_epu_shift.sdc
SYNTH_DIR := $(GRADE_BUILD)/synth
# Revision 1's patched copy of the RTL and testbench, and its synthesis
ECO_COPY := build/eco1
ECO_SYNTH_DIR := $(ECO_COPY)/synth
HANDOFF_DIR ?= $(GRADE_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
# The routed layout that the views come from: the flow's own results unless a folder with the same files is named.
HANDOFF_LAYOUT ?= $(LAYOUT_RESULTS)

.DELETE_ON_ERROR:
.PHONY: all test synth equiv equiv-layout eco-equiv-layout layout early signoff handoff handoff-views handoff-checks hold-report clean FORCE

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

SYNTH_INPUTS := $(RTL_FILES) $(RTL_LIBRARY) $(BUILD_SDC) tools/synth.tcl tools/tools.mk
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),LANES=$(LANES) CORE_PERIOD_PS=$(CORE_PERIOD_PS)))
$(SYNTH_DIR)/inputs.sha: $(LANES3_SOURCE)

include tools/tools.mk

# GRADE DESCRIPTION
# The grade's design description is generated from design.json, and make test fails when it is not current.
# A copy that runs the bench at the nominal clock must fail the comparison.
GRADE_DESIGN := python3 scripts/grade_design.py design.json design_1600.json --period-ns 0.625
.PHONY: grade-design grade-design-check
grade-design:
	$(GRADE_DESIGN)

grade-design-check:
	$(GRADE_DESIGN) --check
	@mkdir -p build/grade_design
	sed 's/ +period_ns=0.625//' design_1600.json > build/grade_design/nominal_bench.json
	@if python3 scripts/grade_design.py design.json build/grade_design/nominal_bench.json --period-ns 0.625 --check; \
	then echo "grade description check passed a copy with the bench at the nominal clock"; exit 1; \
	else echo "grade description check fails on a copy with the bench at the nominal clock, as it must"; fi

# GRADE PINS
# The grade's pins stand where release 1.0 has them. flow/pins_1470.tcl is written from 1.0's io placement,
# which grade-pins builds first. grade-pins-check compares the committed file with 1.0's built layout, and
# must fail on a copy with one pin moved.
GRADE_PINS_SOURCE := build/layout/results/asap7/ilex_epu/base/3_2_place_iop.tcl
.PHONY: grade-pins grade-pins-check
grade-pins:
	$(MAKE) --no-print-directory synth GRADE=1470
	$(MAKE) --no-print-directory layout-place GRADE=1470
	python3 scripts/fixed_pins.py $(GRADE_PINS_SOURCE) flow/pins_1470.tcl

grade-pins-check:
	python3 scripts/fixed_pins.py $(GRADE_PINS_SOURCE) flow/pins_1470.tcl --check
	@mkdir -p build/grade_pins
	sed '0,/-location {[0-9.]* /s/-location {\([0-9.]*\) /-location {1\1 /' flow/pins_1470.tcl > build/grade_pins/moved.tcl
	@if python3 scripts/fixed_pins.py $(GRADE_PINS_SOURCE) build/grade_pins/moved.tcl --check; \
	then echo "pin check passed a copy with one pin moved"; exit 1; \
	else echo "pin check fails on a copy with one pin moved, as it must"; fi

# GRADE FOOTPRINT
# The grade keeps release 1.0's pins, supplies and outline. Sign-off's frozen check starts from 1.0's final
# DEF, so the grade's make signoff builds 1.0's layout first, and the grade's hand-off views are compared
# with 1.0's hand-off LEF.
FOOTPRINT_START := $(if $(filter 1600,$(GRADE)),footprint-start)
FOOTPRINT_LEF := build/handoff/ilex_epu.lef
.PHONY: footprint-start
footprint-start:
	$(MAKE) --no-print-directory layout GRADE=1470

# TESTS
test: grade-design-check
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

# SIGNOFF_FLAGS takes --record or --release. The released layout is signed off first, then revision 1 on it, and
# release 1.0's make signoff goes on to the three-lane derivative.
ifeq ($(LANES),3)
signoff: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks CHECKS_COPY=$(LANES3_COPY)
else
signoff: $(FOOTPRINT_START) layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory eco-signoff
	$(if $(filter 1470,$(GRADE)),$(MAKE) --no-print-directory signoff LANES=3)
endif

# REVISION 1
# Revision 1 is the released layout with two functional ECOs, and the released RTL, testbench and flow stay as they
# are. ECO 1 gives STATUS.STOPPED and revision 1 in ID, and ECO 2 makes DONE and PRODUCT_COUNT take a product at the
# edge at which IDLE rises. make applies eco/eco1.patch and eco/eco2.patch to a copy of rtl/ and tb/ under
# build/eco1, synthesizes that copy once as the reference of both grades' ECO'd netlists, and runs flow/eco1.tcl and
# then flow/eco2.tcl on the grade's routed database. Each grade's revision 1 has a sign-off configuration of its own.
ECO_PATCHES := eco/eco1.patch eco/eco2.patch
ECO_DESIGN := eco/design_eco1.json
ECO_DESIGN_GRADE := eco/design_1600_eco1.json
# The bench takes at most twelve runs, so each of the ECOs' five tests follows a released run's own test.
ECO_EXTEND := --extend "+test=monomial" "+then=stop_rerun" --extend "+test=extremes" "+then=stop_resets" \
	--extend "+test=markers" "+then=stop_race" --extend "+test=ahb" "+then=stopped" \
	--extend "+test=stalls +seed=1" "+then=done_edge"
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/$(GRADE_NAME)_eco1.toml
ECO_SOURCES := $(ECO_PATCHES) $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v))

.PHONY: eco-source eco-design eco-design-check eco-synth eco-equiv eco-equiv-synth eco-signoff eco-checks
$(eval $(call content_stamp,$(ECO_COPY)/inputs.sha,$(ECO_SOURCES),))

$(ECO_COPY)/patched: $(ECO_COPY)/inputs.sha
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	cp -r rtl tb $(ECO_COPY)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $(patch);)
	touch $@

eco-source: $(ECO_COPY)/patched

# The ECO's design descriptions are generated from the released one. A copy without the ECO's own bench cases
# must fail the comparison.
ECO_DESIGN_WRITE = python3 scripts/eco_design.py design.json $(ECO_DESIGN) --copy $(ECO_COPY) $(ECO_EXTEND)
ECO_GRADE_WRITE = python3 scripts/grade_design.py $(ECO_DESIGN) $(ECO_DESIGN_GRADE) --period-ns 0.625

eco-design:
	$(ECO_DESIGN_WRITE)
	$(ECO_GRADE_WRITE)

eco-design-check:
	$(ECO_DESIGN_WRITE) --check
	$(ECO_GRADE_WRITE) --check
	@mkdir -p $(ECO_COPY)
	sed 's/ +then=[a-z_]*//' $(ECO_DESIGN) > $(ECO_COPY)/released_cases.json
	@if python3 scripts/eco_design.py design.json $(ECO_COPY)/released_cases.json --copy $(ECO_COPY) $(ECO_EXTEND) --check; \
	then echo "ECO description check passed a copy without the ECO's bench cases"; exit 1; \
	else echo "ECO description check fails on a copy without the ECO's bench cases, as it must"; fi

eco-synth: eco-source
	$(MAKE) --no-print-directory synth GRADE=1470 SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The patched synthesis against the patched RTL, and the grade's ECO'd netlist against the patched RTL.
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv GRADE=1470 SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv-layout: eco-source eco-layout
	$(MAKE) --no-print-directory eco-equiv-layout-run RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv-synth: eco-synth eco-layout equiv-layout
	$(MAKE) --no-print-directory $(GRADE_BUILD)/eco1_equiv_synth/pass

eco-signoff: eco-synth layout eco-layout
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-checks

# The project's own checks on the ECO'd layout, with the patched copy's RTL and testbench.
eco-checks:
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(CURDIR)/$(GRADE_BUILD)/checks_eco1 CHECKS_COPY=$(ECO_COPY) \
	  CHECKS_SYNTH=$(CURDIR)/$(ECO_SYNTH_DIR)/ilex_epu.v CHECKS_FINAL=$(ECO_RESULTS)/6_final.v \
	  CHECKS_DEF=$(ECO_FINAL)/ilex_epu.def CHECKS_SIGNOFF=$(CURDIR)/build/signoff/$(GRADE_NAME)_eco1

# THREE LANES
# The derivative's RTL and testbench are revision 1's patched copy with the top's LANES default set to 3, because
# sign-off and the bench override no parameter, and with two patches of its own: lanes3.patch leaves lane 2's MAC
# logic out and holds the bench's ID check to three lanes, and tb.patch adds a bench case that offers each
# ciphertext late enough to send forward transforms to the lane-to-bank paths that the other runs leave unused.
# Its design description is written from the released one, with the ECO's bench cases and that case. A copy of
# the description without them must fail the comparison.
LANES3_PATCHES := lanes3/lanes3.patch lanes3/tb.patch
LANES3_EXTEND := $(ECO_EXTEND) --extend "+test=stalls +seed=2" "+then=delayed_ciphertext"
LANES3_DESIGN := design_3lane.json
LANES3_DESIGN_WRITE = python3 scripts/eco_design.py design.json $(LANES3_DESIGN) --copy $(LANES3_COPY) $(LANES3_EXTEND)

.PHONY: lanes3-source lanes3-design lanes3-design-check
$(LANES3_COPY)/source: $(ECO_COPY)/patched $(LANES3_PATCHES)
	rm -rf $(LANES3_COPY)/rtl $(LANES3_COPY)/tb
	mkdir -p $(LANES3_COPY)
	cp -r $(ECO_COPY)/rtl $(ECO_COPY)/tb $(LANES3_COPY)/
	sed -i -E 's/^(  parameter LANES = )2$$/\13/' $(LANES3_COPY)/rtl/ilex_epu.v
	@grep -q '^  parameter LANES = 3$$' $(LANES3_COPY)/rtl/ilex_epu.v \
	  || { echo "no LANES default of 2 found in $(ECO_COPY)/rtl/ilex_epu.v"; exit 1; }
	$(foreach patch,$(LANES3_PATCHES),patch -p1 --no-backup-if-mismatch -d $(LANES3_COPY) < $(patch);)
	touch $@

lanes3-source: $(LANES3_COPY)/source

lanes3-design:
	$(LANES3_DESIGN_WRITE)

lanes3-design-check:
	$(LANES3_DESIGN_WRITE) --check
	@mkdir -p $(LANES3_COPY)
	sed 's/ +then=[a-z_]*//' $(LANES3_DESIGN) > $(LANES3_COPY)/released_cases.json
	@if python3 scripts/eco_design.py design.json $(LANES3_COPY)/released_cases.json --copy $(LANES3_COPY) $(LANES3_EXTEND) --check; \
	then echo "three-lane description check passed a copy without its added bench cases"; exit 1; \
	else echo "three-lane description check fails on a copy without its added bench cases, as it must"; fi

# HAND-OFF
# GDS, LEF, netlist, the fixed-point model, and SPEF, Liberty and both modes' constraints at three corners.
# The views are built first and then checked, and a failed check fails the hand-off.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,ilex_epu.gds ilex_epu.lef ilex_epu.v scan_chains.txt model/README.rst) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilex_epu_$(corner).lib $(HANDOFF_DIR)/ilex_epu_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilex_epu_$(mode)_$(corner).sdc))
HANDOFF_FROM_FLOW := $(if $(filter $(LAYOUT_RESULTS),$(HANDOFF_LAYOUT)),layout)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

handoff: $(HANDOFF_FROM_FLOW)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks
	ls -l $(HANDOFF_DIR)
	$(MAKE) --no-print-directory eco-handoff

# The ECO'd layout's views, from the ECO's variant of the flow, beside the released ones. Their LEF must equal
# release 1.0's, so the footprint check runs for both grades.
.PHONY: eco-handoff
eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff-views handoff-checks HANDOFF_LAYOUT=$(ECO_RESULTS) \
	  HANDOFF_DIR=$(CURDIR)/$(GRADE_BUILD)/handoff_eco1 HANDOFF_FOOTPRINT_CHECK=1
	ls -l $(GRADE_BUILD)/handoff_eco1

.NOTPARALLEL: handoff-views
handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/ilex_epu.gds: $(HANDOFF_LAYOUT)/6_final.gds scripts/handoff_views.py
	mkdir -p $(@D)
	python3 scripts/handoff_views.py gds $< $@ --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --macro-lef $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef

$(HANDOFF_DIR)/ilex_epu.lef: $(HANDOFF_WORK)/abstract.lef scripts/handoff_views.py
	python3 scripts/handoff_views.py lef $< $@

$(HANDOFF_DIR)/ilex_epu.v: $(HANDOFF_LAYOUT)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Chain, position and flop of every scan stage, as the layout stitched them.
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_LAYOUT)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(HANDOFF_DIR)/ilex_epu_TT.spef $(HANDOFF_DIR)/ilex_epu_FF.spef: $(HANDOFF_DIR)/ilex_epu_SS.spef
	cp $< $@

# Constraints are written for each mode and corner, in a session with the routed tree, because the register
# that the port budgets count from is chosen at each corner, as in sign-off.
# $(1) mode, $(2) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/ilex_epu_$(1)_$(2).sdc: constraints/ilex_epu_$(1).sdc $(HANDOFF_DIR)/ilex_epu_$(2).spef $(VIEW_ODB) scripts/handoff_sdc.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$< HANDOFF_SDC_OUT=$$@ HANDOFF_ODB=$(VIEW_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/ilex_epu_$(2).spef HANDOFF_LIBERTY="$(strip $(LIBERTY_$(2)))" \
	  $(VIEW_TOOL) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/model/README.rst: model/arith.py model/epu_model.py scripts/handoff_model.py
	python3 scripts/handoff_model.py model $(@D)

# HAND-OFF CHECKS
# Every check runs even when an earlier one fails, and the summary names the failures.
HANDOFF_CHECKS := handoff-check-pins handoff-check-timing handoff-check-sdc \
	handoff-selftest-pins handoff-selftest-timing handoff-selftest-sdc
.PHONY: $(HANDOFF_CHECKS)

handoff-checks:
	@mkdir -p $(HANDOFF_WORK)
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(HANDOFF_WORK)/$$check.log 2>&1; \
		then echo "$$check: pass"; else echo "$$check: FAIL, see $(HANDOFF_WORK)/$$check.log"; failed="$$failed $$check"; fi; \
		grep '^HANDOFF ' $(HANDOFF_WORK)/$$check.log | head -40; \
	done; \
	test -z "$$failed" || { echo "hand-off checks failed:$$failed"; exit 1; }

# Pins: the LEF against the netlist's ports and the GDS's labels.
HANDOFF_PINS = python3 scripts/check_handoff_pins.py --netlist $(HANDOFF_DIR)/ilex_epu.v

handoff-check-pins:
	$(HANDOFF_PINS) --lef $(HANDOFF_DIR)/ilex_epu.lef --gds $(HANDOFF_DIR)/ilex_epu.gds

# A renamed pin and a turned direction in copies of the LEF, and a copy of the GDS without the label of
# key_valid (on M4), must fail.
handoff-selftest-pins:
	sed 's/\<key_ready\>/key_ready_n/' $(HANDOFF_DIR)/ilex_epu.lef > $(HANDOFF_WORK)/renamed.lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /DIRECTION/ { sub(/OUTPUT/, "INPUT"); pin = 0 } { print }' \
	  $(HANDOFF_DIR)/ilex_epu.lef > $(HANDOFF_WORK)/turned.lef
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.cell("ilex_epu").shapes(layout.layer(40, 2)); \
	  [shapes.erase(text) for text in list(shapes.each(db.Shapes.STexts)) if text.text.string == "key_valid"]; \
	  layout.write(sys.argv[2])' $(HANDOFF_DIR)/ilex_epu.gds $(HANDOFF_WORK)/unlabelled.gds
	@for case in renamed turned unlabelled; do \
		lef=$(HANDOFF_WORK)/$$case.lef; gds=$(HANDOFF_WORK)/$$case.gds; \
		test -f $$lef || lef=$(HANDOFF_DIR)/ilex_epu.lef; test -f $$gds || gds=$(HANDOFF_DIR)/ilex_epu.gds; \
		if $(HANDOFF_PINS) --lef $$lef --gds $$gds > $(HANDOFF_WORK)/pins_$$case.log 2>&1; \
		then echo "pin check passed the $$case copy"; exit 1; fi; \
		grep -m1 '^HANDOFF PINS FAIL' $(HANDOFF_WORK)/pins_$$case.log; \
	done
	@grep -q 'key_ready_n' $(HANDOFF_WORK)/pins_renamed.log && grep -q 'irq: LEF direction input' $(HANDOFF_WORK)/pins_turned.log \
	  && grep -q 'LEF pin key_valid has no GDS label' $(HANDOFF_WORK)/pins_unlabelled.log \
	  && echo "HANDOFF PINS SELFTEST all three copies fail as they must"

# Footprint: the grade's LEF against release 1.0's, which make handoff GRADE=1470 writes. Copies of 1.0's LEF
# with key_valid moved 0.96 um along its edge, the first VDD strap left out, and the die 0.054 um wider must
# each fail.
HANDOFF_FOOTPRINT_CHECK ?= $(filter 1600,$(GRADE))
ifneq ($(HANDOFF_FOOTPRINT_CHECK),)
HANDOFF_CHECKS += handoff-check-footprint handoff-selftest-footprint
endif
.PHONY: handoff-check-footprint handoff-selftest-footprint
HANDOFF_FOOTPRINT = python3 scripts/check_handoff_footprint.py --reference $(FOOTPRINT_LEF)
footprint_reference = @test -f $(FOOTPRINT_LEF) || { echo "HANDOFF FOOTPRINT FAIL release 1.0's LEF $(FOOTPRINT_LEF) \
	is missing, and make handoff GRADE=1470 writes it"; exit 1; }

handoff-check-footprint:
	$(footprint_reference)
	$(HANDOFF_FOOTPRINT) --lef $(HANDOFF_DIR)/ilex_epu.lef

handoff-selftest-footprint:
	$(footprint_reference)
	@mkdir -p $(HANDOFF_WORK)
	awk '/^  PIN key_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.96; $$5 += 0.96; pin = 0 } { print }' \
	  $(FOOTPRINT_LEF) > $(HANDOFF_WORK)/footprint_moved.lef
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" { pin = 0; next } { print }' $(FOOTPRINT_LEF) > $(HANDOFF_WORK)/footprint_strap.lef
	awk '/^  SIZE / { $$2 += 0.054 } { print }' $(FOOTPRINT_LEF) > $(HANDOFF_WORK)/footprint_size.lef
	@for case in moved strap size; do \
		if $(HANDOFF_FOOTPRINT) --lef $(HANDOFF_WORK)/footprint_$$case.lef > $(HANDOFF_WORK)/footprint_$$case.log 2>&1; \
		then echo "footprint check passed the $$case copy"; exit 1; fi; \
		grep -m1 '^HANDOFF FOOTPRINT FAIL' $(HANDOFF_WORK)/footprint_$$case.log; \
	done
	@if grep -q '^HANDOFF FOOTPRINT: 1 of [0-9]* reference pins differ' $(HANDOFF_WORK)/footprint_moved.log \
	  && grep -q '^HANDOFF FOOTPRINT FAIL pin key_valid moved' $(HANDOFF_WORK)/footprint_moved.log \
	  && grep -q '^HANDOFF FOOTPRINT FAIL pin VDD: [0-9]* shapes' $(HANDOFF_WORK)/footprint_strap.log \
	  && grep -q '^HANDOFF FOOTPRINT FAIL macro SIZE' $(HANDOFF_WORK)/footprint_size.log; \
	then echo "HANDOFF FOOTPRINT SELFTEST all three copies fail as they must"; \
	else echo "footprint check failed a copy for another reason"; exit 1; fi

# Timing: each corner's model against the flat layout. The flat session writes the budgets counted from the
# clock pins, which the model session reads. core_rst_n is bounded by a maximum delay that ignores the clock
# tree, while the model's arcs include the tree, so it is listed and not compared.
HANDOFF_TOLERANCE := 1.0
HANDOFF_WRAPPER := $(HANDOFF_WORK)/wrapper.v

$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/ilex_epu.v scripts/handoff_views.py
	mkdir -p $(@D)
	python3 scripts/handoff_views.py wrapper $< $@

# $(1) corner, $(2) side, $(3) work folder, $(4) model
handoff_timing_session = mkdir -p $(3) && FLOW_HOME=$(FLOW_HOME) HANDOFF_SIDE=$(2) HANDOFF_WORK=$(3) HANDOFF_MODEL=$(4) \
	HANDOFF_LIBERTY="$(strip $(LIBERTY_$(1)))" HANDOFF_NETLIST=$(HANDOFF_DIR)/ilex_epu.v HANDOFF_SPEF=$(HANDOFF_DIR)/ilex_epu_$(1).spef \
	HANDOFF_WRAPPER=$(HANDOFF_WRAPPER) IMPLEMENTATION_SDC=$(SDC_FUNC) $(VIEW_TOOL) scripts/check_handoff_timing.tcl > $(3)/$(2).log 2>&1
handoff_timing_compare = python3 scripts/check_handoff_timing.py --flat $(1)/flat.tsv --model $(1)/model.tsv --corner $(2) \
	--tolerance $(HANDOFF_TOLERANCE) --asynchronous core_rst_n

# $(1) corner
handoff_timing_corner = \
	$(call handoff_timing_session,$(1),flat,$(HANDOFF_WORK)/timing_$(1),) || echo "flat session of $(1) failed"; \
	$(call handoff_timing_session,$(1),model,$(HANDOFF_WORK)/timing_$(1),$(HANDOFF_DIR)/ilex_epu_$(1).lib) || echo "model session of $(1) failed"; \
	$(call handoff_timing_compare,$(HANDOFF_WORK)/timing_$(1),$(1)) || failed=1;

handoff-check-timing: $(HANDOFF_WRAPPER)
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing_corner,$(corner))) \
	test $$failed -eq 0

# The FF model against the SS flat timing must fail on the comparison, and a report cut short on its end.
# The SS reports come from handoff-check-timing, which runs first.
handoff-selftest-timing: $(HANDOFF_WRAPPER)
	rm -rf $(HANDOFF_WORK)/timing_wrong_corner
	cp -r $(HANDOFF_WORK)/timing_SS $(HANDOFF_WORK)/timing_wrong_corner
	$(call handoff_timing_session,FF,model,$(HANDOFF_WORK)/timing_wrong_corner,$(HANDOFF_DIR)/ilex_epu_FF.lib)
	@if $(call handoff_timing_compare,$(HANDOFF_WORK)/timing_wrong_corner,SS) > $(HANDOFF_WORK)/timing_wrong_corner.log; \
	then echo "timing check passed the FF model against SS"; exit 1; \
	elif grep -q '^HANDOFF TIMING FAIL SS: .* model .* flat .* ps$$' $(HANDOFF_WORK)/timing_wrong_corner.log; \
	then grep -m2 '^HANDOFF TIMING FAIL' $(HANDOFF_WORK)/timing_wrong_corner.log; \
	else echo "timing check failed the FF model for another reason"; tail -3 $(HANDOFF_WORK)/timing_wrong_corner.log; exit 1; fi
	head -n 400 $(HANDOFF_WORK)/timing_SS/flat.tsv > $(HANDOFF_WORK)/timing_wrong_corner/flat.tsv
	@if $(call handoff_timing_compare,$(HANDOFF_WORK)/timing_wrong_corner,SS) > $(HANDOFF_WORK)/timing_cut.log; \
	then echo "timing check passed a report cut short"; exit 1; \
	elif grep -q 'report ends early' $(HANDOFF_WORK)/timing_cut.log; \
	then grep -m1 '^HANDOFF TIMING FAIL' $(HANDOFF_WORK)/timing_cut.log; echo "HANDOFF TIMING SELFTEST both cases fail as they must"; \
	else echo "timing check failed a cut report for another reason"; tail -3 $(HANDOFF_WORK)/timing_cut.log; exit 1; fi

# Constraints: each hand-off SDC in a fresh session of its corner with the netlist and SPEF, then the
# implementation SDC of the same mode in the same session.
# $(1) corner, $(2) mode, $(3) hand-off SDC, $(4) label
handoff_sdc_check = mkdir -p $(HANDOFF_WORK)/sdc && FLOW_HOME=$(FLOW_HOME) HANDOFF_LIBERTY="$(strip $(LIBERTY_$(1)))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/ilex_epu.v HANDOFF_SPEF=$(HANDOFF_DIR)/ilex_epu_$(1).spef HANDOFF_SDC=$(3) \
	IMPLEMENTATION_SDC=constraints/ilex_epu_$(2).sdc HANDOFF_REPORT=$(HANDOFF_WORK)/sdc/$(4).tsv \
	$(VIEW_TOOL) scripts/check_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(4).log 2>&1; \
	python3 scripts/check_handoff_sdc.py --sdc $(3) --log $(HANDOFF_WORK)/sdc/$(4).log \
	  --report $(HANDOFF_WORK)/sdc/$(4).tsv --label "$(4)"

handoff-check-sdc:
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
		$(call handoff_sdc_check,$(corner),$(mode),$(HANDOFF_DIR)/ilex_epu_$(mode)_$(corner).sdc,$(mode)_$(corner)) || failed=1;)) \
	test $$failed -eq 0

# Copies of the functional SDC at SS that source a file, name a missing port, or give key_data 400 ps instead of
# 440 ps must each fail at SS.
handoff-selftest-sdc:
	@mkdir -p $(HANDOFF_WORK)/sdc
	(echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/ilex_epu_func_SS.sdc) > $(HANDOFF_WORK)/sdc/sources.sdc
	(cat $(HANDOFF_DIR)/ilex_epu_func_SS.sdc; echo 'set_load -pin_load 10 [get_ports key_readyy]') > $(HANDOFF_WORK)/sdc/missing_port.sdc
	sed '/-max .*get_ports {key_data\[/s/^set_input_delay 440\.0000 /set_input_delay 400.0000 /' \
	  $(HANDOFF_DIR)/ilex_epu_func_SS.sdc > $(HANDOFF_WORK)/sdc/budget.sdc
	@for case in sources missing_port budget; do \
		if ( $(call handoff_sdc_check,SS,func,$(HANDOFF_WORK)/sdc/$$case.sdc,bad_$$case) ) > $(HANDOFF_WORK)/sdc/bad_$$case.out; \
		then echo "SDC check passed $$case.sdc"; exit 1; fi; \
		grep -m1 '^HANDOFF SDC FAIL' $(HANDOFF_WORK)/sdc/bad_$$case.out || { echo "SDC check failed $$case.sdc for another reason"; exit 1; }; \
	done
	@grep -q 'reads or names another file' $(HANDOFF_WORK)/sdc/bad_sources.out \
	  && grep -q 'while reading: \|not read to its end' $(HANDOFF_WORK)/sdc/bad_missing_port.out \
	  && grep -q 'port slacks differ' $(HANDOFF_WORK)/sdc/bad_budget.out \
	  && echo "HANDOFF SDC SELFTEST all three copies fail as they must"

# HOLD BUFFERS
# Hold buffers of the final netlist by the endpoints that they delay, with their share of the workload power when
# the sign-off run has written its instance power.
HOLD_POWER := build/signoff/$(GRADE_NAME)/power/instances.tsv

hold-report:
	python3 scripts/hold_buffers.py $(LAYOUT_RESULTS)/6_final.v \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(if $(wildcard $(HOLD_POWER)),--power $(HOLD_POWER))

clean:
	rm -rf $(SYNTH_DIR)
