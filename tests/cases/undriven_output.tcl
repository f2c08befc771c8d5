#!/usr/bin/env tclsh
# ==============================================================
# undriven_output.tcl
# Netlist copy with one output port left undriven
# ==============================================================

# tclsh tests/cases/undriven_output.tcl NETLIST PORT OUTPUT

if {[llength $argv] != 3} {
    puts stderr "usage: undriven_output.tcl NETLIST PORT OUTPUT"
    exit 2
}
lassign $argv netlist port output

set handle [open $netlist r]
set text [read $handle]
close $handle

# The port buffer's output is the only cell pin on the port net, so it is
# moved to a new net that nothing reads, and the port floats.
set pins [regexp -all -inline -indices "\\.(?:Y|Q|QN)\\($port\\)" $text]
if {[llength $pins] != 1} {
    puts stderr "undriven_output: [llength $pins] drivers of $port in $netlist, expected one"
    exit 2
}
lassign [lindex $pins 0] from to
set pin [string range $text $from [expr {[string first ( $text $from] - 1}]]
set text [string replace $text $from $to "$pin\(${port}_cut)"]

set first_wire [string first "\n wire " $text]
set text [string replace $text $first_wire $first_wire "\n wire ${port}_cut;\n"]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "moved the driver of $port to ${port}_cut in $output"
