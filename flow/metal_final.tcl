# ==============================================================
# metal_final.tcl
# Database, parasitics and timing of the metal-only change
# ==============================================================

source flow/setup.tcl

set dir [stage_dir final]
read_def $build_dir/edit/spliced.def
set ::clock_tree_built 1

# --------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------

check_placement -verbose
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

# The endpoints and cells of the change, at every scene
set pins [get_pins {u_apb_regs.prdata_q[0]$_DFF_P_/D u_apb_regs.prdata_q[1]$_DFF_P_/D u_apb_regs.cfg_pending_q$_DFFE_PP_/D}]
report_checks -to $pins -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1 \
    > $dir/reports/change_setup.txt
report_checks -to $pins -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1 \
    > $dir/reports/change_hold.txt
