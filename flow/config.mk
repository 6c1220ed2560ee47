HOOK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(HOOK_DIR)..)

# DESIGN
export DESIGN_NAME     = ilex_epu
export DESIGN_NICKNAME = ilex_epu
export PLATFORM        = asap7
$(if $(BUILD_SDC),,$(error BUILD_SDC names the constraints of the build; the project's make sets it (grade.mk)))
export SDC_FILE        = $(PROJECT_DIR)/$(BUILD_SDC)

# LIBRARIES
# LVT is the base library, SLVT is left to the repair steps for the few paths that need it.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets this list after the design's own settings, so it is held here with override.
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the project's scripts only.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# Core 275.4 x 183.6 um (5,100 sites by 680 rows) for 63% utilization, and
# an outline of 3:2 with room round it for pins. The floorplan notes derive
# both (section Outline).
export CORE_AREA = 3.24 2.16 278.64 185.76
export DIE_AREA  = 0 0 281.88 187.92

export IO_CONSTRAINTS      = $(HOOK_DIR)io.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)floorplan.tcl
# Rows stop 2 um short of a macro side, which keeps cells off its pin edge.
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(HOOK_DIR)pdn.tcl

# SCAN
export POST_FLOORPLAN_TCL            = $(HOOK_DIR)scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.65
# Repair aims at 90% of the slew and capacitance limits, because the routed
# wires that sign-off extracts run longer than the estimates.
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer leaves 10% of the routing capacity free for the clock tree,
# hold and repair buffers that come after it. It takes its default random
# draw.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export TNS_END_PERCENT       = 100

# CLOCK TREE
# Timing repair waits for the hook, which reads the constraints again once
# the tree is built.
export PRE_CTS_TCL            = $(HOOK_DIR)pre_cts.tcl
export POST_CTS_TCL           = $(HOOK_DIR)post_cts.tcl
export CONSTRAINTS_FILE       = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read hold about 12 ps worse at the fast corner than the flow's last
# report, on a path into an SRAM input, so repair keeps 15 ps in hand.
export HOLD_SLACK_MARGIN      = 15
# Setup after detailed routing and extraction came out 8 ps below the
# global-route estimate (+5.4 ps to -2.4 ps), so repair keeps 10 ps in hand.
export SETUP_SLACK_MARGIN     = 10
export MIN_CLK_ROUTING_LAYER  = M5

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)post_detail_route.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)final_report.tcl

# GRADES
# A faster grade adds its own settings; GRADE comes from the project's make files.
ifeq ($(GRADE),1600)
include $(HOOK_DIR)grade_1600.mk
endif

# THREE LANES
# The three-lane derivative adds its own floorplan; LANES comes from the project's make files.
ifeq ($(LANES),3)
include $(HOOK_DIR)lanes3.mk
endif
