# ==============================================================
# anchovy_wlb_eco.toml
# Sign-off configuration of the APB start ECO
# ==============================================================

include = ["signoff/anchovy_wlb.limits.toml", "signoff/anchovy_wlb.checks.toml", "signoff/anchovy_wlb_eco.except.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/anchovy_wlb.v"
def   = "build/eco/final/anchovy_wlb.def"
gds   = "build/eco/final/anchovy_wlb.gds"

# --------------------------------------------------------------
# Frozen layout
# --------------------------------------------------------------

[frozen]
start  = "build/flow/final/anchovy_wlb.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """the APB start change is made on the routed database of release 1.0, and the cells \
of the old cones, which drive nothing after it, are removed (design plan, section 11)"""

# --------------------------------------------------------------
# ECO goals (design plan, section 11.3)
# --------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 484

[[goal]]
figure = "cells_removed"
max    = 482

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1450
