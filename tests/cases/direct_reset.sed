# ==============================================================
# direct_reset.sed
# Framer registers on the unregistered core reset
# ==============================================================

/The core reset falls at any point/,/rst_q <= rst_n;/{
    /rst_q <= rst_n;/N
    d
}
s/!rst_q/!rst_n/g
