# ==============================================================
# anchovy_wlb.toml
# Sign-off configuration of the 1,066 MHz speed grade
# ==============================================================

# The routed database of the 1,200 MHz grade, signed off against the
# limits of the 1,066 MHz grade of releases 1.0 and 1.1.

include = ["signoff/anchovy_wlb.limits.toml", "signoff/anchovy_wlb.checks.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/anchovy_wlb.v"
def   = "build/flow/final/anchovy_wlb.def"
gds   = "build/flow/final/anchovy_wlb.gds"

# --------------------------------------------------------------
# Test-mode bench
# --------------------------------------------------------------

[[extra_bench]]
top      = "test_mode_tb"
files    = ["sim/cells/ICGx2_ASAP7_75t_L.sv", "sim/cells/INVx2_ASAP7_75t_L.sv", "sim/cells/AO22x2_ASAP7_75t_L.sv",
            "sim/macros/fakeram7_256x256.sv", "sim/macros/fakeram7_64x256.sv", "tests/test_mode_tb.sv"]
plusargs = ["+seed=1"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1066.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
