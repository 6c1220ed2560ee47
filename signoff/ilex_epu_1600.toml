# The 1.6 GHz grade: release 1.0's RTL and constraints with the core clock at 625 ps.
include = ["signoff/ilex_epu_1600.limits.toml", "signoff/include/project.toml"]
design = "design_1600.json"
patience = 3

[files]
synth = "build/grade_1600/synth/ilex_epu.v"
def = "build/grade_1600/layout/final/ilex_epu.def"
gds = "build/grade_1600/layout/final/ilex_epu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ilex_epu_func.sdc"]
vars = { CORE_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/ilex_epu_shift.sdc"]

