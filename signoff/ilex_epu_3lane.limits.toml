kind = "block"
kit = "asap7"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# CLOCKS
# The three-lane derivative: the released block's clocks, modes and port
# budgets, 17 SRAM macros, and an outline of its own.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
# key stream, west edge
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# ciphertext and result streams, east edge
[[timing.port]]
name = ["ct_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.34]

# AHB-Lite and interrupt, north edge
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# environment
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_product"
max = 11500
