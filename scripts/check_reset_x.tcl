#!/usr/bin/env tclsh
# ==============================================================
# check_reset_x.tcl
# Four-state reset simulation of a netlist
# ==============================================================

# tclsh scripts/check_reset_x.tcl NETLIST WORK_DIR

source [file join [file dirname [info script]] gate_sim.tcl]

set check reset_x
if {[llength $argv] != 2} {
    fail $check "usage: check_reset_x.tcl NETLIST WORK_DIR"
}
lassign $argv netlist dir
require_file $check netlist $netlist

exit [run_gate_sim $check reset_x_tb $netlist tests/reset_x_tb.sv {} $dir 900 {^output }]
