# ==============================================================
# anchovy_wlb_log6.toml
# Sign-off configuration of the six-bank derivative at 1,066 MHz
# ==============================================================

# The routed database of the derivative, built at 1,200 MHz and signed off
# against the limits of the 1,066 MHz grade.

include = ["signoff/anchovy_wlb_log6.limits.toml", "signoff/anchovy_wlb.checks.toml"]
design  = "design_log6.json"

[files]
synth = "build/flow_log6/synth/anchovy_wlb.v"
def   = "build/flow_log6/final/anchovy_wlb.def"
gds   = "build/flow_log6/final/anchovy_wlb.gds"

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

# --------------------------------------------------------------
# Frozen slot
# --------------------------------------------------------------

# The final DEF of the eight-bank block of the same release run
[frozen]
start  = "build/flow/final/anchovy_wlb.def"
keep   = ["ports", "pin_order"]
reason = """the derivative's SoC keeps each port's edge and order, so the top level's channels \
and the link's pin order serve both dies (implementation plan, section 15)"""

# --------------------------------------------------------------
# Goals of the derivative (implementation plan, section 15.11)
# --------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 102.0

[[goal]]
figure = "cell_area_um2"
max    = 7559.9

[[goal]]
figure = "leakage_power_mw"
max    = 0.9705
