# ==============================================================
# eco.tcl
# Clock pads and timing repair on the routed database
# ==============================================================

source flow/setup.tcl
source scripts/balance_clock.tcl

load_stage route
set ::clock_tree_built 1
set dir   [stage_dir eco]
set block [ord::get_db_block]

# Timing on the parasitics that the route stage extracted. Extraction in
# this session would drop the patches of the router from the database.
source $platform/setRC.tcl
read_spef $build_dir/route/$design.spef
read_timing

# --------------------------------------------------------------
# Clock pads on extracted wires
# --------------------------------------------------------------

# The clock stage padded the trunk and the regions on placement
# estimates, so a padded branch can come out later than the one it was
# padded to. Pads are taken out again in two steps. In front of the gates,
# a pad goes where its gate sees the clock more than trunk_aim after the
# earliest gate, unless that would bring it more than twice trunk_aim
# before. Below the gates, the regions without pads there are the deepest
# and set the line, their latest leaf. A pad goes where a region's latest
# leaf lies above that line, unless that would bring the region more than
# twice region_aim below it. Only the functional mode is loaded here, so
# the arrivals are those of CLK_CORE.
proc is_pad {inst} {
    string match clock_pad_* [$inst getName]
}

proc gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc clock_input {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm A]
    }
    return $pin
}

# Pads in front of a gate, the nearest first
proc trunk_pads {gate} {
    set pads {}
    set driver [[net_driver [[clock_input $gate] getNet]] getInst]
    while {[is_pad $driver]} {
        lappend pads $driver
        set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
    }
    return $pads
}

# Pads below a gate, the last one first
proc region_pads {gate} {
    set pads {}
    set net [gate_output $gate]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { $iterm getInst } else continue
        }]
        if {[llength $loads] != 1 || ![is_pad [lindex $loads 0]]} break
        set pads [linsert $pads 0 [lindex $loads 0]]
        set net [gate_output [lindex $loads 0]]
    }
    return $pads
}

proc pad_delay {pad} {
    expr {[arrival [$pad findITerm Y]] - [arrival [$pad findITerm A]]}
}

# Regional gates only: a local gate below a pair gate or on CLK_LRX has
# its clock pin on a tree or pad net of its branch, whose pads are not
# trunk pads.
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate [sta::sta_to_db_inst $cell]
    if {[regexp {^(u_capture_gate|u_link_gate|u_retire_gate|g_bank_gate\\?\[[0-9]+\\?\])\.} [$gate getName]]} {
        dict set gates [$gate getName] $gate
    }
}
set ungated_tap [$block findInst clock_ungated_tap]
if {$ungated_tap ne "NULL"} {
    dict set gates [$ungated_tap getName] $ungated_tap
}

set trunk  {}
set latest {}
dict for {name gate} $gates {
    dict set latest $name [lindex [latency_range [leaf_pins [gate_output $gate]]] 1]
    if {[$gate findITerm CLK] ne "NULL"} {
        dict set trunk $name [arrival [$gate findITerm CLK]]
    }
}

set removed {}
set earliest [tcl::mathfunc::min {*}[dict values $trunk]]
dict for {name arrival} $trunk {
    foreach pad [trunk_pads [dict get $gates $name]] {
        if {$arrival - $earliest <= $trunk_aim} break
        set saving [pad_delay $pad]
        if {$arrival - $saving < $earliest - 2 * $trunk_aim} continue
        set arrival [expr {$arrival - $saving}]
        dict set latest $name [expr {[dict get $latest $name] - $saving}]
        lappend removed $pad
        puts [format "%s: trunk pad %s out, %.1f ps earlier" $name [$pad getName] $saving]
    }
}

set deepest {}
dict for {name gate} $gates {
    if {[llength [region_pads $gate]] == 0} {
        lappend deepest [dict get $latest $name]
    }
}
set line [tcl::mathfunc::max {*}$deepest]
puts [format "regions without pads below the gate end at %.1f ps" $line]
dict for {name gate} $gates {
    set value [dict get $latest $name]
    foreach pad [region_pads $gate] {
        if {$value <= $line} break
        set saving [pad_delay $pad]
        if {$value - $saving < $line - 2 * $region_aim} continue
        set value [expr {$value - $saving}]
        lappend removed $pad
        puts [format "%s: region pad %s out, %.1f ps earlier, latest leaf %.1f ps" $name [$pad getName] $saving $value]
    }
}

# The shift scenes are made now, and take the parasitics as well.
define_shift_scenes
read_spef $build_dir/route/$design.spef
read_timing

# --------------------------------------------------------------
# Timing
# --------------------------------------------------------------

read_shift_mode

proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

lassign [worst_slacks] setup_before hold_before
report_checks -path_delay max -group_path_count 10 -digits 1 -format end > $dir/reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_before.txt

# Slew and load limits on extracted wires, with the static test ports
# free, since the sign-off judges their nets too.
unset_case_analysis [get_ports {scan_en test_mode}]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $dir/reports/electrical_before.txt
read_timing
read_shift_mode

puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d clock pads to remove, %d slew or load misses" \
    $setup_before $hold_before [llength $removed] $electrical_before]

# --------------------------------------------------------------
# Area recovery
# --------------------------------------------------------------

# Placement repair sized cells up on estimated wires, and many of them
# keep slack to spare after routing. A cell takes the next smaller cell
# of its family and threshold voltage, with the same pins, where every
# signal pin keeps more than area_setup_floor of setup slack, in batches
# from the most slack down. A batch is undone and split down to
# area_least cells when it lowers a worst slack under what it may reach,
# leaves a pin of its cells under area_batch_floor or adds a slew or load
# miss. Run 41 checked the worst slacks alone, and a downsized AND4 and
# its buffer on long nets came to -61 ps after the ECO route. Registers,
# clock cells, hold buffers and held cells keep their size, and so do
# cells with a pin that is not timed, such as the scan_en tree, which
# case analysis holds still: downsized, it left 5,130 SE pins over the
# slew limit at the sign-off (run 44's first record). The router
# mends the wires at the pins that moved, since routing the changed nets
# anew in run 41 took detours that the timing of the recovery had not
# seen.
set area_setup_floor 30.0
set area_batch_floor 20.0
set area_batch       500
set area_least       8
set slew_limit       320
set area_passes      3

proc cell_families {} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive vt]} continue
            set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
            dict lappend families [list $base $vt $pins] [list [expr {[$master getWidth]}] $master]
        }
    }
    set smaller {}
    dict for {key entries} $families {
        set sorted [lsort -integer -index 0 $entries]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            lassign [lindex $sorted $index] width master
            lassign [lindex $sorted [expr {$index - 1}]] smaller_width smaller_master
            if {$smaller_width < $width} {
                dict set smaller [$master getName] $smaller_master
            }
        }
    }
    return $smaller
}

proc area_candidates {smaller floor refused_name} {
    upvar #0 $refused_name refused
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![dict exists $smaller [$master getName]] || [$master isSequential] || [$inst isDoNotTouch]} continue
        if {[string match hold* [$inst getName]] || [string match ICG* [$master getName]]} continue
        if {[info exists refused([$inst getName])]} continue
        set least 1e9
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
                set least -1
                break
            }
            set setup [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$setup eq "" || $setup > 1e6} {
                set least -1
                break
            }
            set least [expr {min($least, $setup)}]
        }
        if {$least > $floor} {
            lappend candidates [list $inst $master [dict get $smaller [$master getName]] $least]
        }
    }
    lsort -real -decreasing -index 3 $candidates
}

proc area_swap {batch smaller} {
    foreach entry $batch {
        lassign $entry inst master small
        $inst swapMaster [expr {$smaller ? $small : $master}]
    }
}

# Least setup slack over the pins of a batch's cells
proc batch_slack {batch} {
    set least 1e9
    foreach entry $batch {
        foreach iterm [[lindex $entry 0] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$slack ne ""} {
                set least [expr {min($least, $slack)}]
            }
        }
    }
    return $least
}

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc recover_area {setup_least hold_least} {
    set electrical_before [electrical_misses]
    set smaller [cell_families]
    array set ::area_refused {}
    set swapped {}
    set tried 0
    set undone 0
    for {set pass 1} {$pass <= $::area_passes} {incr pass} {
        set candidates [area_candidates $smaller $::area_setup_floor ::area_refused]
        set kept_in_pass 0
        set queue {}
        for {set first 0} {$first < [llength $candidates]} {incr first $::area_batch} {
            lappend queue [lrange $candidates $first [expr {$first + $::area_batch - 1}]]
        }
        while {[llength $queue]} {
            set batch [lindex $queue 0]
            set queue [lrange $queue 1 end]
            incr tried
            area_swap $batch 1
            lassign [worst_slacks] setup_now hold_now
            if {$setup_now >= $setup_least && $hold_now >= $hold_least
                && [batch_slack $batch] >= $::area_batch_floor && [electrical_misses] <= $electrical_before} {
                lappend swapped {*}$batch
                incr kept_in_pass [llength $batch]
                continue
            }
            area_swap $batch 0
            incr undone
            if {[llength $batch] > $::area_least} {
                set half [expr {[llength $batch] / 2}]
                set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
            } else {
                foreach entry $batch {
                    set ::area_refused([[lindex $entry 0] getName]) 1
                }
            }
        }
        puts [format "area recovery pass %d: %d of %d candidates sized down" $pass $kept_in_pass [llength $candidates]]
        if {$kept_in_pass == 0} break
    }
    set saved 0.0
    foreach entry $swapped {
        lassign $entry inst master small
        set saved [expr {$saved + ([$master getWidth] - [$small getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [worst_slacks] setup_now hold_now
    puts [format "area recovery: %d cells sized down in %d batches (%d undone), %.1f um2 saved, setup %.1f ps, hold %.1f ps" \
        [llength $swapped] $tried $undone [expr {$saved / $dbu / $dbu}] $setup_now $hold_now]
}

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Fill leaves the rows first and returns after the repair, and the
# changed nets are routed again around the wires that stay. Hold is
# repaired only under its floor.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# Area recovery may take the worst setup down to the goal of 10 ps at
# the sign-off plus the view margin, and never lowers a worst slack that
# starts under that line.
set area_setup_line [expr {$area_setup_goal + $eco_view_setup_margin}]
set area_hold_line  [expr {$area_hold_goal + $eco_view_hold_margin}]

remove_fillers
global_route -start_incremental

# Setup under the line is repaired to it first, since the sign-off reads
# setup up to the view margin lower than this view.
if {$setup_before < $area_setup_line} {
    repair_timing -setup -setup_margin $area_setup_line
}
# Both recoveries keep every slew static_slew_margin under the Liberty
# limit, since the sign-off read 46 slews of the derivative's downsized
# buffers up to 14% over the limit that this view still met (run 44's
# first record).
proc set_slew_limit {value} {
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $value [current_design]
    }
    set_mode func
}
set_slew_limit [expr {(1.0 - $static_slew_margin / 100.0) * $slew_limit}]

lassign [worst_slacks] setup_repaired hold_repaired
set area_setup_least [expr {min($setup_repaired, max($setup_repaired - 0.1, $area_setup_line))}]
set area_hold_least  [expr {min($hold_repaired, max($hold_repaired - 0.1, $area_hold_line))}]
recover_area $area_setup_least $area_hold_least
if {$electrical_before > 0} {
    repair_static_nets
    read_shift_mode
}

# A removed pad's loads move to its input net, which is routed anew.
# The clock structure is held against repair, so the cells and nets
# of each edit are released for it alone.
foreach pad $removed {
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads  [lmap iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} { set iterm } else continue
    }]
    set held [lmap object [concat [list $input $output $pad] [lmap iterm $loads {$iterm getInst}]] {
        if {[$object isDoNotTouch]} { set object } else continue
    }]
    foreach object $held {
        $object setDoNotTouch 0
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach object $held {
        if {$object ne $pad && $object ne $output} {
            $object setDoNotTouch 1
        }
    }
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
}
# Without new wires the repair keeps the extracted parasitics, since
# hold into the SRAMs read 15 ps on global routes and 0.1 ps extracted
# (run 23).
if {[llength $removed] || $electrical_before > 0} {
    estimate_parasitics -global_routing
}

lassign [worst_slacks] setup_now hold_now
if {$setup_now < 0} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold_now < $eco_hold_floor} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
}
# --------------------------------------------------------------
# Leakage recovery
# --------------------------------------------------------------

# Timing repair leaves many cells in SLVT on paths that have slack to
# spare, and leakage at TT came to 1.262 mW against release 2.1's
# 1.24 mW (run 31). An SLVT cell takes the LVT cell of the same
# footprint, so no wire moves, where its pins keep more than
# vt_setup_floor of setup slack over both modes and corners.
#
# Run 32 swapped once, in batches of 500 from the most slack down, on
# the slacks taken before the first swap, and stopped at the first batch
# that lowered a worst slack: 2,500 of 4,303 cells, leakage 1.2455 mW at
# TT. Three things limited it, and each is changed here:
#  - the slacks were stale after the first batches, so a late batch held
#    cells whose paths had already slowed, and one failed batch ended
#    the recovery. Candidates are now taken again from fresh slacks after
#    each pass, and a batch that lowers a worst slack is undone and split
#    in halves down to vt_least cells, so only the cells that cost the
#    worst path stay in SLVT;
#  - registers were left out. A register's clock pin is on the tree and
#    is not judged here, its data and scan pins are. The clock gates keep
#    their cells, since their enable paths are the tightest of each
#    region;
#  - logic needed 20 ps of hold slack at each pin. A slower cell only
#    delays the paths through it, so it cannot take hold slack from them;
#    a register's own hold requirement can change, and the worst hold is
#    checked after each batch as the worst setup is.
# The worst setup and hold of both modes and corners never fall by more
# than 0.1 ps, so the worst paths keep their cells.
#
# This view reads some endpoints higher than the sign-off does, and a
# swap can lower an endpoint that is not the worst here but is the
# worst there (run 33: hold 8.1 ps here, 4.0 ps in the sign-off). The
# worst slacks must therefore also stay at or above the view margins of
# the settings, and the recovery is left out where they start under
# them.
set vt_setup_floor 30.0
set vt_batch       500
set vt_least       8
set vt_passes      4
lassign [worst_slacks] setup_kept hold_kept
set setup_least [expr {max($setup_kept - 0.1, $eco_view_setup_margin)}]
set hold_least  [expr {max($hold_kept - 0.1, $eco_view_hold_margin)}]
if {$setup_kept < $eco_view_setup_margin || $hold_kept < $eco_view_hold_margin} {
    puts [format "leakage recovery left out: setup %.1f ps, hold %.1f ps, under the view margins of %.1f and %.1f ps" \
        $setup_kept $hold_kept $eco_view_setup_margin $eco_view_hold_margin]
    set vt_passes 0
}

proc leakage_total {} {
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
    }
    return $total
}
set leakage_before [leakage_total]

# SLVT cells with an LVT twin whose signal pins all keep more than the
# floor of setup slack, the most slack first; refused cells stay out.
proc vt_candidates {floor refused_name} {
    upvar #0 $refused_name refused
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        if {[string match ICG* $base] || [$inst isDoNotTouch]} continue
        if {[info exists refused([$inst getName])]} continue
        if {[[ord::get_db] findMaster ${base}_ASAP7_75t_L] eq "NULL"} continue
        set sequential [$master isSequential]
        set least 1e9
        set signals 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                if {$sequential && [$iterm isInputSignal]} continue
                set least -1
                break
            }
            set setup [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$setup eq ""} {
                set least -1
                break
            }
            set least [expr {min($least, $setup)}]
            incr signals
        }
        if {$signals && $least > $floor} {
            lappend candidates [list $inst $master $least]
        }
    }
    lsort -real -decreasing -index 2 $candidates
}

proc vt_swap {batch to_lvt} {
    foreach entry $batch {
        lassign $entry inst master
        if {$to_lvt} {
            $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
        } else {
            $inst swapMaster $master
        }
    }
}

array set vt_refused {}
set vt_electrical [electrical_misses]
set swapped 0
set tried 0
set undone 0
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
    set candidates [vt_candidates $vt_setup_floor vt_refused]
    set kept_in_pass 0
    set queue {}
    for {set first 0} {$first < [llength $candidates]} {incr first $vt_batch} {
        lappend queue [lrange $candidates $first [expr {$first + $vt_batch - 1}]]
    }
    while {[llength $queue]} {
        set batch [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr tried
        vt_swap $batch 1
        lassign [worst_slacks] setup_now hold_now
        if {$setup_now >= $setup_least && $hold_now >= $hold_least && [electrical_misses] <= $vt_electrical} {
            incr swapped [llength $batch]
            incr kept_in_pass [llength $batch]
            continue
        }
        vt_swap $batch 0
        incr undone
        if {[llength $batch] > $vt_least} {
            set half [expr {[llength $batch] / 2}]
            set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
        } else {
            foreach entry $batch {
                set vt_refused([[lindex $entry 0] getName]) 1
            }
        }
    }
    puts [format "leakage recovery pass %d: %d of %d candidates to LVT" $pass $kept_in_pass [llength $candidates]]
    if {$kept_in_pass == 0} break
}
lassign [worst_slacks] setup_now hold_now
set leakage_after [leakage_total]
puts [format "leakage recovery: %d cells from SLVT to LVT in %d batches (%d undone), %d refused, leakage %.4f to %.4f mW at the loaded corner (%.1f%%), setup %.1f ps, hold %.1f ps" \
    $swapped $tried $undone [array size vt_refused] [expr {1e3 * $leakage_before}] [expr {1e3 * $leakage_after}] \
    [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}] $setup_now $hold_now]

set_slew_limit $slew_limit
join_regions
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
set violations [repair_route_violations $dir/reports/route_drc.rpt $route_repair_rounds]
if {$violations > 0} {
    error "the ECO route left $violations violations"
}

# --------------------------------------------------------------
# Checks and results
# --------------------------------------------------------------

check_placement -verbose
check_supply_pins
save_stage eco

extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $dir/$design.spef
read_spef $dir/$design.spef
read_timing
read_shift_mode
report_stage_timing eco
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_ends.txt
report_worst_slack -min -digits 1 > $dir/reports/hold.txt
report_tns -min -digits 1 >> $dir/reports/hold.txt

lassign [worst_slacks] setup_after hold_after
puts [format "after the ECO: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
