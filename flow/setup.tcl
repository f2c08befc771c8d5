# ==============================================================
# setup.tcl
# Kit, libraries and stage procedures
# ==============================================================

source flow/settings.tcl

# The stages of another build, such as an earlier run kept aside, are read from
# FLOW_BUILD.
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# Options that the layout tool adds to OpenROAD's commands, by step, from
# the hook file that the make include names
set flow_hooks {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc hook_options {step} {
    if {[dict exists $::flow_hooks $step]} {
        return [dict get $::flow_hooks $step]
    }
    return {}
}

# --------------------------------------------------------------
# Kit
# --------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef

# Every stage times the slow and the fast corner, each with the cell
# Liberty of its process and the one view of the SRAMs. FLOW_CORNER keeps
# a single corner, for the timing views of the block.
set lib_corners $corners
if {[info exists ::env(FLOW_CORNER)]} {
    set lib_corners [dict filter $corners key $::env(FLOW_CORNER)]
}
define_corners {*}[dict keys $lib_corners]
dict for {corner process} $lib_corners {
    set corner_libs($corner) {}
    foreach vt $vts {
        foreach {group date} $lib_groups {
            lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date
        }
    }
    lappend corner_libs($corner) $lib_dir/$bank_master.lib $lib_dir/$hold_master.lib
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}

# --------------------------------------------------------------
# Stage procedures
# --------------------------------------------------------------

proc stage_dir {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir/reports
    return $dir
}

proc load_stage {stage} {
    read_db $::build_dir/$stage/$::design.odb
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$::design.odb
    write_def $dir/$::design.def
}

# Reads a constraint file. A constraint that matches nothing stops the
# flow.
proc read_constraints {file args} {
    utl::teeStringBegin
    read_sdc {*}$args $file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\] [^\n]* not found\.} $log]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist: [join $unmatched {, }]"
    }
}

# Timing of the functional mode with wire values of the platform.
proc read_timing {} {
    read_constraints constraints/func.sdc -mode func
    set_dont_use $::dont_use
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

# The shift mode beside the functional one, at every corner, so that
# repairs also see the scan paths and the shift clock. Its scenes must
# exist before parasitics are read or estimated, which otherwise reach
# only the scenes of the functional mode.
proc define_shift_scenes {} {
    if {[info exists ::shift_scenes]} return
    set_mode func
    set_mode shift
    foreach corner [dict keys $::lib_corners] {
        define_scene shift_$corner -mode shift -liberty $::corner_libs($corner)
    }
    set_mode func
    set ::shift_scenes 1
}

# The port budgets count from the mean clock arrival at the time the
# constraints are read, so they are read after the parasitics.
proc read_shift_mode {} {
    define_shift_scenes
    read_constraints constraints/shift.sdc -mode shift
}

proc report_stage_timing {stage} {
    set dir [stage_dir $stage]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1 > $dir/reports/setup_paths.txt
    report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint \
        -digits 1 -format end > $dir/reports/setup_ends.txt
    set enables [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {get_pins [get_full_name $gate]/ENA}]
    report_checks -path_delay max -to $enables -group_path_count 20 -unique_paths_to_endpoint \
        -digits 1 -format end > $dir/reports/gate_enables.txt
    report_wns -digits 1 > $dir/reports/wns.txt
    report_tns -digits 1 > $dir/reports/tns.txt
    report_clock_min_period > $dir/reports/min_period.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/reports/electrical.txt
    report_design_area > $dir/reports/area.txt
}

# Cells that no group holds but that stand inside a region box join that
# region's group, since the regions are fences. Clock, repair and hold
# buffers are made outside every group, and legalization would otherwise
# push those inside a fence out of it.
proc join_regions {} {
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $fences {
            lassign $fence group x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# Ports held by case analysis carry no timing, so repairs leave their nets
# without regard to slew. scan_en reaches an SE pin on every scan flop, so
# the design is repaired once more with these ports free, and the
# constraints are read again.
proc repair_static_nets {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::static_slew_margin
    read_timing
}

# Every port that switches gets a buffer of its own. The scan chain ends
# were stitched after the port buffers were placed, so scan_in and
# scan_out meet their gates directly. Clock ports stay with their muxes.
proc buffer_open_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $clock_ports} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]

        # The scan gates are held against repair, which would also refuse
        # this buffer, so they are released for the insertion alone.
        set held [lmap iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} { $iterm getInst } else continue
        }]
        foreach inst $held {
            $inst setDoNotTouch 0
        }
        insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        incr count
    }
    return $count
}

# Fails on an endpoint that no clock or exception constrains, a register
# pin without a clock, a combinational loop or a lost generated clock. An
# endpoint that only a set_max_delay bounds, such as a synchronizer fed by
# a reset pin, counts as constrained.
proc check_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set loose {}
    set kind ""
    foreach line [split $report \n] {
        if {[regexp {^\S} $line]} {
            set kind [expr {[string match "*unconstrained endpoint*" $line] ? "endpoint" : "other"}]
            if {$kind eq "other" && [string trim $line] ne ""} {
                lappend loose $line
            }
        } elseif {[string trim $line] ne ""} {
            set name [string trim $line]
            if {$kind eq "endpoint"} {
                with_output_to_variable bounded {
                    report_checks -to [get_pins $name] -format end
                }
                if {[regexp {\((MET|VIOLATED)\)} $bounded]} continue
            }
            lappend loose $name
        }
    }
    if {[llength $loose]} {
        puts $report
        error "constraints leave [llength $loose] items untimed: [join [lrange $loose 0 9] {, }]"
    }
}

# Fails on a supply pin of any cell or macro that is on no supply net.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on a supply net: [join [lrange $open 0 9] {, }]"
    }
}

# Router violations at a cell's pins are cleared by spreading the cells
# of each violation and routing their nets again, since routing the same
# nets again on the same places left them as they were (derivative, run
# 35). Returns the violations left in the report.
proc count_route_violations {report} {
    regexp -all -line {^\s*violation type} [exec cat $report]
}

proc repair_route_violations {report rounds} {
    set block [ord::get_db_block]
    set violations [count_route_violations $report]
    for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
        set text [exec cat $report]
        set insts {}
        foreach {all name} [regexp -all -inline {inst:(\S+)} $text] {
            lappend insts [$block findInst $name]
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
            foreach iterm [[$block findNet $name] getITerms] {
                lappend insts [$iterm getInst]
            }
        }
        set insts [lsearch -all -inline -not -exact [lsort -unique $insts] NULL]
        set cells [lmap inst $insts {
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            sta::db_to_sta_inst $inst
        }]
        puts "route repair $round: $violations violations, [llength $cells] cells spread"

        remove_fillers
        global_route -start_incremental
        set_placement_padding -instances $cells -left 2 -right 2
        detailed_placement
        set_placement_padding -instances $cells -left 0 -right 0
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        filler_placement $::fill_cells
        global_connect
        detailed_route -output_drc $report \
            -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
        set violations [count_route_violations $report]
    }
    return $violations
}
