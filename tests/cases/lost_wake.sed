# ==============================================================
# lost_wake.sed
# Link gate enable without the retire region's term
# ==============================================================

s/capture_busy_q | retire_enable_q |/capture_busy_q |/
