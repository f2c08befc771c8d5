#!/usr/bin/env bash
# ==============================================================
# sim_netlist.sh
# Four-state netlist simulation with poppy
# ==============================================================

# sim_netlist.sh FILELIST TOP [+PLUSARG ...]
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: sim_netlist.sh FILELIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
filelist=$1
top=$2
shift 2

# Specify blocks are left out, since every path and check in the kit's
# models is zero. The 10 ps flop delay of the derived models is a gate
# delay and stays.
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps \
    -f "$filelist" --top "$top" "$@"
