# ==============================================================
# anchovy_wlb.toml
# Sign-off configuration of the anchovy_wlb level
# ==============================================================

include = ["signoff/anchovy_wlb.limits.toml", "signoff/anchovy_wlb.checks.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/anchovy_wlb.v"
def   = "build/flow/final/anchovy_wlb.def"
gds   = "build/flow/final/anchovy_wlb.gds"
