# ==============================================================
# anchovy_wlb.toml
# Sign-off configuration of the 1,066 MHz speed grade
# ==============================================================

# The routed database of release 3.0, built at 1,200 MHz and signed off
# against the limits of the 1,066 MHz grade.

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

# --------------------------------------------------------------
# Frozen slot
# --------------------------------------------------------------

# The final DEF of release 2.1, rebuilt from its commit by the release
# run (make release-2.1).
[frozen]
start  = "build/release/2.1/build/eco21/final/anchovy_wlb.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """release 3.0 drops into the slot of release 2.1 in the SoC floorplan, so the outline \
and every port's pin, layer and order stay; macros and cells may move on the new base layer \
(implementation plan, section 14)"""

# --------------------------------------------------------------
# Goals of release 3.0 (implementation plan, section 14.8)
# --------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 120.0

[[goal]]
figure = "macro_power_mw"
max    = 86.0

[[goal]]
figure = "sequential_power_mw"
max    = 13.8

[[goal]]
figure = "clock_power_mw"
max    = 7.7

[[goal]]
figure = "combinational_power_mw"
max    = 12.3

[[goal]]
figure = "cell_area_um2"
max    = 7841.6

[[goal]]
figure = "leakage_power_mw"
max    = 1.24
