# ==============================================================
# func_1066.sdc
# Functional mode constraints of anchovy_wlb, 1,066 MHz grade
# ==============================================================

# The same routed database is also signed off at the 1,066 MHz grade of
# releases 1.0 and 1.1 (938 ps), with the same shares of the period.

set core_period 938

source constraints/func_body.sdc
