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
	LIBERTY_SS="$(strip $(LIBERTY_SS))" $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LANES) $(SDC_FUNC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|SLVT share' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with its inputs one level down. Only exit 0 passes, since a real fault can also end as no answer.
EQUIV_TOOL := eqcheck
REFERENCE_TOOL := $(SYNTH_TOOL) ref
EQUIV_JOB := tools/equiv.yaml
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIBERTY_SS))))

$(SYNTH_DIR)/equiv/pass: $(SYNTH_DIR)/ilex_epu.v $(EQUIV_JOB)
	rm -rf $(SYNTH_DIR)/equiv
	mkdir -p $(SYNTH_DIR)/equiv/in
	$(REFERENCE_TOOL) --top ilex_epu -G LANES=$(LANES) $(addprefix --lib ,$(LIBERTY_SS)) \
	  --findings $(SYNTH_DIR)/equiv/in/ref.findings -o $(SYNTH_DIR)/equiv/in/ref.v $(RTL_FILES) \
	  > $(SYNTH_DIR)/equiv/reference.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/equiv/reference.log; exit 1; }
	cp $(SYNTH_DIR)/ilex_epu.v $(SYNTH_DIR)/equiv/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/equiv/in/stages
	cp -r $(SYNTH_DIR)/hints $(SYNTH_DIR)/equiv/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|'in/stages', 'in/hints'|" $(EQUIV_JOB) > $(SYNTH_DIR)/equiv/job.yaml
	cd "$$(realpath $(SYNTH_DIR)/equiv)" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; echo "equivalence check of the synthesized netlist failed"; exit 1; }
	tail -n 1 $(SYNTH_DIR)/equiv/run.log
	touch $@

# LAYOUT
LAYOUT_THREADS := $(TOOL_THREADS)
-include tools/layout.mk

# OWN CHECKS
CHECKS_THREADS := $(TOOL_THREADS)
-include tools/checks.mk
