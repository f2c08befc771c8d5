# ==============================================================
# handoff_liberty.tcl
# Timing model of the routed block at one corner
# ==============================================================

source flow/setup.tcl

# Each corner is modelled in a session of its own, so that no delay of
# the other corner reaches its model.
set corner [dict keys $lib_corners]
if {[llength $corner] != 1} {
    error "handoff: load one corner with FLOW_CORNER, not $corner"
}
set run     $::env(HANDOFF_RUN)
set handoff build/handoff
set view    $design
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff $::env(HANDOFF_DIR)
}
if {[info exists ::env(HANDOFF_VIEW)]} {
    set view $::env(HANDOFF_VIEW)
}

read_db $build_dir/final/$design.odb
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_constraints $handoff/work/func.$corner.sdc -mode func

write_timing_model -library_name ${view}_$corner -cell_name $view $handoff/work/$view.$corner.lib

# --------------------------------------------------------------
# Header, area and leakage
# --------------------------------------------------------------

source $handoff/work/figures.$corner.tcl

set handle [open $handoff/work/$view.$corner.lib r]
set text [read $handle]
close $handle

if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] ||
    ![regexp {nom_temperature : ([-0-9.]+);} $text -> temperature]} {
    error "handoff: the model of $corner names no voltage or temperature"
}

# The model's area is that of its cells. The outline is what the block
# takes at the top, so it replaces it.
set die     [[ord::get_db_block] getDieArea]
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set width   [expr {[$die dx] / double($dbu)}]
set height  [expr {[$die dy] / double($dbu)}]
set outline [format %.3f [expr {$width * $height}]]
set leakage [format %.3f [expr {$leakage_watts * 1e6}]]

set edits [list \
    {leakage_power_unit : 1pW;} {leakage_power_unit : 1uW;} \
    {comment : "";} "comment : \"$view, func, [dict get $corners $corner], run $run\";"]
foreach {old new} $edits {
    if {[string first $old $text] < 0} {
        error "handoff: '$old' is not in the model of $corner"
    }
    set text [string map [list $old $new] $text]
}
if {[regsub {(\n    )area : [0-9.]+;} $text "\\1area : $outline;\\1cell_leakage_power : $leakage;" text] != 1} {
    error "handoff: the model of $corner has no cell area"
}

set notes [list \
    "Timing model of $view in the func mode at [dict get $corners $corner]," \
    "[format %g $voltage] V and [format %g $temperature] C, from the routed layout of run $run" \
    "with its extracted parasitics and propagated clocks." \
    "" \
    "Setup and hold checks include the OCV derates of the block's constraints." \
    "Clock-to-output and clock tree delays do not, and take the top's" \
    "cell-delay derate like any cell." \
    "" \
    "Arcs through an SRAM (fakeram7_256x256, fakeram7_64x256) rest on the" \
    "kit's one typical view of each macro, which is read at every corner," \
    "so they are estimates." \
    "" \
    [format "Area is the outline, %.3f x %.3f um." $width $height] \
    "Leakage is the block's own at this corner."]
set comment "/*\n[join [lmap line $notes {string trimright " * $line"}] \n]\n */\n"
regsub {\nlibrary \(} $text "\n$comment&" text

set handle [open $handoff/$view.$corner.lib w]
puts -nonewline $handle $text
close $handle
