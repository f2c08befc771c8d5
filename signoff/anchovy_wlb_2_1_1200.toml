# ==============================================================
# anchovy_wlb_2_1_1200.toml
# Sign-off of release 2.1 at 1,200 MHz
# ==============================================================

# The reload change, made with metal alone on the spares of release
# 2.0's final database (implementation plan, section 13).

include = ["signoff/anchovy_wlb_1200.limits.toml", "signoff/anchovy_wlb.checks.toml"]
design  = "build/eco21/src/design_1200.json"

[files]
synth = "build/eco21/synth_change/anchovy_wlb.v"
def   = "build/eco21/final/anchovy_wlb.def"
gds   = "build/eco21/final/anchovy_wlb.gds"

# --------------------------------------------------------------
# Test-mode bench
# --------------------------------------------------------------

[[extra_bench]]
top      = "test_mode_tb"
files    = ["sim/cells/ICGx2_ASAP7_75t_L.sv", "sim/cells/INVx2_ASAP7_75t_L.sv", "sim/cells/AO22x2_ASAP7_75t_L.sv",
            "sim/macros/fakeram7_256x256.sv", "sim/macros/fakeram7_64x256.sv", "build/eco21/src/tests/test_mode_tb.sv"]
plusargs = ["+seed=1"]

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
# Frozen base layers
# --------------------------------------------------------------

# Release 2.0's final DEF, rebuilt by the release run and checked
# against its checksum (make release-2.0)
[frozen]
start  = "build/flow/final/anchovy_wlb.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "V5", "V6", "V7", "V8", "M5", "M6", "M7", "M8", "M9"]
reason = """release 2.1 is a metal-only change on the spare cells of release 2.0: its base layers, cells, \
places, clock tree, pins and outline stay, and so do the masks from V4 up, since each changed mask is a \
cost of the fix (implementation plan, sections 13.4 and 13.5)"""

# --------------------------------------------------------------
# Goals of the change (implementation plan, section 13.5)
# --------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 17
