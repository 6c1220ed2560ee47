include = ["signoff/ilex_epu.limits.toml", "signoff/include/project.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/ilex_epu.v"
def = "build/layout/final/ilex_epu.def"
gds = "build/layout/final/ilex_epu.gds"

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
