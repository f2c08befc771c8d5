# ==============================================================
# macro_gate_no_test_enable.sed
# Macro gates without the scan enable
# ==============================================================

/u_macro_gate (/,/);/s/\.test_enable (test_enable)/.test_enable (1'b0)/
