#!/usr/bin/env tclsh
# ==============================================================
# gate_share.tcl
# Open share of the regional clock gates from bench logs
# ==============================================================

# tclsh scripts/gate_share.tcl REPORT WINDOW=LOG ...

if {[llength $argv] < 2} {
    puts stderr "usage: gate_share.tcl REPORT WINDOW=LOG ..."
    exit 2
}
set report [lindex $argv 0]
# GATE_BANK_PAIRS gives the design's bank pairs, one gate each (4 by default).
set pairs [expr {[info exists ::env(GATE_BANK_PAIRS)] ? $::env(GATE_BANK_PAIRS) : 4}]
set gates [list u_capture_gate]
for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend gates "g_bank_gate\[$pair\].u_bank_gate"
}
lappend gates u_link_gate u_retire_gate

# --------------------------------------------------------------
# Read the logs
# --------------------------------------------------------------

set windows {}
set findings {}
foreach pair [lrange $argv 1 end] {
    if {![regexp {^([a-z]+)=(.+)$} $pair -> window log]} {
        puts "FAIL gate_share: '$pair' is not WINDOW=LOG"
        exit 2
    }
    if {![file isfile $log]} {
        puts "FAIL gate_share: no log at '$log'"
        exit 2
    }
    lappend windows $window
    set handle [open $log r]
    set lines [split [read $handle] "\n"]
    close $handle

    set run($window) ""
    set passed 0
    foreach line $lines {
        if {[regexp {^\[[0-9.]+ ns\] (test .*)$} $line -> header] && $run($window) eq ""} {
            set run($window) $header
        }
        if {$line eq "BENCH PASS"} {
            set passed 1
        }
        if {![string match "GATE_SHARE *" $line]} {
            continue
        }
        # The local gates below the regional gates are printed too; their
        # parent gate can keep them from any edge, so their share may read nan.
        if {[regexp {^GATE_SHARE \S+ +(\S+) +[0-9]+ +[0-9]+ +\S+$} $line -> gate] && $gate ni $gates
                && [regexp {\.u_(macro|slot)_gate$} $gate]} {
            continue
        }
        if {[regexp {^GATE_SHARE (\S+) +(\S+) +([0-9]+) +([0-9]+) +([0-9.]+)$} $line -> name gate open cycles share]} {
            if {$name ne $window} {
                continue
            }
            if {$cycles == 0 || $open > $cycles || abs(100.0 * $open / $cycles - $share) > 0.01} {
                lappend findings "inconsistent $line"
            }
            set figure($window,$gate) [list $open $cycles]
        } elseif {[regexp {^GATE_SHARE (\S+) not measured} $line -> name] && $name eq $window} {
            lappend findings "$window not measured in $log"
        } else {
            puts "FAIL gate_share: unparsed line in $log: $line"
            exit 2
        }
    }
    if {!$passed} {
        lappend findings "$log has no BENCH PASS"
    }
    foreach gate $gates {
        if {![info exists figure($window,$gate)]} {
            lappend findings "missing $window $gate"
        }
    }
}

# --------------------------------------------------------------
# Table
# --------------------------------------------------------------

set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with local changes"
}

set handle [open $report w]
puts $handle "Open share of the regional clock gates on CLK_CORE, commit $commit"
foreach window $windows {
    puts $handle "  $window: $run($window)"
}
puts $handle ""
set row [format "%-28s" Gate]
foreach window $windows {
    append row [format "  %24s" $window]
}
puts $handle $row
foreach gate $gates {
    set row [format "%-28s" $gate]
    foreach window $windows {
        if {[info exists figure($window,$gate)]} {
            lassign $figure($window,$gate) open cycles
            append row [format "  %9d of %7d %6.2f%%" $open $cycles [expr {100.0 * $open / $cycles}]]
        } else {
            append row [format "  %24s" missing]
        }
    }
    puts $handle $row
}
close $handle

set handle [open $report r]
puts -nonewline [read $handle]
close $handle

if {[llength $findings] > 0} {
    foreach finding $findings {
        puts "note: $finding"
    }
    puts "FAIL gate_share [llength $findings]"
    exit 1
}
puts "PASS gate_share"
