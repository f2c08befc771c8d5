# ==============================================================
# spares.tcl
# Spare cells for a later metal-only change
# ==============================================================

# Groups stand beside the registers of each clock region, with every
# input tied and every output open. The flops hang on their region's
# clock net and stay free, because the tree builder cannot clock a
# dont_touch flop; the other spares and the tie nets are dont_touch, so
# that no repair removes or buffers them.

proc spare_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "spares: [$inst getName] has no output"
}

proc spare_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }
}

# The clock net and the flops of each region: the loads of each regional
# gate's output, and the registers that CLK_CORE's clock mux drives
# directly (the ungated branch).
proc spare_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach {port name} {clk_core ungated clk_lrx lrx pclk apb} {
        set loads [spare_loads [[$block findBTerm $port] getNet]]
        if {[llength $loads] != 1} {
            error "spares: $port feeds [llength $loads] cells"
        }
        set root  [spare_output_net [[lindex $loads 0] getInst]]
        set sinks {}
        foreach iterm [spare_loads $root] {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate [$inst getName]
                if {[regexp {bank_gate\\?\[([0-9]+)\\?\]} $gate -> pair]} {
                    set region bank_pair_$pair
                } else {
                    regsub {^u_(\w+)_gate\..*$} $gate {\1} region
                }
                set net [spare_output_net $inst]
                dict set regions $region [list $net [lmap load [spare_loads $net] {$load getInst}]]
            } else {
                lappend sinks $inst
            }
        }
        dict set regions $name [list $root $sinks]
    }
    return $regions
}

proc spare_find_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
        error "spares: no master ${name}_ASAP7_75t_$::spare_vt"
    }
    return $master
}

proc insert_spare_cells {report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set regions [spare_regions]
    set handle [open $report w]
    puts $handle [format "%-14s %5s %9s %9s %6s %6s %s" region group x_um y_um cells flops fence]
    set total 0
    set flops 0
    # A pattern stands for every region that it matches, in name order.
    set groups {}
    foreach {pattern count} $::spare_groups {
        set matched [lsort -dictionary [lsearch -all -inline -glob [dict keys $regions] $pattern]]
        if {![llength $matched]} {
            error "spares: no region $pattern"
        }
        foreach region $matched {
            lappend groups $region $count
        }
    }
    foreach {region count} $groups {
        lassign [dict get $regions $region] clock_net sinks
        # The region's sinks are cut into as many runs along x as it has
        # groups, and each group stands at the median place of its run.
        set places [lsort -real -index 0 [lmap inst $sinks {
            lassign [$inst getLocation] x y
            list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst
        }]]
        if {[llength $places] < $count} {
            error "spares: region $region has [llength $places] sinks for $count groups"
        }
        for {set group 0} {$group < $count} {incr group} {
            set first [expr {$group * [llength $places] / $count}]
            set last  [expr {($group + 1) * [llength $places] / $count - 1}]
            set run   [lrange $places $first $last]
            set x [lindex [lsort -real [lmap p $run {lindex $p 0}]] [expr {[llength $run] / 2}]]
            set y [lindex [lsort -real [lmap p $run {lindex $p 1}]] [expr {[llength $run] / 2}]]
            # A group whose run lies mostly in a fence joins that fence,
            # since legalization moves cells that are not members out of it.
            set votes {}
            foreach place $run {
                set fence [[lindex $place 2] getGroup]
                if {$fence ne "NULL"} {
                    dict incr votes [$fence getName]
                }
            }
            set fence NULL
            dict for {name number} $votes {
                if {2 * $number > [llength $run]} {
                    set fence [$block findGroup $name]
                }
            }
            set prefix spare_${region}_$group
            set ties {}
            set group_insts {}
            set tie_count [dict get $::spare_group TIELOx1]
            for {set i 0} {$i < $tie_count} {incr i} {
                set tie [odb::dbInst_create $block [spare_find_master TIELOx1] ${prefix}_tie$i]
                set net [odb::dbNet_create $block ${prefix}_tie${i}_net]
                [$tie findITerm L] connect $net
                lappend ties $tie
            }
            set high [odb::dbInst_create $block [spare_find_master TIEHIx1] ${prefix}_tiehi]
            set high_net [odb::dbNet_create $block ${prefix}_tiehi_net]
            [$high findITerm H] connect $high_net
            set cells [expr {$tie_count + 1}]
            set group_flops 0
            set pin_index 0
            dict for {name number} $::spare_group {
                if {$name in {TIELOx1 TIEHIx1}} continue
                set master [spare_find_master $name]
                for {set i 0} {$i < $number} {incr i} {
                    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $name]_$i]
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                        set iterm [$inst findITerm [$mterm getName]]
                        if {[$mterm getName] eq "CLK"} {
                            $iterm connect $clock_net
                        } elseif {[$mterm getName] in {RESETN SETN}} {
                            $iterm connect $high_net
                        } else {
                            set net [[lindex $ties [expr {$pin_index % $tie_count}]] findITerm L]
                            $iterm connect [$net getNet]
                            incr pin_index
                        }
                    }
                    if {[string match DFF* $name]} {
                        incr group_flops
                    } else {
                        $inst setDoNotTouch 1
                    }
                    lappend group_insts $inst
                    incr cells
                }
            }
            foreach tie $ties {
                $tie setDoNotTouch 1
                [[$tie findITerm L] getNet] setDoNotTouch 1
            }
            $high setDoNotTouch 1
            $high_net setDoNotTouch 1
            foreach inst [concat $ties [list $high] $group_insts] {
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus PLACED
                if {$fence ne "NULL"} {
                    $fence addInst $inst
                }
            }
            set fence_name [expr {$fence eq "NULL" ? "-" : [$fence getName]}]
            puts $handle [format "%-14s %5d %9.2f %9.2f %6d %6d %s" $region $group $x $y $cells $group_flops $fence_name]
            incr total $cells
            incr flops $group_flops
        }
    }
    puts $handle "spare cells $total, of which $flops flops"
    close $handle
    return $total
}
