# ==============================================================
# layout_hooks.tcl
# Layout tool options beyond OpenROAD's, by flow step
# ==============================================================

# Sourced by flow/setup.tcl after the flow settings, when FLOW_HOOKS names
# this file. Each entry adds options to the OpenROAD command of one step.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and aims at the libraries' slew unless -max_slew is given.
dict set flow_hooks clock_tree [list -max_skew $tree_max_skew -max_slew $tree_max_slew]
