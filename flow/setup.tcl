# ==============================================================
# setup.tcl
# Kit, libraries and stage procedures
# ==============================================================

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $threads

# --------------------------------------------------------------
# Kit
# --------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef

foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/$bank_master.lib
read_liberty $lib_dir/$hold_master.lib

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

# Timing of the functional mode with wire values of the platform. A
# constraint that matches nothing stops the flow.
proc read_timing {} {
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\] [^\n]* not found\.} $log]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist: [join $unmatched {, }]"
    }
    set_dont_use $::dont_use
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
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
