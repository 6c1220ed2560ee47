# The three-lane derivative: revision 1's RTL at LANES = 3 on a floorplan of its own.
include = ["signoff/ilex_epu_3lane.limits.toml", "signoff/include/project.toml"]
design = "design_3lane.json"
patience = 3

[files]
synth = "build/3lane/synth/ilex_epu.v"
def = "build/3lane/layout/final/ilex_epu.def"
gds = "build/3lane/layout/final/ilex_epu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ilex_epu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilex_epu_shift.sdc"]

# POWER
# Average over the steady back-to-back products, after the table load.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
