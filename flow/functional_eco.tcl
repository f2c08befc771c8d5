# ==============================================================
# functional_eco.tcl
# Functional ECO on the released routed database
# ==============================================================

source flow/setup.tcl
source $::env(ECO_SETTINGS)

set start_db   $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
set cones_file $::env(ECO_CONES)

read_db $start_db
set ::clock_tree_built 1
set db    [ord::get_db]
set block [ord::get_db_block]
set dir   [stage_dir layout]

define_shift_scenes
read_spef $start_spef
read_timing
read_shift_mode

proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

lassign [worst_slacks] setup_before hold_before
report_checks -path_delay min -through [get_pins -hierarchical u_apb_regs.*/D] -group_path_count 10 \
    -digits 1 -format end > $dir/reports/apb_hold_before.txt

# --------------------------------------------------------------
# Cones of the patched netlist
# --------------------------------------------------------------

proc is_register {inst} {
    regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]
}

proc base_name {name} {
    regsub {\$_.*$} $name {}
}

proc output_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else continue
    }
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set roots {}
set cells {}
set handle [open $cones_file]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        root    { lappend roots [lrange $line 1 end] }
        cell    { lappend cells [lrange $line 1 end] }
        default { error "unread line in $cones_file: $line" }
    }
}
close $handle

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set registers [base_name [$inst getName]] $inst
    }
}

# A port's signal is taken after its input buffer, which is the port's
# only load in the released layout.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name in the database"
    }
    set net   [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[lindex [output_iterms $inst] 0] getNet]
        }
    }
    error "port $name has no single input buffer"

}

proc register_net {name pin} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the database"
    }
    set iterm [[dict get $::registers $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "register $name has no pin $pin in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[string map {\\ {} [ _ ] _ . _} $name]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc source_net {source} {
    switch [lindex $source 0] {
        port     { return [port_net [lindex $source 1]] }
        register { return [register_net [lindex $source 1] [lindex $source 2]] }
        cell     { return [dict get $::cell_nets [lindex $source 1] [lindex $source 2]] }
    }
    error "unknown source $source"
}

# --------------------------------------------------------------
# Edit
# --------------------------------------------------------------

# Fill leaves the rows first and returns once the new cells are placed.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
remove_fillers
global_route -start_incremental

set new_insts {}
set cell_nets {}
set touched   {}
foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco$name"]
    lappend new_insts $inst
    foreach iterm [output_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [odb::dbNet_create $block "eco_net$name$pin"]
        $iterm connect $net
        dict set cell_nets $name $pin $net
    }
}
foreach cell $cells {
    lassign $cell name master_name pins
    set inst [$block findInst "eco$name"]
    foreach {pin source} $pins {
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}

set old_nets {}
foreach root $roots {
    lassign $root name pin source
    if {![dict exists $registers $name]} {
        error "no register $name in the database"
    }
    set iterm [[dict get $registers $name] findITerm $pin]
    set old   [$iterm getNet]
    set new   [source_net $source]
    $iterm disconnect
    $iterm connect $new
    lappend old_nets $old
    dict set touched [$new getName] $new
}

# Dead logic: a cell whose outputs drive nothing goes, and its inputs are
# looked at again. Registers, clock cells and held cells stay.
set removed {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work]} {
    set net  [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} continue
    if {[load_count $net] > 0} {
        dict set touched [$net getName] $net
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_register $driver] || [$driver isDoNotTouch]
            || [[$driver getMaster] isBlock] || [string match clk* [$net getName]]} {
        dict set touched [$net getName] $net
        continue
    }
    set alive 0
    foreach iterm [output_iterms $driver] {
        if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            set alive 1
        }
    }
    if {$alive} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    set outputs [lmap iterm [output_iterms $driver] {$iterm getNet}]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {$output ne "NULL"} {
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    lappend work {*}$inputs
}

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean of the cells that drive its inputs and
# load its outputs. New cells move over a few passes, old ones are fixed.
set is_new {}
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            lappend found [$other getInst]
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

set position {}
foreach inst $new_insts {
    dict set position [$inst getName] {}
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            if {[string match *dbBTerm* $other]} {
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[dict exists $is_new [$other getName]]} {
                set point [dict get $position [$other getName]]
                if {$point eq {}} continue
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            } else {
                lassign [center $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
foreach inst $new_insts {
    set point [dict get $position [$inst getName]]
    if {$point eq {}} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# Every old cell is locked while the new ones are legalized, so that only
# new cells move.
proc place_new_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    join_regions
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells

# --------------------------------------------------------------
# Route of the changed nets and repair
# --------------------------------------------------------------

proc clear_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc new_cell_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::is_new [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

set touched [dict merge $touched [new_cell_nets]]
clear_wires [dict values $touched]
global_route -end_incremental -congestion_report_file $dir/reports/congestion.rpt
estimate_parasitics -global_routing
lassign [worst_slacks] setup_placed hold_placed
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_placed.txt
puts [format "new cells placed: setup %.1f ps, hold %.1f ps" $setup_placed $hold_placed]

# Each repair round holds the old cells, so that only new logic is sized
# and buffered, and routes the nets of the cells that it added.
proc repair_round {name command} {
    set known {}
    foreach inst [$::block getInsts] {
        dict set known [$inst getName] 1
        if {![dict exists $::is_new [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    uplevel #0 $command
    foreach inst [$::block getInsts] {
        if {![dict exists $::is_new [$inst getName]] && [dict exists $known [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    set added 0
    foreach inst [$::block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            dict set ::is_new [$inst getName] 1
            lappend ::new_insts $inst
            incr added
        }
    }
    place_new_cells
    set repaired [new_cell_nets]
    clear_wires [dict values $repaired]
    set ::touched [dict merge $::touched $repaired]
    global_route -end_incremental -congestion_report_file $::dir/reports/congestion_$name.rpt
    estimate_parasitics -global_routing
    puts "repair round $name: $added cells added"
}

# The new cones come from a netlist without wires, so their slew and load
# are repaired on global routes, with the static test ports free as in
# the route stage.
repair_round design {
    repair_static_nets
    read_shift_mode
}
lassign [worst_slacks] setup_repaired hold_repaired
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_repaired.txt

# Hold buffers come in only where the new cones miss hold.
if {$hold_repaired < $hold_margin} {
    repair_round hold {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use $hold_cells
    }
}
lassign [worst_slacks] setup_global hold_global
puts [format "on global routes: setup %.1f ps, hold %.1f ps" $setup_global $hold_global]

# --------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
set antennas [check_antennas -report_file $dir/reports/antenna.rpt]
set violations [regexp -all -line {^\s*violation type} [exec cat $dir/reports/route_drc.rpt]]
check_supply_pins

# --------------------------------------------------------------
# Database, netlist and ECO figures
# --------------------------------------------------------------

set final [stage_dir final]
write_db  $final/$design.odb
write_def $final/$design.def
set physical [concat $fill_cells [list $tap_master]]
write_verilog -remove_cells $physical $final/$design.v

set added [lmap inst $new_insts {$inst getName}]
set handle [open $dir/reports/eco_cells.txt w]
puts $handle "added [llength $added]"
foreach name [lsort $added] { puts $handle "  $name" }
puts $handle "removed [llength $removed]"
foreach name [lsort $removed] { puts $handle "  $name" }
puts $handle "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $handle "  $name" }
close $handle

# --------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------

extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $final/$design.spef
read_spef $final/$design.spef
read_timing
read_shift_mode
report_stage_timing final
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $final/reports/hold_ends.txt
report_checks -path_delay min -through [get_pins -hierarchical u_apb_regs.*/D] -group_path_count 10 \
    -digits 1 -format end > $final/reports/apb_hold.txt
report_worst_slack -min -digits 1 > $final/reports/hold.txt
report_tns -min -digits 1 >> $final/reports/hold.txt

lassign [worst_slacks] setup_after hold_after
puts [format "ECO: %d cells added, %d removed, %d nets routed again" [llength $added] [llength $removed] [dict size $touched]]
puts [format "before: setup %.1f ps, hold %.1f ps; after: setup %.1f ps, hold %.1f ps" \
    $setup_before $hold_before $setup_after $hold_after]
puts "router violations: $violations, antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
    error "the ECO route left $violations violations and $antennas antenna violations"
}
