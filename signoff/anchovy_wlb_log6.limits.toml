# ==============================================================
# anchovy_wlb_log6.limits.toml
# Sign-off limits of the six-bank derivative
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 94000                          # twice the planned 47,000 cells of six banks, as a ceiling

[limits]
ir_drop_pct = 2.5                      # static drop on each rail

[routing]
top_layer        = "M7"                # signals and clocks
top_supply_layer = "M9"                # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 9.0        # every log bank taken as active
macro_mw.fakeram7_64x256  = 4.0        # hold buffer

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name           = ["CLK_CORE", "CLK_LRX"]
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.008, 0.0281]

[[timing.clock]]
name           = ["PCLK"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = ["SCAN_CLK"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# --------------------------------------------------------------
# Port budgets, in percent of the launching clock's period
# --------------------------------------------------------------

[[timing.port]]
name       = ["s_axi_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["phy_tx_*"]
modes      = ["func"]
output_pct = [0, 35]

[[timing.port]]
name       = ["phy_rx_*"]
modes      = ["func"]
input_pct  = [0, 40]

[[timing.port]]
name       = ["m_axi_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
load_ff    = 10.0                      # memory controller across a channel

[[timing.port]]
name       = ["apb_*", "fault"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# --------------------------------------------------------------
# Goals
# --------------------------------------------------------------

# Core cycles per accepted west beat in the sustained workload
[[goal]]
figure = "bench_cycles_per_beat"
max    = 2.0

# West beat to first east flit, without contention
[[goal]]
figure = "bench_beat_to_flit_cycles"
max    = 6

# Die of the six-bank outline at 52% utilization and 1.6:1. Six log banks
# and the hold buffer take 18,314 um2 and the cells of synthesis about
# 5,150 um2, which gives about 47,000 um2; the bound holds up to 5,800 um2
# of cells.
[[goal]]
figure = "die_area_um2"
max    = 48400
