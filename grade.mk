# GRADES
# Release 1.0 runs the core clock at 680 ps (1.47 GHz). GRADE=1600 builds the 1.6 GHz grade: the same RTL, constraints
# and flow with the core clock at 625 ps, in a build folder, sign-off configuration and design description of its own.
# The constraints and the layout hooks read the period from CORE_PERIOD_PS.
GRADE ?= 1470

ifeq ($(GRADE),1470)
CORE_PERIOD_PS := 680
GRADE_BUILD    := build
GRADE_NAME     := ilex_epu
else ifeq ($(GRADE),1600)
CORE_PERIOD_PS := 625
GRADE_BUILD    := build/grade_1600
GRADE_NAME     := ilex_epu_1600
else
$(error GRADE is 1470 (release 1.0) or 1600 (the 1.6 GHz grade), not '$(GRADE)')
endif
export CORE_PERIOD_PS
export GRADE

# THREE LANES
# LANES=3 builds the three-lane derivative ilex_epu_3lane: revision 1's RTL with LANES = 3, release 1.0's clocks and
# constraints, and a floorplan, build folder, sign-off configuration and design description of its own.
LANES ?= 2
ifeq ($(LANES),3)
ifneq ($(GRADE),1470)
$(error the three-lane derivative has the 680 ps core clock only, so LANES=3 takes no GRADE)
endif
GRADE_BUILD    := build/3lane
GRADE_NAME     := ilex_epu_3lane
else ifneq ($(LANES),2)
$(error LANES is 2 (the released levels) or 3 (the derivative ilex_epu_3lane), not '$(LANES)')
endif
export LANES

# CONSTRAINTS OF THE BUILD
# Both grades' two-lane layouts are released, and revision 1 is ECOs on them, so synthesis and the flow rebuild them
# from the constraints that they were laid out with. The derivative is built from the current ones, which sign-off
# and the hand-off views read at every level.
ifeq ($(LANES),3)
BUILD_SDC := constraints/ilex_epu_func.sdc
else
BUILD_SDC := constraints/released/ilex_epu_func.sdc
endif
export BUILD_SDC
