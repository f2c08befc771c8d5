# ==============================================================
# func_body.sdc
# Functional mode constraints of anchovy_wlb at either speed grade
# ==============================================================

# Times are in ps and capacitances in fF. The file of each speed grade
# sets core_period (CLK_CORE and CLK_LRX) before it sources this one.

set pclk_period 10000

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name CLK_CORE -period $core_period [get_ports clk_core]
create_clock -name CLK_LRX  -period $core_period [get_ports clk_lrx]
create_clock -name PCLK     -period $pclk_period [get_ports pclk]

# Rounded up to a whole ps, so that it stays at least 3% of the period
# (24.99 ps at 833 ps).
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period)}] [get_clocks {CLK_CORE CLK_LRX}]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks PCLK]
set_clock_uncertainty -hold  8                            [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Insertion delay estimated at the slow corner: clock mux 40, trunk 120,
    # regional gate 40 and subtree 120 for CLK_CORE.
    set_clock_latency 320 [get_clocks CLK_CORE]
    set_clock_latency 250 [get_clocks CLK_LRX]
    set_clock_latency 200 [get_clocks PCLK]
    set_clock_transition 50 [all_clocks]
}

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# test_mode low selects the functional clock at every clock_mux and lets
# the reset synchronizers work.
set_case_analysis 0 [get_ports test_mode]

# scan_en low puts every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl

# West AXI slave on CLK_CORE
set outside   [at_mean_arrival CLK_CORE]
set s_axi_in  [get_ports s_axi_* -filter "direction == input"]
set s_axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] $s_axi_in
set_input_delay  {*}$outside -min 0                            $s_axi_in
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $s_axi_out
set_output_delay {*}$outside -min 0                            $s_axi_out

# East PHY transmit on CLK_CORE
set phy_tx_out [get_ports phy_tx_*]
set_output_delay {*}$outside -max [expr {0.35 * $core_period}] $phy_tx_out
set_output_delay {*}$outside -min 0                            $phy_tx_out

# East AXI master on CLK_CORE
set m_axi_in  [get_ports m_axi_* -filter "direction == input"]
set m_axi_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay  {*}$outside -max [expr {0.50 * $core_period}] $m_axi_in
set_input_delay  {*}$outside -min 0                            $m_axi_in
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $m_axi_out
set_output_delay {*}$outside -min 0                            $m_axi_out

# East PHY receive on CLK_LRX
set outside   [at_mean_arrival CLK_LRX]
set phy_rx_in [get_ports phy_rx_*]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $phy_rx_in
set_input_delay {*}$outside -min 0                            $phy_rx_in

# North APB and fault line on PCLK
set outside [at_mean_arrival PCLK]
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [concat [get_ports apb_* -filter "direction == output"] [get_ports fault]]
set_input_delay  {*}$outside -max [expr {0.50 * $pclk_period}] $apb_in
set_input_delay  {*}$outside -min 0                            $apb_in
set_output_delay {*}$outside -max [expr {0.50 * $pclk_period}] $apb_out
set_output_delay {*}$outside -min 0                            $apb_out

# --------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------

# Each reset asserts asynchronously and is released through reset_sync,
# so its paths are bounded to one period of its domain and not held.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The link receive reset, bounded like the core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_lrx_n]
set_false_path -hold -from [get_ports rst_lrx_n]

# The APB reset, bounded to one PCLK period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# --------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------

# Receive FIFO entries and write pointer, read in the core after the Gray
# pointer has passed sync_bits. One period keeps the pointer bits within
# one destination cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks CLK_LRX] -to [get_clocks CLK_CORE]
set_false_path -hold -from [get_clocks CLK_LRX] -to [get_clocks CLK_CORE]

# Receive FIFO read pointer and core reset back to the link receive side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks CLK_LRX]
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_LRX]

# Configuration from the APB registers, taken into the core through
# sync_bits. One core period lets every bit settle before the
# synchronized handshake can sample it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks CLK_CORE]
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CLK_CORE]

# Status, readout data and the fault cause into the APB domain, bounded
# to one core period like the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks PCLK]
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks PCLK]
