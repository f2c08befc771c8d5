# ==============================================================
# func.sdc
# Functional mode constraints of anchovy_wlb, 1,200 MHz grade
# ==============================================================

# The layout is built and repaired at this grade. CLK_CORE and CLK_LRX
# run at 1,200 MHz (833 ps); every budget is a share of the period
# (Anchovy-WLB integration notes, section 4.1).

set core_period 833

source constraints/func_body.sdc
