#!/usr/bin/env tclsh
# ==============================================================
# check_scan_shift.tcl
# Scan shift simulation of every chain of a netlist
# ==============================================================

# tclsh scripts/check_scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR

source [file join [file dirname [info script]] gate_sim.tcl]

set check scan_shift
if {[llength $argv] != 3} {
    fail $check "usage: check_scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR"
}
lassign $argv netlist report dir
require_file $check netlist $netlist
require_file $check "chain report" $report

# --------------------------------------------------------------
# Chain report
# --------------------------------------------------------------

set chains 16
set lengths {}
set handle [open $report r]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![regexp {^chain\s+clock\s+flops} [lindex $lines 0]]} {
    fail $check "no header in $report"
}
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+ / \S+$} $line -> chain clock flops]} {
        fail $check "unparsed line in $report: $line"
    }
    if {[dict exists $lengths $chain]} {
        fail $check "chain $chain is listed twice in $report"
    }
    dict set lengths $chain $flops
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail $check "chain $chain is missing from $report"
    }
}
if {[dict size $lengths] != $chains} {
    fail $check "$report lists [dict size $lengths] chains, not $chains"
}

# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

set plusargs [lmap chain [lsort -integer [dict keys $lengths]] {
    string cat +chain_length_$chain= [dict get $lengths $chain]
}]
exit [run_gate_sim $check scan_shift_tb $netlist tests/scan_shift_tb.sv $plusargs $dir 600 \
    {^chain\s+\d+\s+\d+ flops|^chain \d+: bit}]
