# ECO 1 on the 1.6 GHz grade: STATUS.STOPPED and revision 1 in ID, made on the grade's routed database.
include = ["signoff/ilex_epu_1600_eco1.limits.toml", "signoff/include/project.toml"]
design = "eco/design_1600_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/ilex_epu.v"
def = "build/grade_1600/layout/final_eco1/ilex_epu.def"
gds = "build/grade_1600/layout/final_eco1/ilex_epu.gds"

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

# FROZEN
[frozen]
start = "build/grade_1600/layout/final/ilex_epu.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds gates to the grade's routed layout and moves no cell"

# ECO TARGETS
# From the ECO plan: 16 gates, 5 for STOPPED and 11 for the ID revision; no start cell removed, resized or moved;
# the 16 new nets and the 35 nets that gain a gate input routed again (32 register outputs, the two old next-state
# nets and one net of the fabric reset tree).
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 51
