# ==============================================================
# route.tcl
# Global route, repair, detailed route and fill
# ==============================================================

source flow/setup.tcl

load_stage clock
set ::clock_tree_built 1
read_timing
read_shift_mode

set dir [stage_dir route]

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

global_route -congestion_report_file $dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 10 -digits 1 -format end > $dir/reports/global_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/global_hold_ends.txt
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout} > $dir/reports/global_setup_paths.txt
report_wns -digits 1 > $dir/reports/global_wns.txt
report_tns -digits 1 >> $dir/reports/global_wns.txt
report_worst_slack -min -digits 1 >> $dir/reports/global_wns.txt

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

repair_static_nets
read_constraints constraints/shift.sdc -mode shift
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# An RVT hold cell on a long wire missed the slew limit on extracted
# wires (hold36549, 369 ps against 320 ps in run 44's first ECO), so the
# hold cells' nets are repaired for slew and load before routing.
repair_static_nets
read_constraints constraints/shift.sdc -mode shift
join_regions
detailed_placement
global_connect

# The repairs moved and added cells, so their nets are routed again.
global_route -congestion_report_file $dir/reports/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1 > $dir/reports/repaired_wns.txt
report_tns -digits 1 >> $dir/reports/repaired_wns.txt
report_worst_slack -min -digits 1 >> $dir/reports/repaired_wns.txt

# Detailed routing starts only from timing that is nearly met.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$route_setup_limit} {
    error "setup slack on global routes is $setup_slack ps, beyond the limit of -$route_setup_limit ps"
}

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Every row is filled before detailed routing, so that the router sees
# the fill and the decaps.
filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route -output_drc $dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

# ASAP7 gives no antenna rules and no diode cell, so there is nothing to
# repair. The check stays, so that a change of kit cannot pass unseen.
set antennas [check_antennas -report_file $dir/reports/antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations, and the kit has no diode to repair them"
}

set violations [repair_route_violations $dir/reports/route_drc.rpt $route_repair_rounds]
check_supply_pins
save_stage route

# --------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------

# Extraction drops the patches of the router, so the database and the
# DEF are written first.
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $dir/$design.spef
read_spef $dir/$design.spef
read_timing
read_shift_mode
report_stage_timing route
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_ends.txt
report_worst_slack -min -digits 1 > $dir/reports/hold.txt
report_tns -min -digits 1 >> $dir/reports/hold.txt
puts "router violations: $violations"
if {$violations > 0} {
    error "detailed routing left $violations violations"
}
