# ==============================================================
# scan.tcl
# Scan flop swap and chain stitching by placement
# ==============================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage.
# The two share D, CLK and QN, and SE goes to scan_en. The instance keeps
# its name and region, so that the register still pairs with the RTL.
proc swap_scan_flops {} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
        set scan_en [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $scan_en
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $inst_name]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }
    return $swapped
}

# Scan flops by clock domain of the functional mode, as {clock {inst ..}}.
proc scan_domains {} {
    set domains {}
    set seen {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            dict lappend domains [get_name $clock] $inst
            dict lappend seen [$inst getName] [get_name $clock]
        }
    }
    dict for {name clocks} $seen {
        if {[llength $clocks] > 1} {
            error "scan flop $name is clocked by [join $clocks { and }]"
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            error "scan flop [$inst getName] has no clock"
        }
    }
    return $domains
}

# Instances in serpentine order over horizontal strips of the given height.
proc serpentine {insts strip} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($strip * $dbu))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
}

# Chains per domain in proportion to its flops, at least one each.
proc share_chains {domains total} {
    set flops 0
    dict for {clock insts} $domains {
        incr flops [llength $insts]
    }
    set shares {}
    set given 0
    dict for {clock insts} $domains {
        set exact [expr {double($total - [dict size $domains]) * [llength $insts] / $flops}]
        dict set shares $clock [expr {1 + int($exact)}]
        lappend remainders [list [expr {$exact - int($exact)}] $clock]
        incr given [expr {1 + int($exact)}]
    }
    foreach entry [lsort -real -decreasing -index 0 $remainders] {
        if {$given >= $total} break
        dict incr shares [lindex $entry 1]
        incr given
    }
    return $shares
}

# True when the flop loads data launched in another clock domain, as the
# first stage of a synchronizer does.
proc loads_other_domain {inst clock_of} {
    set pin [get_pins [$inst getName]/D]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[$start is_top_level_port]} continue
        set name [[sta::sta_to_db_inst [$start instance]] getName]
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# A two-input AND of a net and scan_en, placed on the given flop. Timing
# repair must not fold it into other logic, as the chain check follows it.
proc scan_gate {name input output flop} {
    set block   [ord::get_db_block]
    set gate    [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_gate_cell] $name]
    $gate setLocation {*}[$flop getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $output
    $gate setDoNotTouch 1
}

# Removes a cell that drove a tied scan output, and the tie cell behind
# it once that drives nothing else.
proc remove_driver {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
    }]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# The clock gate that drives a flop's clock pin, or an empty name
proc scan_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Stitches the chains by placement, each inside one clock domain. Both
# chain ends pass an AND with scan_en, so that scan_in and scan_out stay
# quiet and constant in the functional mode.
proc stitch_scan_chains {report} {
    set block   [ord::get_db_block]
    set domains [scan_domains]
    set shares  [share_chains $domains $::scan_chains]
    set clock_of {}
    dict for {clock insts} $domains {
        foreach inst $insts {
            dict set clock_of [$inst getName] $clock
        }
    }

    set handle [open $report w]
    puts $handle [format "%-6s %-9s %6s  %s" chain clock flops "first / last"]
    set chain 0
    foreach clock [lsort [dict keys $domains]] {
        # Flops behind one clock gate are stitched together, one gate
        # after the other. Hops between the subtrees of the receive
        # FIFO's slot gates, which lie up to 28 ps apart, took 1,627 hold
        # buffers on the slot registers' scan inputs.
        set behind {}
        foreach inst [dict get $domains $clock] {
            dict lappend behind [scan_gate_of $inst] $inst
        }
        set ordered {}
        foreach gate [lsort [dict keys $behind]] {
            lappend ordered {*}[serpentine [dict get $behind $gate] $::scan_strip]
        }
        set count   [dict get $shares $clock]
        set length  [expr {double([llength $ordered]) / $count}]
        for {set part 0} {$part < $count} {incr part} {
            set flops [lrange $ordered [expr {int(round($part * $length))}] [expr {int(round(($part + 1) * $length)) - 1}]]

            # The chain must not end on a synchronizer's first stage.
            for {set back 1} {$back <= [llength $flops]} {incr back} {
                if {![loads_other_domain [lindex $flops end-[expr {$back - 1}]] $clock_of]} break
            }
            if {$back > 1} {
                set last  [lindex $flops end-[expr {$back - 1}]]
                set flops [concat [lreplace $flops end-[expr {$back - 1}] end-[expr {$back - 1}]] [list $last]]
            }

            set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set first_in [odb::dbNet_create $block scan_chain_${chain}_in]
            scan_gate scan_in_gate_$chain $scan_in $first_in [lindex $flops 0]
            set previous $first_in
            foreach inst $flops {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
                    [$inst findITerm QN] connect $previous
                }
            }

            set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
            foreach iterm [$scan_out getITerms] {
                if {[$iterm isOutputSignal]} {
                    remove_driver [$iterm getInst]
                }
            }
            scan_gate scan_out_gate_$chain $previous $scan_out [lindex $flops end]

            puts $handle [format "%-6d %-9s %6d  %s / %s" $chain $clock [llength $flops] \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]
            incr chain
        }
    }
    close $handle
    return $chain
}

# --------------------------------------------------------------
# Stitching by clock leaf
# --------------------------------------------------------------

# The registers of a chain in shift order, from its scan_in gate to its
# scan_out gate. Placement repair may have put buffers or inverter pairs
# on the hops, which are returned as well.
proc chain_flops {chain} {
    set block  [ord::get_db_block]
    set net    [[[$block findInst scan_in_gate_$chain] findITerm Y] getNet]
    set out    [$block findInst scan_out_gate_$chain]
    set flops  {}
    set repeaters {}
    while {1} {
        set front [list $net]
        set next ""
        set seen {}
        while {[llength $front] && $next eq ""} {
            set further {}
            foreach candidate $front {
                foreach iterm [$candidate getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI" || $inst eq $out} {
                        set next $iterm
                        break
                    }
                    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                        && [lsearch -exact $seen $inst] < 0} {
                        lappend seen $inst
                        lappend further [[$inst findITerm Y] getNet]
                    }
                }
                if {$next ne ""} break
            }
            set front $further
        }
        if {$next eq ""} {
            error "scan chain $chain ends at [$net getName] without reaching scan_out_gate_$chain"
        }
        foreach inst $seen {
            if {[lsearch -exact $repeaters $inst] < 0} {
                lappend repeaters $inst
            }
        }
        if {[$next getInst] eq $out} break
        if {[llength $flops] > 100000} {
            error "scan chain $chain does not end"
        }
        lappend flops [$next getInst]
        set net [[[$next getInst] findITerm QN] getNet]
    }
    list $flops $repeaters
}

# Removes repeaters that drive nothing, and those behind them that are
# left without loads in turn.
proc remove_idle_repeaters {repeaters} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $repeaters {
            if {[lsearch -exact $::removed_repeaters $inst] >= 0} continue
            set output [[$inst findITerm Y] getNet]
            set loads 0
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                incr loads [llength [$output getBTerms]]
            }
            if {$loads} continue
            lappend ::removed_repeaters $inst
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# After the clock tree, each chain keeps its registers and both ends and
# is stitched again leaf by leaf, the leaves in falling order of their
# mean clock arrival, so that every hop launches on the same leaf or a
# later one than it captures on. Hops then need no hold cells for clock
# skew, at the cost of longer scan wires, which shift timing can afford.
proc stitch_by_leaves {placed_report report} {
    set block [ord::get_db_block]
    set clocks {}
    set handle [open $placed_report r]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        dict set clocks [lindex $line 0] [lindex $line 1]
    }
    close $handle
    set handle [open $report w]
    puts $handle [format "%-6s %-9s %6s  %s" chain clock flops "first / last"]
    set hops 0
    set all_repeaters {}
    for {set chain 0} {[$block findInst scan_in_gate_$chain] ne "NULL"} {incr chain} {
        lassign [chain_flops $chain] flops repeaters
        lappend all_repeaters {*}$repeaters
        set last  [lindex $flops end]
        set leaves {}
        foreach inst [lrange $flops 0 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set keyed {}
        dict for {leaf insts} $leaves {
            set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]
            lappend keyed [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $insts]
        }
        set ordered {}
        foreach entry [lsort -real -decreasing -index 0 $keyed] {
            lappend ordered {*}[lindex $entry 1]
        }
        lappend ordered $last
        incr hops [llength $keyed]

        set previous [[[$block findInst scan_in_gate_$chain] findITerm Y] getNet]
        foreach inst $ordered {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set out_gate [$block findInst scan_out_gate_$chain]
        $out_gate setDoNotTouch 0
        [$out_gate findITerm A] disconnect
        [$out_gate findITerm A] connect $previous
        $out_gate setDoNotTouch 1

        puts $handle [format "%-6d %-9s %6d  %s / %s" $chain [dict get $clocks $chain] \
            [llength $ordered] [[lindex $ordered 0] getName] [$last getName]]
    }
    close $handle
    set ::removed_repeaters {}
    set removed [remove_idle_repeaters $all_repeaters]
    return [list $chain $hops $removed]
}
