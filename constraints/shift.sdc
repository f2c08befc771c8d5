# ==============================================================
# shift.sdc
# Scan shift mode constraints of anchovy_wlb
# ==============================================================

# Times are in ps and capacitances in fF.

set scan_period 10000

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

# SCAN_CLK reaches every domain through the clock muxes.
create_clock -name SCAN_CLK -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks SCAN_CLK]
set_clock_uncertainty -hold  8                            [get_clocks SCAN_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Insertion delay estimated as the CLK_CORE tree behind the clock mux.
    set_clock_latency 320 [get_clocks SCAN_CLK]
    set_clock_transition 50 [get_clocks SCAN_CLK]
}

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# test_mode high selects SCAN_CLK at every clock_mux and holds the
# reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]

# scan_en high puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival SCAN_CLK]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max [expr {0.40 * $scan_period}] $inputs
set_input_delay  {*}$outside -min 0                            $inputs
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] $outputs
set_output_delay {*}$outside -min 0                            $outputs

# --------------------------------------------------------------
# Receive FIFO read
# --------------------------------------------------------------

# The slots (CLK_LRX) and the FIFO's read register (CLK_CORE) are clocked
# apart in the functional mode, where the crossing keeps its own bound.
# In shift both take SCAN_CLK, and scan_en holds every read register on
# its scan input, so the slots' data never load into it and the hold
# check of that path guards nothing. Left in, it took about 480 hold
# cells (run 42). make check-shift-exception proves on the netlist that
# every read register is a scan flop on scan_en.
set_false_path -hold -from [get_cells u_rx_fifo.g_slot*.slot_q*] -to [get_pins u_rx_fifo.out_data_q*/D]
