# ==============================================================
# check_gating.tcl
# Share of CLK_CORE flops behind a regional clock gate
# ==============================================================

source flow/settings.tcl

set target_pct 90.0
set clock_port clk_core

set def [expr {[info exists ::env(GATING_DEF)] ? $::env(GATING_DEF) : ""}]
if {$def eq "" || ![file isfile $def]} {
    puts "FAIL gating_share: no layout at '$def'"
    exit 2
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef
read_def $def

set block [ord::get_db_block]

# --------------------------------------------------------------
# Cell kinds
# --------------------------------------------------------------

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# --------------------------------------------------------------
# Clock trace
# --------------------------------------------------------------

# Follows the clock forward through buffers, inverters and the clock mux,
# and below each gate's GCLK, recording the gate that every flop and
# macro is reached through. A flop pin other than CLK on the clock net is
# kept apart, since it means the clock is used as data.
set gate_of   {}
set macro_of  {}
set nested    {}
set as_data   {}
set visited   {}

proc trace {net gate} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin  [[$iterm getMTerm] getName]

        if {[is_gate $inst]} {
            if {$pin ne "CLK"} {
                lappend ::as_data "$name/$pin"
                continue
            }
            if {[dict exists $::visited $name]} continue
            dict set ::visited $name 1
            if {$gate ne ""} {
                lappend ::nested "$name below $gate"
            }
            foreach out [output_nets $inst] {
                trace $out $name
            }
        } elseif {[is_flop $inst]} {
            if {$pin eq "CLK"} {
                dict set ::gate_of $name $gate
            } else {
                lappend ::as_data "$name/$pin"
            }
        } elseif {[[$inst getMaster] isBlock]} {
            dict set ::macro_of $name $gate
        } elseif {![dict exists $::visited $name]} {
            dict set ::visited $name 1
            foreach out [output_nets $inst] {
                trace $out $gate
            }
        }
    }
}

set root [$block findBTerm $clock_port]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    puts "FAIL gating_share: no net on port $clock_port"
    exit 2
}
trace [$root getNet] ""

# --------------------------------------------------------------
# Constant enables
# --------------------------------------------------------------

# Walks back from a gate input through buffers and inverters to a tie
# cell, and returns 0 or 1 for a constant, "open" for no driver, and ""
# for a pin driven by logic.
proc constant_of {iterm} {
    set invert 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return open
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "" : "open"}]
        }
        set master [[$driver getMaster] getName]
        if {[string match TIEHI* $master]} {
            return [expr {1 ^ $invert}]
        }
        if {[string match TIELO* $master]} {
            return [expr {0 ^ $invert}]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} {
                set invert [expr {!$invert}]
            }
            set net [[$driver findITerm A] getNet]
            continue
        }
        return ""
    }
    return ""
}

set gates [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[is_gate $inst] && [dict exists $visited [$inst getName]] ? [$inst getName] : [continue]}
}]]

set state {}
foreach name $gates {
    set inst   [$block findInst $name]
    set enable [constant_of [$inst findITerm ENA]]
    set test   [constant_of [$inst findITerm SE]]
    if {$enable eq "open" || $test eq "open"} {
        dict set state $name "undriven [expr {$enable eq "open" ? "ENA" : "SE"}]"
    } elseif {$enable eq "1" || $test eq "1"} {
        dict set state $name "never closes ([expr {$enable eq "1" ? "ENA" : "SE"}] tied high)"
    } elseif {$enable eq "0"} {
        dict set state $name "never opens in function (ENA tied low)"
    } else {
        dict set state $name "driven by logic"
    }
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

set flops_behind {}
set macros_behind {}
foreach name [concat $gates [list ""]] {
    dict set flops_behind $name 0
    dict set macros_behind $name 0
}
dict for {flop gate} $gate_of {
    dict incr flops_behind $gate
}
dict for {macro gate} $macro_of {
    dict incr macros_behind $gate
}

set total [dict size $gate_of]
set gated 0
set closing 0
puts [format "%-40s %7s %7s  %s" gate flops macros enable]
foreach name $gates {
    set flops [dict get $flops_behind $name]
    incr gated $flops
    if {[string match "driven*" [dict get $state $name]]} {
        incr closing $flops
    }
    puts [format "%-40s %7d %7d  %s" [string map {\\ {}} $name] $flops [dict get $macros_behind $name] [dict get $state $name]]
}
puts [format "%-40s %7d %7d" "(no gate)" [dict get $flops_behind ""] [dict get $macros_behind ""]]
puts ""

set ungated [lsort -dictionary [dict keys [dict filter $gate_of value ""]]]
if {[llength $ungated] <= 20} {
    foreach name $ungated {
        puts "note: no gate at [string map {\\ {}} $name]"
    }
}
foreach item $nested {
    puts "note: gate $item"
}
foreach item $as_data {
    puts "note: $clock_port reaches the data pin $item"
}
foreach name $gates {
    if {[string match "never closes*" [dict get $state $name]]} {
        puts "note: [string map {\\ {}} $name] [dict get $state $name], so its [dict get $flops_behind $name] flops are clocked on every edge"
    }
}

if {$total == 0} {
    puts "FAIL gating_share: no flop is clocked from $clock_port"
    exit 1
}
# Only a gate whose enable is driven by logic can close, so only its
# flops count towards the target.
set share     [expr {100.0 * $gated / $total}]
set effective [expr {100.0 * $closing / $total}]
set verdict   [expr {$effective >= $target_pct ? "PASS" : "FAIL"}]
puts [format "%s gating_share %.1f%% of %d CLK_CORE flops behind a regional gate that can close (at least %.0f%%), %.1f%% behind any gate" \
    $verdict $effective $total $target_pct $share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
