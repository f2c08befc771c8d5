# ==============================================================
# trunk_report.tcl
# Trunk latency and leaf skew per clock region
# ==============================================================

# Run by the layout tool with FLOW_CORNER=slow, TRUNK_STAGE (a stage of
# build/flow), TRUNK_SPEF (its parasitics) and TRUNK_REPORT (the output).
# Latencies are late arrivals at the slow corner with the derates of the
# functional constraints, counted from the clock port.
source flow/setup.tcl

set stage  $::env(TRUNK_STAGE)
set spef   $::env(TRUNK_SPEF)
set output $::env(TRUNK_REPORT)

set database $build_dir/$stage/$design.odb
foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "trunk report: $file is missing"
    }
}
if {[dict keys $lib_corners] ne "slow"} {
    error "trunk report: the slow corner alone must be loaded, not [dict keys $lib_corners]"
}

read_db $database
source $platform/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc port_arrival {port} {
    get_property [get_ports $port] arrival_max_rise
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "trunk report: [$inst getName] has no output"
}

# Clock pins of the registers and macros below a net, through buffers,
# inverters and local gates
proc sinks_below {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[string match ICG* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        lappend next [output_net [$iterm getInst]]
                    }
                } elseif {[$master isBlock] || [$master isSequential]} {
                    lappend sinks $iterm
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    lappend next [output_net [$iterm getInst]]
                }
            }
        }
        set front $next
    }
    return $sinks
}

# Regional gates stand on the trunk; local gates stand below a regional
# gate or on CLK_LRX and belong to the region above them.
proc is_regional {gate} {
    regexp {^(u_capture_gate|u_link_gate|u_retire_gate|g_bank_gate\\?\[[0-9]+\\?\])\.} [$gate getName]
}

proc is_clock_gate {iterm} {
    string match ICG* [[[$iterm getInst] getMaster] getName]
}

proc region_name {gate} {
    set name [$gate getName]
    if {[regexp {bank_gate\\?\[([0-9]+)\\?\]} $name -> pair]} {
        return bank_pair_$pair
    }
    regsub {^u_(\w+)_gate\..*$} $name {\1} name
    return $name
}

proc range_of {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set lines {}
set failed 0
proc line {text} {
    lappend ::lines $text
}

proc verdict {name value limit} {
    set ok [expr {$value <= $limit}]
    if {!$ok} {
        incr ::failed
    }
    line [format "%-28s %8.1f ps  limit %6.1f ps  %s" $name $value $limit [expr {$ok ? "met" : "MISSED"}]]
}

proc rule {title} {
    line ""
    line $title
    line [string repeat - 72]
}

line "Trunk report of $design"
line "Database $database, parasitics $spef, corner slow, mode func"

# --------------------------------------------------------------
# CLK_CORE trunk
# --------------------------------------------------------------

set core_port [port_arrival clk_core]
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate [sta::sta_to_db_inst $cell]
    if {[is_regional $gate]} {
        dict set gates [region_name $gate] $gate
    }
}
if {[dict size $gates] == 0} {
    error "trunk report: no regional gates found"
}

rule "CLK_CORE trunk, clk_core to the clock pin of each regional gate"
line [format "%-14s %-44s %10s" region gate latency_ps]
set trunk {}
foreach region [lsort [dict keys $gates]] {
    set gate [dict get $gates $region]
    set latency [expr {[arrival [$gate findITerm CLK]] - $core_port}]
    dict set trunk $region $latency
    line [format "%-14s %-44s %10.1f" $region [$gate getName] $latency]
}
lassign [range_of [dict values $trunk]] trunk_min trunk_max
verdict "trunk window" [expr {$trunk_max - $trunk_min}] $trunk_window

# --------------------------------------------------------------
# CLK_CORE regions
# --------------------------------------------------------------

# A gate whose enable comes from a tie cell never closes, so its flops
# do not count as gated.
proc enable_tied {gate} {
    set net [[$gate findITerm ENA] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set below {}
set gated {}
set regions {}
dict for {region gate} $gates {
    set sinks [sinks_below [output_net $gate]]
    if {[llength $sinks] == 0} {
        error "trunk report: gate [$gate getName] clocks nothing"
    }
    dict set regions $region $sinks
    set tied [enable_tied $gate]
    foreach iterm $sinks {
        dict set below $iterm 1
        if {!$tied} {
            dict set gated $iterm 1
        }
    }
}
set ungated {}
foreach pin [all_registers -clock [get_clocks CLK_CORE] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $below $iterm] && ![is_clock_gate $iterm]} {
        lappend ungated $iterm
    }
}
if {[llength $ungated]} {
    dict set regions ungated $ungated
}

rule "CLK_CORE leaf insertion from clk_core, by region"
line [format "%-14s %7s %10s %10s %10s" region sinks min_ps max_ps skew_ps]
set all_core {}
foreach region [lsort [dict keys $regions]] {
    set latencies [lmap iterm [dict get $regions $region] {expr {[arrival $iterm] - $core_port}}]
    lassign [range_of $latencies] low high
    line [format "%-14s %7d %10.1f %10.1f %10.1f" $region [llength $latencies] $low $high [expr {$high - $low}]]
    lappend all_core {*}$latencies
}
lassign [range_of $all_core] core_min core_max
line [format "%-14s %7d %10.1f %10.1f %10.1f" all [llength $all_core] $core_min $core_max [expr {$core_max - $core_min}]]
verdict "CLK_CORE insertion" $core_max $insertion_limit
verdict "CLK_CORE skew" [expr {$core_max - $core_min}] $skew_limit

# --------------------------------------------------------------
# Gating share
# --------------------------------------------------------------

set flops 0
set behind 0
foreach pin [all_registers -clock [get_clocks CLK_CORE] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [is_clock_gate $iterm]} continue
    incr flops
    if {[dict exists $gated $iterm]} {
        incr behind
    }
}
set share [expr {100.0 * $behind / $flops}]

rule "CLK_CORE gating share"
line [format "%d of %d CLK_CORE flops behind a regional gate that can close" $behind $flops]
set ok [expr {$share >= $gating_share}]
if {!$ok} {
    incr failed
}
line [format "%-28s %8.1f %%   least  %6.1f %%   %s" "gated flops" $share $gating_share [expr {$ok ? "met" : "MISSED"}]]

# --------------------------------------------------------------
# CLK_LRX
# --------------------------------------------------------------

set lrx_port [port_arrival clk_lrx]
set lrx_pins {}
foreach pin [all_registers -clock [get_clocks CLK_LRX] -clock_pins] {
    if {![is_clock_gate [sta::sta_to_db_pin $pin]]} {
        lappend lrx_pins $pin
    }
}
if {[llength $lrx_pins] == 0} {
    error "trunk report: CLK_LRX clocks no register"
}
set lrx [lmap pin $lrx_pins {expr {[get_property $pin arrival_max_rise] - $lrx_port}}]
lassign [range_of $lrx] lrx_min lrx_max

rule "CLK_LRX leaf insertion from clk_lrx"
line [format "%-14s %7s %10s %10s %10s" clock sinks min_ps max_ps skew_ps]
line [format "%-14s %7d %10.1f %10.1f %10.1f" CLK_LRX [llength $lrx] $lrx_min $lrx_max [expr {$lrx_max - $lrx_min}]]
verdict "CLK_LRX insertion" $lrx_max $lrx_insertion_limit
verdict "CLK_LRX skew" [expr {$lrx_max - $lrx_min}] $skew_limit

# --------------------------------------------------------------
# Result
# --------------------------------------------------------------

rule "Result"
line [format "%d targets missed" $failed]

set sections {"CLK_CORE trunk" "CLK_CORE leaf insertion" "CLK_CORE gating share" "CLK_LRX leaf insertion" "Result"}
set text [join $lines \n]
foreach section $sections {
    if {[string first $section $text] < 0} {
        error "trunk report: section '$section' is missing"
    }
}

set handle [open $output w]
puts $handle $text
close $handle
puts $text
if {$failed} {
    exit 2
}
