#!/usr/bin/env tclsh
# ==============================================================
# integration_tables.tcl
# Generated tables of the integration notes
# ==============================================================

# tclsh scripts/integration_tables.tcl HANDOFF MODEL_CHECK_TABLE DOCUMENT
#
# Each table stands between a line '.. generated table: NAME' and the
# line '.. end of generated table' in the document, and is written anew
# with the sentence that introduces it.

package require json

if {[llength $argv] != 3} {
    puts stderr "usage: integration_tables.tcl HANDOFF MODEL_CHECK_TABLE DOCUMENT"
    exit 2
}
lassign $argv handoff model_table document
set design anchovy_wlb
set chains build/flow/place/reports/scan_chains.txt

proc fail {reason} {
    puts stderr "integration tables: $reason"
    exit 1
}

proc read_text {file} {
    if {![file readable $file]} {
        fail "$file is missing"
    }
    set handle [open $file r]
    set text [read $handle]
    close $handle
    return $text
}

# An RST simple table from a header and rows, columns as wide as their
# widest cell
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# A sentence filled to lines of at most 72 characters
proc sentence {text} {
    set lines {}
    set line ""
    foreach word [split [string map {\n " "} $text] " "] {
        if {$word eq ""} continue
        if {$line ne "" && [string length "$line $word"] > 72} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc number {value {digits 1}} {
    set text [format "%.${digits}f" $value]
    regsub {^(-?\d+)(\d{3})(\.|$)} $text {\1,\2\3} text
    return $text
}

# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

set lef [read_text $handoff/$design.lef]
if {![regexp {routed layout of (run \S+)} $lef -> run]} {
    fail "$handoff/$design.lef names no run"
}
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    fail "$handoff/$design.lef has no size"
}

# Pins with their layer and rectangles
set pins {}
set pin ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set layer ""
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^      LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
    }
    if {$line eq "  END $pin"} {
        set pin ""
    }
}

proc edge_of {x0 y0 x1 y1} {
    global width height
    if {$x0 == 0} { return [list West [expr {($y0 + $y1) / 2.0}]] }
    if {$x1 == $width} { return [list East [expr {($y0 + $y1) / 2.0}]] }
    if {$y0 == 0} { return [list South [expr {($x0 + $x1) / 2.0}]] }
    if {$y1 == $height} { return [list North [expr {($x0 + $x1) / 2.0}]] }
    return {}
}

proc interface_of {name} {
    regsub {\[\d+\]$} $name {} base
    if {[regexp {^(s_axi|m_axi|phy_tx|phy_rx|apb)_} $base -> prefix]} {
        return "``${prefix}_*``"
    }
    return "``$base``"
}

set groups {}
set entry {}
dict for {name shapes} $pins {
    if {$name in {VDD VSS}} continue
    if {[llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set place [edge_of $x0 $y0 $x1 $y1]
    if {$place eq {}} {
        fail "pin $name is on no edge"
    }
    lassign $place edge along
    dict lappend groups [list $edge [interface_of $name] $layer] $along
    dict set entry $name [list $edge $along $layer]
}

set order {West 0 North 1 East 2 South 3}
set rows {}
dict for {key positions} $groups {
    lassign $key edge interface layer
    set positions [lsort -real $positions]
    set pitch --
    if {[llength $positions] > 1} {
        set pitch [format %.3f [tcl::mathfunc::min {*}[lmap first [lrange $positions 0 end-1] next [lrange $positions 1 end] {
            expr {$next - $first}
        }]]]
    }
    set range [format %.2f [lindex $positions 0]]
    if {[llength $positions] > 1} {
        append range [format " to %.2f" [lindex $positions end]]
    }
    lappend rows [list $edge $interface [llength $positions] $range $pitch $layer \
        [dict get $order $edge] [lindex $positions 0]]
}
set rows [lsort -real -index 7 $rows]
set rows [lsort -integer -index 6 $rows]
set pin_rows [lmap row $rows {lrange $row 0 5}]
set signal_count [expr {[dict size $pins] - 2}]

set tables(outline) "[sentence "The outline of $run is given in the table below."]\n\n[table {Item Value} [list \
    [list Outline [format "%.3f x %.3f um" $width $height]] \
    [list Area [format "%s um2" [number [expr {$width * $height}]]]] \
    [list "Signal pins" $signal_count] \
    [list "Pin depth" [format "%.3f um" [expr {[lindex [dict get $pins clk_core] 0 3] - [lindex [dict get $pins clk_core] 0 1]}]]] \
    [list "Closed layers" [join [lsort -dictionary [lsort -unique [regexp -all -inline {M[0-9]} [string range $lef [string first "  OBS" $lef] end]]]] ", "]]]]"

set tables(pins) "[sentence "The pins of $run are listed by edge in the table below, south or west first along each edge. Positions are pin centres in um from the lower left corner of the outline, along the edge, and the pitch is the least distance between neighbouring pins of the interface."]\n\n[table {Edge Interface Pins Position Pitch Layer} $pin_rows]"

# Supply straps by net and layer
set rows {}
foreach net {VDD VSS} {
    if {![dict exists $pins $net]} {
        fail "the abstract has no $net pin"
    }
    set layers {}
    foreach shape [dict get $pins $net] {
        lassign $shape layer x0 y0 x1 y1
        dict lappend layers $layer [list $x0 $y0 $x1 $y1]
    }
    dict for {layer boxes} $layers {
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set across [expr {($x1 - $x0) < ($y1 - $y0) ? "V" : "H"}]
        set starts [lsort -real [lmap box $boxes {lindex $box [expr {$across eq "V" ? 0 : 1}]}]]
        set strap [expr {$across eq "V" ? $x1 - $x0 : $y1 - $y0}]
        set pitch --
        if {[llength $starts] > 1} {
            set pitch [format %.2f [expr {[lindex $starts 1] - [lindex $starts 0]}]]
        }
        lappend rows [list $net $layer $across [llength $boxes] [format %.3f $strap] $pitch \
            [format "%.2f to %.2f" [lindex $starts 0] [lindex $starts end]]]
    }
}
set tables(supply) "[sentence "The supply pins of $run are the straps in the table below. Widths, pitches and the positions of the first and last strap, at its lower or left edge, are in um."]\n\n[table {Net Layer Direction Straps Width Pitch Positions} $rows]"

# --------------------------------------------------------------
# Clocks and port budget arrivals
# --------------------------------------------------------------

foreach corner {slow fast} {
    set file $handoff/work/figures.$corner.tcl
    read_text $file
    namespace eval corner_$corner [list source $file]
    foreach name {arrivals insertion leakage_watts} {
        if {![info exists corner_${corner}::$name]} {
            fail "$file sets no $name"
        }
    }
}

set clock_ports {CLK_CORE clk_core CLK_LRX clk_lrx PCLK pclk SCAN_CLK scan_clk}
set rows {}
foreach {clock port} $clock_ports {
    lassign [dict get $entry $port] edge along layer
    set row [list $clock "``$port``" [format "%s, %.2f" $edge $along] $layer]
    foreach corner {slow fast} {
        set insertion [set corner_${corner}::insertion]
        if {![dict exists $insertion $clock]} {
            fail "no insertion delay of $clock at $corner"
        }
        lassign [dict get $insertion $clock] sinks low high mean
        lappend row [format "%.1f to %.1f" $low $high]
    }
    lappend row $sinks
    lappend rows $row
}
set tables(clocks) "[sentence "The clock entry points and insertion delays of $run are given in the table below. The delays run from the clock pin to the clock pins of the registers and SRAMs, late, with the derates of the constraints, in ps."]\n\n[table {Clock Pin "Entry, um" Layer SS FF Sinks} $rows]"

set rows {}
foreach {mode clocks} {func {CLK_CORE CLK_LRX PCLK} shift {SCAN_CLK}} {
    foreach clock $clocks {
        set row [list $mode $clock]
        foreach corner {slow fast} {
            set arrivals [set corner_${corner}::arrivals]
            lassign [dict get $arrivals $mode $clock] pin early late
            lappend row [format %.1f $early] [format %.1f $late]
        }
        lappend rows $row
    }
}
set tables(arrivals) "[sentence "The reference arrivals of $run are given in the table below, in ps from the clock pin."]\n\n[table {Mode Clock "SS early" "SS late" "FF early" "FF late"} $rows]"

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

set rows {}
set total 0
foreach line [split [read_text $chains] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock flops]} {
        lappend rows [list $chain "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" $clock [number $flops 0]]
        incr total $flops
    } elseif {[string trim $line] ne "" && ![string match "chain *" $line]} {
        fail "$chains: unparsed line '$line'"
    }
}
if {[llength $rows] == 0} {
    fail "$chains lists no chain"
}
set tables(chains) "[sentence "The [llength $rows] chains of $run, with [number $total 0] flops in all, are listed in the table below."]\n\n[table {Chain Input Output Domain Flops} $rows]"

# --------------------------------------------------------------
# Model check
# --------------------------------------------------------------

set checks {}
set misses 0
set total 0
foreach line [split [read_text $model_table] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(setup|hold|out_max|out_min)\s+(slow|fast)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.*)$} \
             $line -> port clock check corner model block difference result]} {
        incr total
        if {$result ne "ok"} {
            incr misses
            continue
        }
        set key [list $check $corner]
        if {![dict exists $checks $key] || abs($difference) > abs([dict get $checks $key])} {
            dict set checks $key $difference
        }
    }
}
if {$total == 0} {
    fail "$model_table holds no row"
}
set names {setup "Input setup" hold "Input hold" out_max "Clock to output, late" out_min "Clock to output, early"}
set rows {}
dict for {check name} $names {
    set row [list $name]
    foreach corner {slow fast} {
        set value --
        if {[dict exists $checks [list $check $corner]]} {
            set value [format %+.2f [dict get $checks [list $check $corner]]]
        }
        lappend row $value
    }
    lappend rows $row
}
set tables(model) "[sentence "The model check of $run compared $total figures and found $misses misses. The largest differences, model less block, are given in ps in the table below."]\n\n[table {Figure SS FF} $rows]"

# --------------------------------------------------------------
# Power and drop
# --------------------------------------------------------------

# The sign-off reports under build/ with power and drop figures that
# judged the DEF of these views; of those, the one at the shortest
# period, the grade that the power budget is set at.
set reports {}
foreach pattern {build/*/report.json build/*/*/report.json build/*/*/*/report.json} {
    foreach report [glob -nocomplain $pattern] {
        lappend reports $report
    }
}
set layout build/flow/final/$design.def
if {[info exists ::env(HANDOFF_DEF)]} {
    set layout $::env(HANDOFF_DEF)
}
if {![file readable $layout]} {
    fail "$layout is missing"
}
set digest [lindex [exec sha256sum $layout] 0]
set power {}
set others 0
foreach report [lsort $reports] {
    if {[catch {json::json2dict [read_text $report]} content]} {
        fail "$report: $content"
    }
    if {![dict exists $content figures power_mw] || ![dict exists $content checks ir items]} continue
    if {![dict exists $content inputs $layout] || [dict get $content inputs $layout] ne $digest} {
        incr others
        continue
    }
    if {![dict exists $content figures period_ns]} {
        fail "$report gives no period"
    }
    set period [dict get $content figures period_ns]
    if {$power eq {} || $period < $power_period} {
        set power $content
        set power_period $period
    }
}

set leakage_ss [expr {[set corner_slow::leakage_watts] * 1e3}]
set leakage_ff [expr {[set corner_fast::leakage_watts] * 1e3}]
set leakage [list [list "Leakage, SS" [format "%.2f mW" $leakage_ss] "model, $run"] \
                  [list "Leakage, FF" [format "%.2f mW" $leakage_ff] "model, $run"]]
set unmeasured "not yet measured"
if {$power eq {} && $others} {
    set source "The sign-off reports with power figures under build/ judged another layout, so power and drop are not yet measured on $run."
}
if {$power eq {}} {
    if {![info exists source]} {
        set source "No sign-off report with power figures lies under build/, so power and drop are not yet measured on $run."
    }
    set rows [concat [list [list "Power, VDD and VSS" $unmeasured --] [list "SRAM share" $unmeasured --] \
                           [list "Registers" $unmeasured --] [list "Clock network" $unmeasured --] \
                           [list "Other logic" $unmeasured --] [list "Leakage, TT" $unmeasured --] \
                           [list "Static drop, VDD" $unmeasured --] [list "Static drop, VSS" $unmeasured --]] $leakage]
} else {
    set measured [dict get $power figures]
    set total    [dict get $measured power_mw]
    set macros   [dict get $measured macro_power_mw]
    set origin  "sign-off, $run"
    set conditions ""
    foreach item [dict get $power checks power items] {
        if {[dict get $item name] eq "total"} {
            regexp {on the run (\S+), mode (\S+), corner (\S+)} [dict get $item text] -> workload mode corner
            set conditions [format "the run %s of the testbench at a period of %.3f ns, mode %s, corner %s" $workload $power_period $mode $corner]
        }
    }
    if {$conditions eq ""} {
        fail "the sign-off report gives no workload for its power"
    }
    set volts [expr {[dict get $measured ir_drop_mv] / [dict get $measured ir_drop_pct] / 10.0}]
    set rows [list [list "Power, VDD and VSS" [format "%.1f mW, %.1f mA at %.2f V" $total [expr {$total / $volts}] $volts] $origin] \
                   [list "SRAM share" [format "%.1f mW, %.0f%%" $macros [expr {100.0 * $macros / $total}]] $origin]]
    foreach {label figure} {"Registers" sequential_power_mw "Clock network" clock_power_mw \
                            "Other logic" combinational_power_mw "Leakage, TT" leakage_power_mw} {
        if {![dict exists $measured $figure]} {
            fail "the sign-off report gives no $figure"
        }
        lappend rows [list $label [format "%.2f mW" [dict get $measured $figure]] $origin]
    }
    foreach item [dict get $power checks ir items] {
        if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
            if {![regexp {^([0-9.]+) % .*, ([0-9.]+) mV at} [dict get $item text] -> percent millivolts]} {
                fail "unparsed drop of $net: [dict get $item text]"
            }
            lappend rows [list "Static drop, $net" [format "%.2f%%, %.1f mV" $percent $millivolts] $origin]
        }
    }
    set rows [concat $rows $leakage]
    set source "Power and drop come from the sign-off checks power and ir on the layout of $run, for $conditions."
}
set tables(power) "[sentence "$source The figures are given in the table below."]\n\n[table {Figure Value Source} $rows]"

# --------------------------------------------------------------
# Document
# --------------------------------------------------------------

set output {}
set name ""
foreach line [split [read_text $document] \n] {
    if {[regexp {^\.\. generated table: (\S+)$} $line -> name]} {
        if {![info exists tables($name)]} {
            fail "$document asks for an unknown table $name"
        }
        lappend output $line "" $tables($name) ""
        set written($name) 1
        continue
    }
    if {$name ne ""} {
        if {$line eq ".. end of generated table"} {
            lappend output $line
            set name ""
        }
        continue
    }
    lappend output $line
}
if {$name ne ""} {
    fail "$document: table $name has no end"
}
foreach name [array names tables] {
    if {![info exists written($name)]} {
        fail "$document has no place for table $name"
    }
}
set handle [open $document w]
puts -nonewline $handle [join $output \n]
close $handle
puts "integration tables of $run written into $document"
