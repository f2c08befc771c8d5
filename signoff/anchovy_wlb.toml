# ==============================================================
# anchovy_wlb.toml
# Sign-off configuration of the anchovy_wlb level
# ==============================================================

include = "signoff/anchovy_wlb.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/anchovy_wlb.v"
def   = "build/flow/final/anchovy_wlb.def"
gds   = "build/flow/final/anchovy_wlb.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"
