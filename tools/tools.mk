# ==============================================================
# tools.mk
# Tool commands and their fixed options
# ==============================================================

TOOL_THREADS := 8
LAYOUT_HOOKS := tools/layout_hooks.tcl

# --------------------------------------------------------------
# Synthesis, layout, equivalence and simulation
# --------------------------------------------------------------

SYNTHESIS       := TOOL_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl
LAYOUT          := FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
EQUIVALENCE     := tools/eqcheck/run.sh
RTL_EQUIVALENCE := TOOL_THREADS=$(TOOL_THREADS) tools/eqcheck/rtl.sh
SIMULATOR       := poppy


TOOL_VERSIONS := gatesyn --version; laypnr --version; eqcheck --version; poppy --version
