LAYOUT_MK      := $(lastword $(MAKEFILE_LIST))
include $(dir $(LAYOUT_MK))../grade.mk
FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_PNR     ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_WORK    ?= $(CURDIR)/$(GRADE_BUILD)/layout
LAYOUT_VARIANT ?= base
LAYOUT_NETLIST ?= $(CURDIR)/$(GRADE_BUILD)/synth/ilex_epu.v
LAYOUT_SDC     ?= $(CURDIR)/$(BUILD_SDC)
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/ilex_epu/$(LAYOUT_VARIANT)

# The project's netlist stands in for the flow's own synthesis result, and
# make is told never to remake it.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A netlist or SDC of new content drops the flow's first database, so every stage runs again. A newer file with
# the same content, such as a fresh checkout's or a synthesis run again, only refreshes the date of the copy.
define layout_input_copy
	mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(LAYOUT_RESULTS)/1_synth.odb; fi
endef

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	$(layout_input_copy)

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	$(layout_input_copy)

LAYOUT_STAGES = floorplan place place_repair_timing cts grt route finish

.PHONY: $(addprefix layout-,$(LAYOUT_STAGES)) $(addprefix layout-redo-,$(LAYOUT_STAGES)) layout-clean layout-final
$(addprefix layout-,$(filter-out finish,$(LAYOUT_STAGES))): layout-%: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $*

# FINAL VIEWS
# Sign-off reads the routed DEF and GDS from one fixed folder.
LAYOUT_FINAL = $(CURDIR)/$(GRADE_BUILD)/layout/final

define layout_final_copy
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/ilex_epu.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL)/ilex_epu.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/ilex_epu.v
endef

layout-finish: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) finish
	$(layout_final_copy)

layout-final:
	$(layout_final_copy)

# The hooks are no prerequisites of the flow's stages, so a changed hook
# needs its stage run again by hand. Later stages follow by date.
$(addprefix layout-redo-,$(LAYOUT_STAGES)): layout-redo-%: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) clean_$(subst place_repair_timing,place,$(subst grt,route,$*))
	$(LAYOUT_MAKE) $*

layout-clean:
	rm -rf $(LAYOUT_WORK)/results/asap7/ilex_epu/$(LAYOUT_VARIANT) \
	       $(LAYOUT_WORK)/logs/asap7/ilex_epu/$(LAYOUT_VARIANT) \
	       $(LAYOUT_WORK)/reports/asap7/ilex_epu/$(LAYOUT_VARIANT) \
	       $(LAYOUT_WORK)/objects/asap7/ilex_epu/$(LAYOUT_VARIANT)

# DEF AND CHECKS
# The router's databases are read only by itself, so a DEF is written for
# the open tools: the floorplan check and the pictures.
LAYOUT_STAGE ?= 3_place
LAYOUT_DEF    = $(LAYOUT_WORK)/$(LAYOUT_VARIANT)/$(LAYOUT_STAGE).def

$(LAYOUT_DEF): $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(@D)/write_def.tcl
	$(LAYOUT_PNR) -exit $(@D)/write_def.tcl

.PHONY: layout-def layout-check layout-picture layout-doc-pictures
layout-def: $(LAYOUT_DEF)

layout-check: $(LAYOUT_DEF)
	CHECK_DEF=$(LAYOUT_DEF) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_floorplan.tcl

layout-picture: $(LAYOUT_DEF)
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(basename $(LAYOUT_DEF)).png \
	LAYOUT_CONGESTION=$(basename $(LAYOUT_DEF))_congestion.png \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# UNIT PICTURE
# The placement with the macros' outlines and each unit's cells in a colour of its own, without routing.
.PHONY: layout-unit-picture
layout-unit-picture: $(LAYOUT_DEF)
	LAYOUT_DEF=$(LAYOUT_DEF) UNIT_IMAGE=$(basename $(LAYOUT_DEF))_units.png \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/unit_picture.tcl

# COMMITTED PICTURES
# The final layout's units for the documents, with a legend in the viewer's highlight colours in the order that
# scripts/unit_picture.tcl gives the units, and the global-route congestion for the run records, cut to 1000
# pixels and 64 colours so that they stay small. The grade's pictures carry its name.
PICTURE_SUFFIX = $(if $(filter 1470,$(GRADE)),,_$(GRADE))
UNIT_LEGEND = -fill '\#00ff00' -annotate +10+7 'lane 0' -fill '\#ffff00' -annotate +75+7 'lane 1' \
	-fill '\#00a0a0' -annotate +140+7 'bank array' -fill '\#ff00ff' -annotate +240+7 'key ingress, decomposer' \
	-fill '\#ff0000' -annotate +450+7 'MAC combine' -fill '\#00a000' -annotate +568+7 'recombiner' \
	-fill '\#b000b0' -annotate +668+7 'sequencer, registers' -fill '\#4040ff' -annotate +840+7 'AHB, crossing'

# The three-lane derivative's pictures carry its name. Lane 2 takes the last colour, which the AHB slave and
# crossing give up to share the sequencer's (scripts/unit_picture.tcl).
ifeq ($(LANES),3)
PICTURE_SUFFIX = _3lane
UNIT_LEGEND = -fill '\#00ff00' -annotate +10+7 'lane 0' -fill '\#ffff00' -annotate +70+7 'lane 1' \
	-fill '\#4040ff' -annotate +130+7 'lane 2' -fill '\#00a0a0' -annotate +190+7 'bank array' \
	-fill '\#ff00ff' -annotate +283+7 'key ingress, decomposer' -fill '\#ff0000' -annotate +487+7 'MAC combine' \
	-fill '\#00a000' -annotate +599+7 'recombiner' -fill '\#b000b0' -annotate +693+7 'sequencer, registers, AHB, crossing'
endif

layout-doc-pictures:
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) layout-unit-picture LAYOUT_STAGE=6_final
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) layout-picture LAYOUT_STAGE=5_1_grt
	convert $(LAYOUT_WORK)/$(LAYOUT_VARIANT)/6_final_units.png -resize 1000x -background black -gravity south -splice 0x30 \
	  -font DejaVu-Sans -pointsize 15 -gravity southwest $(UNIT_LEGEND) -colors 64 PNG8:doc/layout$(PICTURE_SUFFIX).png
	convert $(LAYOUT_WORK)/$(LAYOUT_VARIANT)/5_1_grt_congestion.png -resize 1000x -colors 64 PNG8:runs/congestion_grt$(PICTURE_SUFFIX).png

# ECOS
# Each ECO script edits the routed database of the variant before it into a flow variant of its own, whose final
# report and GDS merge then write the final views as the released layout's were written. ECO 1 starts from the
# released layout and ECO 2 from ECO 1's, and the final views of ECO 2 are revision 1's. A variant runs again when
# its script or its start layout changes content.
ECO_VARIANT  := eco2
ECO_RESULTS   = $(LAYOUT_WORK)/results/asap7/ilex_epu/$(ECO_VARIANT)
ECO_FINAL     = $(CURDIR)/$(GRADE_BUILD)/layout/final_$(ECO_VARIANT)

# variant, script, start variant
define eco_variant
ECO_START_$(1) = $(LAYOUT_WORK)/results/asap7/ilex_epu/$(3)
$(eval $(call content_stamp,$(LAYOUT_WORK)/$(1).sha,$(2) flow/eco_common.tcl $$(ECO_START_$(1))/6_final.def $$(ECO_START_$(1))/6_final.sdc,))

$(CURDIR)/$(GRADE_BUILD)/layout/final_$(1)/ilex_epu.def: $(LAYOUT_WORK)/$(1).sha
	rm -rf $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1) $(LAYOUT_WORK)/logs/asap7/ilex_epu/$(1) \
	       $(LAYOUT_WORK)/reports/asap7/ilex_epu/$(1) $(LAYOUT_WORK)/objects/asap7/ilex_epu/$(1)
	mkdir -p $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)
	cp $(LAYOUT_WORK)/results/asap7/ilex_epu/$(3)/6_final.sdc $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)/5_route.sdc
	cp $(LAYOUT_WORK)/results/asap7/ilex_epu/$(3)/6_final.sdc $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)/6_1_fill.sdc
	cp $(LAYOUT_WORK)/results/asap7/ilex_epu/$(3)/scan_chains.txt $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)/scan_chains.txt
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(1) OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS) \
	  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) ECO_START_VARIANT=$(3) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=6_eco run
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(1) OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS) \
	  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) do-6_final.sdc do-6_report do-gds
	mkdir -p $(CURDIR)/$(GRADE_BUILD)/layout/final_$(1)
	cp $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)/6_final.gds $(CURDIR)/$(GRADE_BUILD)/layout/final_$(1)/ilex_epu.gds
	cp $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)/6_final.v $(CURDIR)/$(GRADE_BUILD)/layout/final_$(1)/ilex_epu.v
	cp $(LAYOUT_WORK)/results/asap7/ilex_epu/$(1)/6_final.def $$@
endef

$(eval $(call eco_variant,eco1,flow/eco1.tcl,$(LAYOUT_VARIANT)))
$(eval $(call eco_variant,eco2,flow/eco2.tcl,eco1))

# ECO 2's start layout is written by ECO 1's rule, so its stamp waits for that.
$(LAYOUT_WORK)/eco2.sha: $(CURDIR)/$(GRADE_BUILD)/layout/final_eco1/ilex_epu.def

.PHONY: eco-layout eco1-layout
eco-layout: $(ECO_FINAL)/ilex_epu.def
eco1-layout: $(CURDIR)/$(GRADE_BUILD)/layout/final_eco1/ilex_epu.def
