#!/usr/bin/env tclsh
# ==============================================================
# integration_tables.tcl
# Generated tables of the integration notes
# ==============================================================

# [HANDOFF_VIEW=NAME] [HANDOFF_DEF=DEF] [HANDOFF_CHAINS=REPORT] [INTEGRATION_SIGNOFF=FOLDER]
#     tclsh scripts/integration_tables.tcl HANDOFF MODEL_CHECK_TABLE DOCUMENT
#
# Each table stands between a line '.. generated table: NAME' and the
# line '.. end of generated table' in the document, and is written anew
# with the sentence that introduces it.
#
# The integration notes take power and drop from the sign-off report
# under build/ at the shortest period. With INTEGRATION_SIGNOFF, the
# folder of a 1,066 MHz sign-off whose 1,200 MHz twin ends in _1200, the
# tables of a datasheet are written instead: power, drop and the model
# check at both grades, the 1,066 MHz check in the model check's folder
# with _1066 appended, and the views by name.

package require json

if {[llength $argv] != 3} {
    puts stderr "usage: integration_tables.tcl HANDOFF MODEL_CHECK_TABLE DOCUMENT"
    exit 2
}
lassign $argv handoff model_table document
set design anchovy_wlb
set view   $design
set chains build/flow/clock/reports/scan_chains.txt
set layout build/flow/final/$design.def
if {[info exists ::env(HANDOFF_VIEW)]} {
    set view $::env(HANDOFF_VIEW)
}
if {[info exists ::env(HANDOFF_CHAINS)]} {
    set chains $::env(HANDOFF_CHAINS)
}
if {[info exists ::env(HANDOFF_DEF)]} {
    set layout $::env(HANDOFF_DEF)
}
set datasheet [info exists ::env(INTEGRATION_SIGNOFF)]
if {$datasheet} {
    set signoff $::env(INTEGRATION_SIGNOFF)
    set required {outline pins supply model grades views}
} else {
    set required {outline pins supply clocks arrivals chains model power}
}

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

set lef [read_text $handoff/$view.lef]
if {![regexp {routed layout of (run \S+)} $lef -> run]} {
    fail "$handoff/$view.lef names no run"
}
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    fail "$handoff/$view.lef has no size"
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

set rows [list [list Outline [format "%.3f x %.3f um" $width $height]] \
               [list Area [format "%s um2" [number [expr {$width * $height}]]]]]

# The datasheet adds the core, the extent of the rows of the layout.
if {$datasheet} {
    if {![file readable $layout]} {
        fail "$layout is missing"
    }
    set text [exec grep -E {^(UNITS|ROW) } $layout]
    if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;$} $text -> def_units]} {
        fail "$layout gives no units"
    }
    set rows_found [regexp -all -line -inline {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $text]
    set levels [lsort -integer -unique [lmap {-> x y count step} $rows_found {set y}]]
    if {[llength $levels] < 2} {
        fail "$layout has fewer than two rows"
    }
    set left   [tcl::mathfunc::min {*}[lmap {-> x y count step} $rows_found {set x}]]
    set right  [tcl::mathfunc::max {*}[lmap {-> x y count step} $rows_found {expr {$x + $count * $step}}]]
    set bottom [lindex $levels 0]
    set top    [expr {[lindex $levels end] + [lindex $levels 1] - [lindex $levels 0]}]
    set core_width  [expr {($right - $left) / double($def_units)}]
    set core_height [expr {($top - $bottom) / double($def_units)}]
    set margins [lsort -unique [lmap value [list $left $bottom [expr {$width * $def_units - $right}] [expr {$height * $def_units - $top}]] {
        format %.3f [expr {$value / double($def_units)}]
    }]]
    lappend rows [list Core [format "%.3f x %.3f um" $core_width $core_height]] \
                 [list "Core area" [format "%s um2" [number [expr {$core_width * $core_height}]]]] \
                 [list "Core margin" "[join $margins {, }] um"]
}
lappend rows [list "Signal pins" $signal_count] \
    [list "Pin depth" [format "%.3f um" [expr {[lindex [dict get $pins clk_core] 0 3] - [lindex [dict get $pins clk_core] 0 1]}]]] \
    [list "Closed layers" [join [lsort -dictionary [lsort -unique [regexp -all -inline {M[0-9]} [string range $lef [string first "  OBS" $lef] end]]]] ", "]]
set tables(outline) "[sentence "The outline of $run is given in the table below."]\n\n[table {Item Value} $rows]"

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

# Chains, in the integration notes only
if {"chains" in $required} {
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
}

# --------------------------------------------------------------
# Model check
# --------------------------------------------------------------

# Largest difference of each check and corner among the rows that
# passed, with the counts of rows and misses
proc model_figures {file} {
    set checks {}
    set misses 0
    set total 0
    foreach line [split [read_text $file] \n] {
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
        fail "$file holds no row"
    }
    return [list $checks $total $misses]
}

# The datasheet gives both grades, the 1,066 MHz check in the twin
# folder of the model check with _1066 appended.
set model_tables [list $model_table]
if {$datasheet} {
    lappend model_tables [file dirname $model_table]_1066/[file tail $model_table]
}
set grade_checks {}
set counts {}
foreach file $model_tables {
    lassign [model_figures $file] checks total misses
    lappend grade_checks $checks
    lappend counts [list $total $misses]
}
set names {setup "Input setup" hold "Input hold" out_max "Clock to output, late" out_min "Clock to output, early"}
set rows {}
dict for {check name} $names {
    set row [list $name]
    foreach checks $grade_checks {
        foreach corner {slow fast} {
            set value --
            if {[dict exists $checks [list $check $corner]]} {
                set value [format %+.2f [dict get $checks [list $check $corner]]]
            }
            lappend row $value
        }
    }
    lappend rows $row
}
if {$datasheet} {
    lassign $counts grade_1200 grade_1066
    set tables(model) "[sentence "The model check of $run compared [lindex $grade_1200 0] figures with the constraints of the 1,200 MHz grade and found [lindex $grade_1200 1] misses, and [lindex $grade_1066 0] figures with those of the 1,066 MHz grade and found [lindex $grade_1066 1] misses. The largest differences, model less block, are given in ps in the table below."]\n\n[table {Figure "1,200 MHz, SS" "1,200 MHz, FF" "1,066 MHz, SS" "1,066 MHz, FF"} $rows]"
} else {
    lassign [lindex $counts 0] total misses
    set tables(model) "[sentence "The model check of $run compared $total figures and found $misses misses. The largest differences, model less block, are given in ps in the table below."]\n\n[table {Figure SS FF} $rows]"
}

# --------------------------------------------------------------
# Power and drop
# --------------------------------------------------------------

if {![file readable $layout]} {
    fail "$layout is missing"
}
set digest [lindex [exec sha256sum $layout] 0]

# A report judged this layout when a final DEF among its inputs has the
# DEF's checksum, whatever folder the views were written from, and its
# die is the outline of the views. The derivative's sign-off also reads
# the eight-bank block's final DEF for its frozen slot, so the checksum
# alone does not tell the designs apart.
proc judged {content} {
    foreach key {inputs {figures die_width_um} {figures die_height_um}} {
        if {![dict exists $content {*}$key]} {
            return 0
        }
    }
    if {abs([dict get $content figures die_width_um] - $::width) > 0.0005 ||
        abs([dict get $content figures die_height_um] - $::height) > 0.0005} {
        return 0
    }
    dict for {file value} [dict get $content inputs] {
        if {[string match "build/flow*/final/$::design.def" $file] && $value eq $::digest} {
            return 1
        }
    }
    return 0
}

proc has_power {content} {
    expr {[dict exists $content figures power_mw] && [dict exists $content checks ir items]}
}

# Figures of one sign-off report by label, and the conditions of its
# power run
proc measured {report content} {
    set figures [dict get $content figures]
    foreach figure {power_mw macro_power_mw sequential_power_mw clock_power_mw combinational_power_mw leakage_power_mw
                    ir_drop_mv ir_drop_pct period_ns} {
        if {![dict exists $figures $figure]} {
            fail "$report gives no $figure"
        }
    }
    set total  [dict get $figures power_mw]
    set macros [dict get $figures macro_power_mw]
    set volts  [expr {[dict get $figures ir_drop_mv] / [dict get $figures ir_drop_pct] / 10.0}]
    set values [dict create \
        "Power, VDD and VSS" [format "%.1f mW, %.1f mA at %.2f V" $total [expr {$total / $volts}] $volts] \
        "SRAM share"         [format "%.1f mW, %.0f%%" $macros [expr {100.0 * $macros / $total}]]]
    foreach {label figure} {"Registers" sequential_power_mw "Clock network" clock_power_mw \
                            "Other logic" combinational_power_mw "Leakage, TT" leakage_power_mw} {
        dict set values $label [format "%.2f mW" [dict get $figures $figure]]
    }
    foreach item [dict get $content checks ir items] {
        if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
            if {![regexp {^([0-9.]+) % .*, ([0-9.]+) mV at} [dict get $item text] -> percent millivolts]} {
                fail "unparsed drop of $net: [dict get $item text]"
            }
            dict set values "Static drop, $net" [format "%.2f%%, %.1f mV" $percent $millivolts]
        }
    }
    set conditions {}
    foreach item [dict get $content checks power items] {
        if {[dict get $item name] eq "total"} {
            regexp {on the run (\S+), mode (\S+), corner (\S+)} [dict get $item text] -> workload mode corner
            set conditions [list $workload $mode $corner]
        }
    }
    if {$conditions eq {}} {
        fail "$report gives no workload for its power"
    }
    return [list $values $conditions]
}

set power_labels {"Power, VDD and VSS" "SRAM share" "Registers" "Clock network" "Other logic" "Leakage, TT"
                  "Static drop, VDD" "Static drop, VSS"}
set leakage_ss [expr {[set corner_slow::leakage_watts] * 1e3}]
set leakage_ff [expr {[set corner_fast::leakage_watts] * 1e3}]
set unmeasured "not yet measured"

if {!$datasheet} {
    # The sign-off reports under build/ with power and drop figures that
    # judged the DEF of these views; of those, the one at the shortest
    # period, the grade that the power budget is set at.
    set reports {}
    foreach pattern {build/*/report.json build/*/*/report.json build/*/*/*/report.json} {
        foreach report [glob -nocomplain $pattern] {
            lappend reports $report
        }
    }
    set power {}
    set others 0
    foreach report [lsort $reports] {
        if {[catch {json::json2dict [read_text $report]} content]} {
            fail "$report: $content"
        }
        if {![has_power $content]} continue
        if {![judged $content]} {
            incr others
            continue
        }
        if {![dict exists $content figures period_ns]} {
            fail "$report gives no period"
        }
        set period [dict get $content figures period_ns]
        if {$power eq {} || $period < $power_period} {
            set power $content
            set power_report $report
            set power_period $period
        }
    }

    set leakage [list [list "Leakage, SS" [format "%.2f mW" $leakage_ss] "model, $run"] \
                      [list "Leakage, FF" [format "%.2f mW" $leakage_ff] "model, $run"]]
    if {$power eq {} && $others} {
        set source "The sign-off reports with power figures under build/ judged another layout, so power and drop are not yet measured on $run."
    }
    if {$power eq {}} {
        if {![info exists source]} {
            set source "No sign-off report with power figures lies under build/, so power and drop are not yet measured on $run."
        }
        set rows [concat [lmap label $power_labels {list $label $unmeasured --}] $leakage]
    } else {
        lassign [measured $power_report $power] values conditions
        set rows {}
        dict for {label value} $values {
            lappend rows [list $label $value "sign-off, $run"]
        }
        set rows [concat $rows $leakage]
        lassign $conditions workload mode corner
        set conditions [format "the run %s of the testbench at a period of %.3f ns, mode %s, corner %s" $workload $power_period $mode $corner]
        set source "Power and drop come from the sign-off checks power and ir on the layout of $run, for $conditions."
    }
    set tables(power) "[sentence "$source The figures are given in the table below."]\n\n[table {Figure Value Source} $rows]"
} else {
    # One report for each grade, the 1,200 MHz grade in the twin folder.
    # A report that is missing or judged another layout leaves its grade
    # not yet measured.
    set columns {}
    set notes {}
    set runs {}
    foreach {grade folder megahertz} [list "1,200 MHz" ${signoff}_1200 1200 "1,066 MHz" $signoff 1066] {
        set report $folder/report.json
        set values {}
        if {![file exists $report]} {
            lappend notes "The sign-off report of the $grade grade ($report) does not exist yet, so its figures are not yet measured."
        } else {
            if {[catch {json::json2dict [read_text $report]} content]} {
                fail "$report: $content"
            }
            if {![has_power $content]} {
                fail "$report has no power and drop figures"
            }
            if {![judged $content]} {
                lappend notes "The sign-off report of the $grade grade ($report) judged another layout, so its figures are not yet measured on $run."
            } else {
                if {![dict exists $content verdict]} {
                    fail "$report gives no verdict"
                }
                set period [dict get $content figures period_ns]
                if {round(1000.0 / $period) != $megahertz} {
                    fail "$report signs off a period of $period ns, not the $grade grade"
                }
                lassign [measured $report $content] values conditions
                lassign $conditions workload mode corner
                lappend runs "The $grade figures come from the run $workload of the testbench, mode $mode, corner $corner, in a sign-off whose verdict was [dict get $content verdict]."
            }
        }
        lappend columns $values
    }
    set rows {}
    foreach label $power_labels {
        set row [list $label]
        foreach values $columns {
            lappend row [expr {[dict exists $values $label] ? [dict get $values $label] : $unmeasured}]
        }
        lappend rows $row
    }
    lappend rows [list "Leakage, SS" {*}[lrepeat 2 [format "%.2f mW" $leakage_ss]]] \
                 [list "Leakage, FF" {*}[lrepeat 2 [format "%.2f mW" $leakage_ff]]]
    set source ""
    if {[llength $runs]} {
        set source "Power and drop come from the sign-off checks power and ir on the layout of $run. [join $runs { }]"
    }
    set source [string trim "$source [join $notes { }] The leakage at SS and FF is that of the timing models and is the same at both grades."]
    set tables(grades) "[sentence "$source The figures are given in the table below."]\n\n[table {Figure "1,200 MHz" "1,066 MHz"} $rows]"
}

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

proc head_of {file size} {
    if {![file readable $file]} {
        fail "$file is missing"
    }
    set handle [open $file r]
    set text [read $handle $size]
    close $handle
    return $text
}

# Each view with the name that it carries, read from the view itself.
# The GDS top cell is taken from the check that read it back.
if {"views" in $required} {
    set gds_log $handoff/logs/gds.log
    if {![regexp -line "^PASS gds_view \\S+: top cell (\\S+)," [head_of $gds_log 10000] -> top_cell]} {
        fail "$gds_log holds no passed check of the GDS"
    }
    if {![regexp -line {^MACRO (\S+)$} $lef -> macro]} {
        fail "$handoff/$view.lef names no macro"
    }
    set rows [list [list "``$view.lef``" Abstract "macro $macro"] [list "``$view.gds``" Layout "top cell $top_cell"]]
    foreach {suffix content} {v Netlist pg.v "Netlist with supply pins"} {
        if {![regexp {^module (\S+) \(} [head_of $handoff/$view.$suffix 1000] -> module]} {
            fail "$handoff/$view.$suffix has no module"
        }
        lappend rows [list "``$view.$suffix``" $content "module $module"]
    }
    foreach {corner process} {slow SS fast FF} {
        set text [head_of $handoff/$view.$corner.lib 10000000]
        if {![regexp -line {^library \((\S+)\) \{$} $text -> library] || ![regexp -line {^  cell \("(\S+)"\) \{$} $text -> cell]} {
            fail "$handoff/$view.$corner.lib has no library or cell"
        }
        lappend rows [list "``$view.$corner.lib``" "Timing model, $process" "library $library, cell $cell"]
    }
    foreach {corner process} {slow SS fast FF} {
        if {![regexp -line {^\*DESIGN "(\S+)"$} [head_of $handoff/$view.$corner.spef 1000] -> spef_design]} {
            fail "$handoff/$view.$corner.spef names no design"
        }
        lappend rows [list "``$view.$corner.spef``" "Parasitics, $process" "design $spef_design"]
    }
    foreach {mode content} {func "Constraints, 1,200 MHz" func_1066 "Constraints, 1,066 MHz" shift "Constraints, scan shift"} {
        foreach {corner process} {slow SS fast FF} {
            head_of $handoff/$view.$mode.$corner.sdc 100
            lappend rows [list "``$view.$mode.$corner.sdc``" "$content, $process" --]
        }
    }
    head_of $handoff/$view.trunk.txt 100
    lappend rows [list "``$view.trunk.txt``" "Trunk report, SS" --]
    set tables(views) "[sentence "The views of $run are written by ``make handoff`` into ``$handoff`` and are listed in the table below with the names that they carry."]\n\n[table {File Content Name} $rows]"
}

# --------------------------------------------------------------
# Document
# --------------------------------------------------------------

set output {}
set name ""
foreach line [split [read_text $document] \n] {
    if {[regexp {^\.\. generated table: (\S+)$} $line -> name]} {
        if {$name ni $required || ![info exists tables($name)]} {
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
foreach name $required {
    if {![info exists written($name)]} {
        fail "$document has no place for table $name"
    }
}
set handle [open $document w]
puts -nonewline $handle [join $output \n]
close $handle
puts "integration tables of $run written into $document"
