# THE THREE-LANE DERIVATIVE
# Settings that ilex_epu_3lane adds to release 1.0's. The floorplan notes give the figures (section The three-lane
# derivative).

# FLOORPLAN
# Core 311.04 x 207.36 um (5,760 sites by 768 rows) for 63% utilization of the three-lane netlist, with the macros
# at their LEF size, and a 3:2 outline with release 1.0's margins round it.
export CORE_AREA = 3.24 2.16 314.28 209.52
export DIE_AREA  = 0 0 317.52 211.68

# Seventeen macros in nine columns, with lane 2 between the twist tables and the digit banks.
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)floorplan_3lane.tcl

# PLACEMENT
# The ciphertext port buffers join the decomposer in the result corridor.
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)place_3lane.tcl

# HOLD MARGIN AND ECO
# Hold that the routed wires break is repaired on the routed database, as on the 1.6 GHz grade (flow/eco_hold.tcl,
# runs 21 and 29), so the repairs before routing keep 5 ps in hand instead of 1.0's 15.
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN   = 6
export ECO_SETUP_MARGIN  = 2
