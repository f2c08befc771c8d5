# ==============================================================
# balance_clock.tcl
# Delay padding of clock branches against each other
# ==============================================================

# Sourced by flow/clock.tcl. Latencies are late arrivals in ps at the
# slowest loaded corner, on the parasitics at hand.

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# Leaf nets below a net: those that reach a register or macro directly,
# followed through buffers and inverters
proc leaf_nets {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set sinks 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    incr sinks
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            if {$sinks} {
                lappend leaves $current
            }
        }
        set front $next
    }
    return $leaves
}

# Clock pins of the registers and macros below a net
proc leaf_pins {net} {
    set pins {}
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc latency_range {pins} {
    set values [lmap pin $pins {arrival $pin}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# --------------------------------------------------------------
# Pads
# --------------------------------------------------------------

set pad_count 0

# A pad buffer in front of one pin, or behind the driver of a net
proc pad_before {iterm cell location} {
    incr ::pad_count
    set name clock_pad_$::pad_count
    set inst [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
        -location $location -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    return [sta::sta_to_db_inst $inst]
}

proc pad_after {net cell location} {
    incr ::pad_count
    set name clock_pad_$::pad_count
    set inst [insert_buffer -buffer_cell $cell -net [sta::db_to_sta_net $net] \
        -location $location -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    return [sta::sta_to_db_inst $inst]
}

# Tries each cell on a pad and keeps the one that brings the measure
# closest to the target without passing it. Returns an empty name when
# every cell passes the target.
proc fit_pad {inst cells measure target} {
    set best {}
    set best_error 1e9
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {$target - [{*}$measure]}]
        if {$error >= 0 && $error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    if {$best ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
    return $best
}

# Takes a buffer out, its loads back on its input net
proc drop_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

# Pads each branch until its measure lies within the aim below its own
# target, and never above it. targets holds the target of each branch,
# [measure NAME] gives the latency of a branch, and [pad NAME CELL] inserts
# one buffer on it. Each round adds at most one pad to a branch. Returns
# the pads by branch.
proc pad_to_targets {targets measure pad cells aim rounds} {
    set pads {}
    set open [dict keys $targets]
    for {set round 0} {$round < $rounds && [llength $open]} {incr round} {
        set next {}
        foreach name $open {
            set target [dict get $targets $name]
            if {$target - [{*}$measure $name] <= $aim} continue
            set inst [{*}$pad $name [lindex $cells 0]]
            set cell [fit_pad $inst $cells [list {*}$measure $name] $target]
            if {$cell eq ""} {
                drop_buffer $inst
                continue
            }
            dict lappend pads $name "[$inst getName] $cell"
            lappend next $name
        }
        set open $next
    }
    return $pads
}

# Pads the early branches of a set until each lies within the aim below
# the latest one, as measured before any padding.
proc balance_branches {names measure pad cells aim rounds} {
    set target [tcl::mathfunc::max {*}[lmap name $names {{*}$measure $name}]]
    set targets {}
    foreach name $names {
        dict set targets $name $target
    }
    pad_to_targets $targets $measure $pad $cells $aim $rounds
}
