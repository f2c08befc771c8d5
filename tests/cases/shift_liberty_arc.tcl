#!/usr/bin/env tclsh
# ==============================================================
# shift_liberty_arc.tcl
# Timing model copy with one arc moved
# ==============================================================

# tclsh tests/cases/shift_liberty_arc.tcl LIBERTY PIN RELATED_PIN TIMING_TYPE DELTA OUTPUT

if {[llength $argv] != 6} {
    puts stderr "usage: shift_liberty_arc.tcl LIBERTY PIN RELATED_PIN TIMING_TYPE DELTA OUTPUT"
    exit 2
}
lassign $argv liberty pin related type delta output

set handle [open $liberty r]
set lines [split [read $handle] \n]
close $handle

# Every value of the tables in the one timing group of the pin that has
# this related pin and type is moved by delta.
set inside_pin 0
set group {}
set shifted 0
set result {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
        set inside_pin [expr {$name eq $pin}]
    }
    if {$inside_pin && [regexp {^      timing\(\) \{} $line]} {
        set group [list $line]
        continue
    }
    if {[llength $group]} {
        lappend group $line
        if {$line ne "      \}"} continue
        set text [join $group \n]
        if {[string first "related_pin : \"$related\";" $text] >= 0 &&
            [string first "timing_type : $type;" $text] >= 0} {
            set moved {}
            foreach row [split $text \n] {
                if {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $row -> head numbers tail]} {
                    set numbers [lmap value [split $numbers ,] {format %.2f [expr {$value + $delta}]}]
                    set row "$head[join $numbers ,]$tail"
                }
                lappend moved $row
            }
            set text [join $moved \n]
            incr shifted
        }
        lappend result $text
        set group {}
        continue
    }
    lappend result $line
}

if {$shifted != 1} {
    puts stderr "shift_liberty_arc: $shifted timing groups of $pin match $related and $type in $liberty"
    exit 2
}
set handle [open $output w]
puts -nonewline $handle [join $result \n]
close $handle
puts "shifted the $type arc of $pin to $related by $delta in $output"
