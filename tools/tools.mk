FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS := 4

comma := ,
empty :=
space := $(empty) $(empty)

# LIBRARIES
# Slow corner, LVT first because the first library sets the units, and the macros last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

$(SYNTH_DIR)/ilex_epu.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	LIBERTY_SS="$(strip $(LIBERTY_SS))" $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LANES) $(BUILD_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|SLVT share' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with its inputs one level down. Only exit 0 passes, since a real fault can also end as no answer.
# The routed netlist has live scan outputs, which are taken off both designs, and the scan enable is held at 0.
EQUIV_TOOL := eqcheck
REFERENCE_TOOL := $(SYNTH_TOOL) ref
EQUIV_JOB := tools/equiv.yaml
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIBERTY_SS))))

# $(1) folder, $(2) netlist, $(3) outputs to leave uncompared
define equiv_rule
$(1)/pass: $(2) $(SYNTH_DIR)/ilex_epu.v $(EQUIV_JOB)
	rm -rf $(1)
	mkdir -p $(1)/in
	$(REFERENCE_TOOL) --top ilex_epu -G LANES=$(LANES) $(addprefix --lib ,$(LIBERTY_SS)) --all-boxes $(addprefix --remove-port ,$(3)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(addprefix -y ,$(RTL_DIRS)) $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
	python3 tools/drop_outputs.py $(2) $(1)/in/netlist.v ilex_epu $(3)
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|'in/stages', 'in/hints'|" $(EQUIV_JOB) > $(1)/job.yaml
	cd "$$$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; echo "equivalence check of $(2) failed"; exit 1; }
	tail -n 1 $(1)/run.log
	touch $$@
endef

# LAYOUT
LAYOUT_THREADS := $(TOOL_THREADS)
-include tools/layout.mk

LAYOUT_NETLIST_FINAL = $(LAYOUT_RESULTS)/6_final.v
$(eval $(call equiv_rule,$(SYNTH_DIR)/equiv,$(SYNTH_DIR)/ilex_epu.v,))
$(eval $(call equiv_rule,$(SYNTH_DIR)/equiv_layout,$(LAYOUT_NETLIST_FINAL),scan_out))

# ECO 1: the ECO'd netlist against the patched RTL, which the calling make names in RTL_FILES, with the hints of the
# synthesis that the released layout came from.
.PHONY: eco-equiv-layout-run
eco-equiv-layout-run: $(GRADE_BUILD)/eco1_equiv_layout/pass
$(eval $(call equiv_rule,$(GRADE_BUILD)/eco1_equiv_layout,$(ECO_RESULTS)/6_final.v,scan_out))

# ECO 1: the ECO'd netlist against the patched synthesis, both without their scan outputs, with the patched
# synthesis's hints. The macros stay boxes, as the released netlist's proof lists them.
ECO_EQUIV_SYNTH = $(GRADE_BUILD)/eco1_equiv_synth
$(ECO_EQUIV_SYNTH)/pass: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/ilex_epu.v $(EQUIV_JOB) $(SYNTH_DIR)/equiv_layout/pass
	rm -rf $(ECO_EQUIV_SYNTH)
	mkdir -p $(ECO_EQUIV_SYNTH)/in
	cp $(SYNTH_DIR)/equiv_layout/in/ref.v.boxes $(ECO_EQUIV_SYNTH)/in/ref.v.boxes
	python3 tools/drop_outputs.py $(ECO_SYNTH_DIR)/ilex_epu.v $(ECO_EQUIV_SYNTH)/in/ref.v ilex_epu scan_out
	python3 tools/drop_outputs.py $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_SYNTH)/in/netlist.v ilex_epu scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints $(ECO_EQUIV_SYNTH)/in/
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|'in/stages', 'in/hints'|" $(EQUIV_JOB) > $(ECO_EQUIV_SYNTH)/job.yaml
	cd "$$(realpath $(ECO_EQUIV_SYNTH))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; echo "equivalence check of $(ECO_RESULTS)/6_final.v with the patched synthesis failed"; exit 1; }
	tail -n 1 $(ECO_EQUIV_SYNTH)/run.log
	touch $@

# HAND-OFF VIEWS
# Timing views come from the routed database, one corner a session. The slow session also extracts the SPEF
# and writes the abstract, which the other corners read.
VIEW_TOOL := $(LAYOUT_PNR) -threads $(TOOL_THREADS) -no_splash -exit
LIBERTY_TT := $(subst _SS_,_TT_,$(LIBERTY_SS))
LIBERTY_FF := $(subst _SS_,_FF_,$(LIBERTY_SS))
VIEW_ODB = $(HANDOFF_LAYOUT)/6_final.odb

# $(1) corner, $(2) 1 for the session that extracts, $(3) targets beside the Liberty, $(4) prerequisites
define view_rule
$(HANDOFF_DIR)/ilex_epu_$(1).lib $(3) &: $(VIEW_ODB) $(SDC_FUNC) tools/views.tcl $(4)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(1) VIEW_EXTRACT=$(2) VIEW_ODB=$(VIEW_ODB) VIEW_SDC=$(SDC_FUNC) \
	  VIEW_SPEF=$(HANDOFF_DIR)/ilex_epu_SS.spef VIEW_LEF=$(HANDOFF_WORK)/abstract.lef \
	  VIEW_LIBERTY="$(strip $(LIBERTY_$(1)))" VIEW_LIBERTY_OUT=$(HANDOFF_DIR)/ilex_epu_$(1).lib \
	  $(VIEW_TOOL) tools/views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
endef

$(eval $(call view_rule,SS,1,$(HANDOFF_DIR)/ilex_epu_SS.spef $(HANDOFF_WORK)/abstract.lef,))
$(eval $(call view_rule,TT,0,,$(HANDOFF_DIR)/ilex_epu_SS.spef))
$(eval $(call view_rule,FF,0,,$(HANDOFF_DIR)/ilex_epu_SS.spef))

# OWN CHECKS
CHECKS_THREADS := $(TOOL_THREADS)
-include tools/checks.mk
