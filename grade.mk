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
