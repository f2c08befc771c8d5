# ==============================================================
# checks.mk
# Tool commands of the project checks
# ==============================================================

# The odb checks only read a DEF, so four threads are plenty.
CHECK_LAYOUT := laypnr -no_init -no_splash -threads 4 -exit
GATE_SIM     := tools/sim_netlist.sh
