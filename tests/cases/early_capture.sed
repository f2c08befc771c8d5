# ==============================================================
# early_capture.sed
# Record build without a partner credit
# ==============================================================

s/record_due & (|credits_held) & space_q/record_due \& space_q/
