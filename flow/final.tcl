# ==============================================================
# final.tcl
# Final layout, parasitics and hand-off views
# ==============================================================

source flow/setup.tcl

load_stage eco
set ::clock_tree_built 1
set dir [stage_dir final]

# An SDC without set_driving_cell for the timing views, since the driver
# of the clock port would otherwise count into every arc of the view.
proc view_constraints {dir} {
    set common $dir/views/common.sdc
    file mkdir $dir/views
    set text [exec cat constraints/common.sdc]
    set handle [open $common w]
    puts $handle [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
    close $handle
    set text [exec cat constraints/func.sdc]
    set handle [open $dir/views/func.sdc w]
    puts $handle [string map [list "source constraints/common.sdc" "source $common"] $text]
    close $handle
    return $dir/views/func.sdc
}

# --------------------------------------------------------------
# Timing view of one corner
# --------------------------------------------------------------

if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
    source $platform/setRC.tcl
    read_spef $dir/$design.spef
    read_constraints [view_constraints $dir]
    write_timing_model -library_name ${design}_$corner $dir/$design.$corner.lib
    exit
}

# --------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------

# The database and the DEF are written before extraction, which drops
# the patches of the router.
write_db  $dir/$design.odb
write_def $dir/$design.def

set physical [concat $fill_cells [list $tap_master]]
write_verilog -remove_cells $physical $dir/$design.v
write_abstract_lef $dir/$design.lef

# --------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------

define_shift_scenes
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $dir/$design.spef
read_spef $dir/$design.spef

read_timing
read_shift_mode

set_mode func
write_sdc $dir/$design.func.sdc
set_mode shift
write_sdc $dir/$design.shift.sdc
set_mode func

report_stage_timing final
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_ends.txt
report_worst_slack -min -digits 1 > $dir/reports/hold.txt
report_tns -min -digits 1 >> $dir/reports/hold.txt
foreach scene [get_scenes] {
    report_checks -scenes $scene -path_delay min_max -format slack_only -digits 1 > $dir/reports/slack_[get_name $scene].txt
}
