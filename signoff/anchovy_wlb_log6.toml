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

# The final DEF of the derivative in release 4.0, rebuilt from its commit
# by the release run (make release-4.0).
[frozen]
start  = "build/release/4.0/build/flow_log6/final/anchovy_wlb.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """the SoC keeps the slots of both blocks of release 4.0, so the outline and every \
port's pin, layer and order stay; cells may change on the new base layers \
(implementation plan, section 16)"""

# --------------------------------------------------------------
# Goals of release 5.0 (implementation plan, section 16.4)
# --------------------------------------------------------------

[[goal]]
figure = "cell_area_um2"
max    = 6920.0

[[goal]]
figure = "power_mw"
max    = 94.93

[[goal]]
figure = "leakage_power_mw"
max    = 0.9518

[[goal]]
figure = "hold_slack_ns"
min    = 0.004
