# ==============================================================
# place.tcl
# Scan swap, global placement and first timing
# ==============================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

load_stage floorplan
read_timing

set dir [stage_dir place]

# --------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------

set swapped [swap_scan_flops]
puts "swapped $swapped flops for scan flops"

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# Sign-off wants a buffer between every port and its logic, and the
# timing-driven placement took out the one of m_axi_wready, so port
# buffers and port nets are held. The scan ports stay free for the
# stitching.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            [$iterm getInst] setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

global_placement -timing_driven -density $place_density

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

set chains [stitch_scan_chains $dir/reports/scan_chains.txt]
puts "stitched $chains scan chains"
global_connect

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

set spares [insert_spare_cells $dir/reports/spare_cells.txt]
puts "inserted $spares spare cells"
global_connect

# --------------------------------------------------------------
# Slew, load and fanout repair
# --------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# --------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------

# Paths that only sizing and threshold swaps close are kept on record for
# the RTL.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint \
    -digits 1 -format end > $dir/reports/unrepaired_ends.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $dir/reports/unrepaired_paths.txt

repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

# --------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------

check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

estimate_parasitics -placement
report_stage_timing place

save_stage place
write_verilog -remove_cells [list $tap_master] $dir/$design.v
