# Revision 1 of the 1.6 GHz grade: ECO 1 (STATUS.STOPPED and revision 1 in ID) and ECO 2 (DONE and PRODUCT_COUNT at the
# edge at which IDLE rises), made on the grade's routed database.
include = ["signoff/ilex_epu_1600_eco1.limits.toml", "signoff/include/project.toml"]
design = "eco/design_1600_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/ilex_epu.v"
def = "build/grade_1600/layout/final_eco2/ilex_epu.def"
gds = "build/grade_1600/layout/final_eco2/ilex_epu.gds"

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
reason = "the ECOs add gates to the grade's routed layout and rewire its nets, and move no cell"

# ECO TARGETS
# From the ECO plans. ECO 1: 16 gates, 5 for STOPPED and 11 for the ID revision; the 16 new nets and the 35 nets that
# gain a gate input routed again (32 register outputs, the two old next-state nets and one net of the fabric reset
# tree). ECO 2: no cell; the product_done_q copy's output net and the net of the recombiner's done register that
# takes over its functional load routed again. No start cell removed, resized or moved.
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
max = 53
