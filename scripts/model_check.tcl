#!/usr/bin/env tclsh
# ==============================================================
# model_check.tcl
# Timing models and abstract against the routed block
# ==============================================================

# MODEL_LAYOUT="LAYOUT COMMAND" [MODEL_MODE=func_1066] [MODEL_VIEW=NAME] tclsh scripts/model_check.tcl HANDOFF SLOW_LIB FAST_LIB OUTPUT
#
# MODEL_MODE names the functional constraints of the speed grade: func
# (1,200 MHz, the default) or func_1066. MODEL_VIEW is the name of the
# views, anchovy_wlb (the default) or anchovy_wlb_log6.

proc cannot_run {reason} {
    puts "FAIL model_check: $reason"
    exit 1
}

if {[llength $argv] != 4} {
    cannot_run "usage: model_check.tcl HANDOFF SLOW_LIB FAST_LIB OUTPUT"
}
lassign $argv handoff slow_lib fast_lib output
if {![info exists ::env(MODEL_LAYOUT)]} {
    cannot_run "MODEL_LAYOUT names no layout tool"
}
set design  anchovy_wlb
set view    $design
set mode    func
if {[info exists ::env(MODEL_VIEW)]} {
    set view $::env(MODEL_VIEW)
}
if {[info exists ::env(MODEL_MODE)]} {
    set mode $::env(MODEL_MODE)
}
set libs    [dict create slow $slow_lib fast $fast_lib]
set lef     $handoff/$view.lef
set netlist $handoff/$view.v
set spefs   [dict create slow $handoff/$view.slow.spef fast $handoff/$view.fast.spef]
foreach file [list $lef $netlist $slow_lib $fast_lib {*}[dict values $spefs]] {
    if {![file readable $file]} {
        cannot_run "$file is missing"
    }
}
file mkdir $output

# A difference within the larger of these passes.
set limit_ps  5.0
set limit_pct 1.0

# --------------------------------------------------------------
# Names
# --------------------------------------------------------------

proc head_of {file size} {
    set handle [open $file r]
    set text [read $handle $size]
    close $handle
    return $text
}

# Every view must carry the view's name, so that a top can hold both
# blocks in one library.
set expected [list $lef "MACRO $view\n" $lef "FOREIGN $view " $netlist "module $view ("]
dict for {corner lib} $libs {
    lappend expected $lib "library (${view}_$corner)" $lib "cell (\"$view\")"
}
dict for {corner spef} $spefs {
    lappend expected $spef "*DESIGN \"$view\"\n"
}
set findings {}
foreach {file name} $expected {
    set size [expr {[file extension $file] eq ".spef" ? 1000 : 10000000}]
    if {[string first $name [head_of $file $size]] < 0} {
        lappend findings "name $file: no [string trim $name]"
    }
}
if {[llength $findings]} {
    puts [join $findings \n]
    puts "FAIL model_check [llength $findings] of [expr {[llength $expected] / 2}] view names differ from $view"
    exit 1
}

# --------------------------------------------------------------
# Wrapper
# --------------------------------------------------------------

# The wrapper has the block's ports and one instance of it, so that the
# model is timed at the top as the chip will time it. The timing session
# links it by the database's name whatever the view's name.
set text [head_of $netlist 200000]
set start [string first "module $view (" $text]
set end   [string first ");" $text $start]
if {$start < 0 || $end < 0} {
    cannot_run "$netlist has no module $view"
}
set ports [lmap name [split [string range $text [expr {$start + [string length "module $view ("]}] [expr {$end - 1}]] ,] {
    string trim $name
}]
set declared {}
foreach line [lrange [split [string range $text [expr {$end + 2}] end] \n] 1 end] {
    if {[string trim $line] eq ""} break
    if {![regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line]} {
        cannot_run "$netlist: unparsed port declaration '$line'"
    }
    lappend declared "  [string trim $line]"
}
if {[llength $declared] != [llength $ports]} {
    cannot_run "$netlist declares [llength $declared] of its [llength $ports] ports"
}
set wrapper $output/wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join $ports {, }]);"
puts $handle [join $declared \n]
puts $handle "  $view u_block ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

# --------------------------------------------------------------
# Timing of both sides at each corner
# --------------------------------------------------------------

proc session {side corner settings} {
    global output
    set log $output/${side}_$corner.log
    set env [list FLOW_CORNER=$corner MODEL_SIDE=$side MODEL_SDC=$::handoff/work/$::mode.$corner.sdc \
                 MODEL_OUT=$output/${side}_$corner.txt {*}$settings]
    if {[catch {exec sh -c "[join $env] $::env(MODEL_LAYOUT) scripts/model_timing.tcl" > $log 2>@1}]} {
        set tail [lrange [split [string trim [exec tail -5 $log]] \n] end-2 end]
        cannot_run "the $side session at $corner failed: [join $tail { | }]"
    }
}

proc figures {file} {
    if {![file readable $file]} {
        cannot_run "$file is missing"
    }
    set handle [open $file r]
    set found {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 4} {
            cannot_run "$file: unparsed line '$line'"
        }
        lassign $line port clock check value
        if {$value ne "none" && ![string is double -strict $value]} {
            cannot_run "$file: unparsed figure in '$line'"
        }
        dict set found [list $port $clock $check] $value
    }
    close $handle
    if {[dict size $found] == 0} {
        cannot_run "$file holds no figure"
    }
    return $found
}

set rows {}
dict for {corner lib} $libs {
    session block $corner [list MODEL_SPEF=[dict get $spefs $corner]]
    session model $corner [list MODEL_LEF=$lef MODEL_LIB=$lib MODEL_WRAPPER=$wrapper \
                               MODEL_PORTS=$output/block_$corner.txt]
    set block [figures $output/block_$corner.txt]
    set model [figures $output/model_$corner.txt]
    dict for {key value} $block {
        set other none
        if {[dict exists $model $key]} {
            set other [dict get $model $key]
        }
        lappend rows [list {*}$key $corner $other $value]
    }
}

# --------------------------------------------------------------
# Table
# --------------------------------------------------------------

set lines [list [format "%-20s %-9s %-8s %-7s %10s %10s %10s  %s" \
    port clock check corner model_ps block_ps diff_ps result]]
lappend lines [string repeat - 91]
set misses 0
foreach row [lsort -index 0 [lsort -index 2 [lsort -index 3 -decreasing $rows]]] {
    lassign $row port clock check corner model block
    if {$model eq "none" || $block eq "none"} {
        set difference --
        set result "MISS, no path"
        incr misses
    } else {
        set difference [format %.2f [expr {$model - $block}]]
        set limit [expr {max($limit_ps, $limit_pct / 100.0 * abs($block))}]
        set result ok
        if {abs($difference) > $limit} {
            set result MISS
            incr misses
        }
    }
    lappend lines [format "%-20s %-9s %-8s %-7s %10s %10s %10s  %s" \
        $port $clock $check $corner $model $block $difference $result]
}
lappend lines "" [format "%d rows, %d misses, limit %.0f ps or %.0f%% of the block's figure, the larger" \
    [llength $rows] $misses $limit_ps $limit_pct]

set handle [open $output/model_check.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$misses} {
    puts "FAIL model_check $misses of [llength $rows] rows missed"
    exit 1
}
puts "PASS model_check [llength $rows] rows within limits"
