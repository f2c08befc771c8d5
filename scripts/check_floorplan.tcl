# ==============================================================
# check_floorplan.tcl
# Floorplan, pin, grid and scan chain check
# ==============================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF set to a
# stage DEF and CHECK_STAGE to floorplan, place or macros.
source flow/settings.tcl

set stage    $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM

set failures 0

proc result {ok name detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Core as the box of the placement rows
set core_x0 1e9; set core_y0 1e9; set core_x1 -1e9; set core_y1 -1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [microns [$box xMin]])}]
    set core_y0 [expr {min($core_y0, [microns [$box yMin]])}]
    set core_x1 [expr {max($core_x1, [microns [$box xMax]])}]
    set core_y1 [expr {max($core_y1, [microns [$box yMax]])}]
}
set core_mid [expr {($core_y0 + $core_y1) / 2}]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

set bank_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        incr bank_count
    }
}
if {![dict exists $core_sizes $bank_count]} {
    result 0 outline "no fixed core size for $bank_count banks in the settings"
} else {
    lassign [dict get $core_sizes $bank_count] core_w core_h
    set die  [$block getDieArea]
    set die_w [expr {[microns [$die xMax]] - [microns [$die xMin]]}]
    set die_h [expr {[microns [$die yMax]] - [microns [$die yMin]]}]
    set core_ok [expr {abs($core_x1 - $core_x0 - $core_w) < 0.001 && abs($core_y1 - $core_y0 - $core_h) < 0.001 &&
                       abs($core_x0 - $core_margin) < 0.001 && abs($core_y0 - $core_margin) < 0.001}]
    result $core_ok outline [format "core %.3f x %.3f um at (%.3f %.3f), fixed %.3f x %.3f um" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 $core_w $core_h]
    set die_ok [expr {abs($die_w - $core_w - 2 * $core_margin) < 0.001 && abs($die_h - $core_h - 2 * $core_margin) < 0.001}]
    result $die_ok die [format "%.3f x %.3f um, %.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# --------------------------------------------------------------
# Utilization
# --------------------------------------------------------------

if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set ratio [expr {$area / $core_area}]
    result [expr {abs($ratio - $utilization) <= $utilization_tolerance}] utilization \
        [format "%.1f%% of %.0f um2, target %.0f%%" [expr {100 * $ratio}] $core_area [expr {100 * $utilization}]]
    set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
    result [expr {abs($aspect - $aspect_ratio) <= 0.05}] aspect [format "%.2f, target %.2f" $aspect $aspect_ratio]
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Pins of the SRAMs lie on one vertical edge, so the north row may only be
# mirrored about the y axis and the south row only flipped.
set allowed(north) {R0 MY}
set allowed(south) {MX R180}


set loose {}
set outside {}
set overlaps {}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set x0 [microns [$box xMin]]; set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]; set y1 [microns [$box yMax]]
    set orient [$inst getOrient]
    set row    [expr {($y0 + $y1) / 2 > $core_mid ? "north" : "south"}]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose $name
    }
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend outside "$name ($x0 $y0) ($x1 $y1)"
    }
    if {[[$inst getMaster] getName] eq $bank_master} {
        result [expr {$orient in $allowed($row)}] orientation "$name $orient in the $row row"
    } else {
        result [expr {$orient in {R0 MY MX R180}}] orientation "$name $orient"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] ||
                         [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        if {!$apart} {
            lappend overlaps "$name and [$other getName]"
        }
    }
}
result [expr {[llength $macros] > 0 && ![llength $loose]}] fixed "[llength $macros] macros[expr {[llength $loose] ? ", not fixed: [join $loose {, }]" : ""}]"
result [expr {![llength $outside]}] inside "[expr {[llength $outside] ? [join $outside {; }] : "every macro inside the core"}]"
result [expr {![llength $overlaps]}] overlap "[expr {[llength $overlaps] ? [join $overlaps {; }] : "none"}]"

# Pairs face each other over the pin channel: a macro with its pins to
# the east has a partner with its pins to the west one channel away.
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $bank_master || [$inst getOrient] ni {MY R180}} continue
    set box [$inst getBBox]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] in {R0 MX} && [$other_box yMin] == [$box yMin]
            && [microns [$other_box xMin]] - [microns [$box xMax]] > $min_pin_channel - 0.1
            && [microns [$other_box xMin]] - [microns [$box xMax]] < $pin_channel + 0.1} {
            set partner [$other getName]
        }
    }
    result [expr {$partner ne ""}] pair "[$inst getName] faces [expr {$partner eq "" ? "nothing" : $partner}]"
}

if {$stage eq "macros"} {
    puts "$failures failed"
    exit [expr {$failures > 0}]
}

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

set bare {}
foreach inst $macros {
    set box [$inst getBBox]
    set want [list [expr {max($core_x0, [microns [$box xMin]] - $macro_keepout)}] \
                   [expr {max($core_y0, [microns [$box yMin]] - $macro_keepout)}] \
                   [expr {min($core_x1, [microns [$box xMax]] + $macro_keepout)}] \
                   [expr {min($core_y1, [microns [$box yMax]] + $macro_keepout)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[microns [$area xMin]] <= [lindex $want 0] + 0.01 && [microns [$area yMin]] <= [lindex $want 1] + 0.01
            && [microns [$area xMax]] >= [lindex $want 2] - 0.01 && [microns [$area yMax]] >= [lindex $want 3] - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend bare [$inst getName]
    }
}
result [expr {![llength $bare]}] keepout "$macro_keepout um around every macro[expr {[llength $bare] ? ", missing at [join $bare {, }]" : ""}]"

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set die [$block getDieArea]
set edges {}
foreach pattern [concat $west_pins $west_clock] { lappend edges $pattern west }
foreach pattern [concat $east_pins $east_clock] { lappend edges $pattern east }
foreach pattern [concat $north_pins $north_clock] { lappend edges $pattern north }
foreach pattern $south_pins { lappend edges $pattern south }

set misplaced {}
set count 0
set top_routing [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set planned $edge
            break
        }
    }
    set placed ""
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
            if {[$box xMin] == [$die xMin]} { set placed west }
            if {[$box xMax] == [$die xMax]} { set placed east }
            if {[$box yMin] == [$die yMin]} { set placed south }
            if {[$box yMax] == [$die yMax]} { set placed north }
            if {$placed eq "north" && [microns [$box xMin]] < $core_x1 - $north_span} {
                set placed "north, west of the register corner"
            }
        }
    }
    if {$planned eq "" || $placed ne $planned} {
        lappend misplaced "$name on [expr {$placed eq "" ? "no edge" : $placed}], planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
    incr count
}
result [expr {![llength $misplaced]}] pins "$count pins[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {; }]" : ""}]"

# --------------------------------------------------------------
# Layers and power grid
# --------------------------------------------------------------

set lowest  [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
result [expr {$lowest >= 1 && $highest <= 7}] signal_layers "[join $signal_layers -]"
result [expr {$supply_layers eq {M8 M9}}] supply_layers "[join $supply_layers { and }]"

set supply_levels {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict set supply_levels [[$box getTechLayer] getName] 1
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach level [lmap shape [$wire getShapes] {expr {[$shape isVia] ? [continue] : [[$shape getTechLayer] getRoutingLevel]}}] {
                if {$level > $highest} {
                    result 0 signal_wires "[$net getName] routed above [lindex $signal_layers 1]"
                    break
                }
            }
        }
    }
}
foreach layer $supply_layers {
    result [dict exists $supply_levels $layer] mesh "$layer straps"
}

# M6 tracks left free over each bank row for the read buses
set m6 [$tech findLayer M6]
set m6_pitch [microns [$m6 getPitch]]
set m6_spacing [microns [$m6 getSpacing]]
foreach row {north south} {
    set low 1e9; set high -1e9
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        set box [$inst getBBox]
        set y0 [microns [$box yMin]]; set y1 [microns [$box yMax]]
        if {(($y0 + $y1) / 2 > $core_mid) != ($row eq "north")} continue
        set low [expr {min($low, $y0)}]; set high [expr {max($high, $y1)}]
    }
    if {$low > $high} continue
    set blocked 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} continue
                set y0 [microns [$box yMin]]; set y1 [microns [$box yMax]]
                if {$y1 <= $low || $y0 >= $high} continue
                if {[microns [$box xMax]] - [microns [$box xMin]] < [microns [$box yMax]] - [microns [$box yMin]]} continue
                set blocked [expr {$blocked + ($y1 - $y0 + 2 * $m6_spacing) / $m6_pitch}]
            }
        }
    }
    set free [expr {int(($high - $low) / $m6_pitch - $blocked)}]
    result [expr {$free >= $m6_free_tracks}] m6_tracks "$free free over the $row bank row, at least $m6_free_tracks"
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

if {$stage eq "place"} {
    suppress_message STA 1212
    foreach vt $vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
        }
    }
    read_liberty $lib_dir/$bank_master.lib
    read_liberty $lib_dir/$hold_master.lib
    read_sdc constraints/func.sdc

    set clock_of {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
        }
    }

    # Follows a net through buffers, inverters and the scan gates to the
    # scan inputs and scan outputs that it reaches.
    proc scan_loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB|AND2)} $cell]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend found {*}[scan_loads $out]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        return $found
    }

    set chained {}
    set broken {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set next  [scan_loads [$bterm getNet]]
        set clocks {}
        set length 0
        set last ""
        while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
            set inst [lindex $next 0]
            if {[dict exists $chained [$inst getName]]} {
                lappend broken "chain $chain loops at [$inst getName]"
                break
            }
            dict set chained [$inst getName] $chain
            dict set clocks [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "none"}] 1
            set last $inst
            incr length
            set next [scan_loads [[$inst findITerm QN] getNet]]
        }
        if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
            lappend broken "chain $chain ends at [expr {[llength $next] ? [join $next ,] : "nothing"}]"
        }
        if {[dict size $clocks] != 1} {
            lappend broken "chain $chain spans [join [dict keys $clocks] {, }]"
        }
        lappend lengths $length
    }
    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            incr unchained
        }
    }
    result [expr {![llength $broken]}] chains "$scan_chains chains of [join $lengths { }] flops[expr {[llength $broken] ? ": [join $broken {; }]" : ""}]"
    result [expr {$unchained == 0}] chained "$unchained scan flops outside the chains"
}

puts "$failures failed"
exit [expr {$failures > 0}]
