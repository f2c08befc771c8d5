#!/usr/bin/env tclsh
# ==============================================================
# cut_scan_link.tcl
# Netlist copy with one scan input left open
# ==============================================================

# tclsh tests/cases/cut_scan_link.tcl NETLIST CHAIN_REPORT CHAIN OUTPUT

if {[llength $argv] != 4} {
    puts stderr "usage: cut_scan_link.tcl NETLIST CHAIN_REPORT CHAIN OUTPUT"
    exit 2
}
lassign $argv netlist report chain output

# The last flop of the chain, as the chain report names it
set last ""
set handle [open $report r]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+\S+\s+\d+\s+\S+ / (\S+)$} $line -> number flop] && $number == $chain} {
        set last [string map {\\ {}} $flop]
    }
}
close $handle
if {$last eq ""} {
    puts stderr "cut_scan_link: chain $chain is not in $report"
    exit 2
}

set handle [open $netlist r]
set text [read $handle]
close $handle

set start [string first "\\$last " $text]
if {$start < 0 || [string first "\\$last " $text [expr {$start + 1}]] >= 0} {
    puts stderr "cut_scan_link: $last is not in $netlist exactly once"
    exit 2
}
set end [string first ";" $text $start]
set cell [string range $text $start $end]
if {![regexp -indices {\.SI\(([^)]*)\)} $cell -> net]} {
    puts stderr "cut_scan_link: $last has no SI pin"
    exit 2
}
lassign $net from to
set cut [string replace $cell $from $to scan_cut_open]
set text [string replace $text $start $end $cut]

# The open net is declared with the first wire so that it is explicit.
set first_wire [string first "\n wire " $text]
set text [string replace $text $first_wire $first_wire "\n wire scan_cut_open;\n"]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "opened SI of $last, the last flop of chain $chain, in $output"
