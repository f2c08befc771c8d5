# ==============================================================
# final.tcl
# Final layout, parasitics and timing reports
# ==============================================================

source flow/setup.tcl

load_stage eco
set ::clock_tree_built 1
set dir [stage_dir final]

# --------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------

# The database and the DEF are written before extraction, which drops
# the patches of the router.
write_db  $dir/$design.odb
write_def $dir/$design.def

set physical [concat $fill_cells [list $tap_master]]
write_verilog -remove_cells $physical $dir/$design.v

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

report_stage_timing final
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_ends.txt
report_worst_slack -min -digits 1 > $dir/reports/hold.txt
report_tns -min -digits 1 >> $dir/reports/hold.txt
foreach scene [get_scenes] {
    report_checks -scenes $scene -path_delay min_max -format slack_only -digits 1 > $dir/reports/slack_[get_name $scene].txt
}
