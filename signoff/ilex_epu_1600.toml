# The 1.6 GHz grade: release 1.0's RTL and constraints with the core clock at 625 ps.
include = ["signoff/ilex_epu_1600.limits.toml", "signoff/include/project.toml"]
design = "design_1600.json"
patience = 3

# A layout variant is judged with -D layout=FOLDER.
[vars]
layout = "build/grade_1600/layout/final"

[files]
synth = "build/grade_1600/synth/ilex_epu.v"
def = "$layout/ilex_epu.def"
gds = "$layout/ilex_epu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ilex_epu_func.sdc"]
vars = { CORE_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/ilex_epu_shift.sdc"]

# POWER
# Average over the steady back-to-back products, after the table load, with the bench at the grade's clock.
[power]
workload = "test=workload,period_ns=0.625"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# FOOTPRINT
# Release 1.0's final layout is the start, so make signoff builds it first for the grade. The check reads the
# signal pins and the outline but not the supply pins, which the hand-off check compares in the LEF.
[frozen]
start = "build/layout/final/ilex_epu.def"
keep = ["pins", "outline"]
reason = "the grade must drop into a top built for release 1.0, so its pins keep 1.0's layers, shapes and positions, and its die and core keep 1.0's outline"
