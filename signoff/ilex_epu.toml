include = "signoff/ilex_epu.limits.toml"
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

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched after global placement; scan_in and scan_out are tied off in the RTL"
