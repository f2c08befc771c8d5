# ==============================================================
# reload_id.tcl
# Spare cell connections of the reload change
# ==============================================================

# Implementation plan, section 13.2. Each entry moves one pin to a net;
# a net that does not exist yet is created. The old next state of
# cfg_pending_q takes both B inputs of the AO22, whose pins the router
# reaches that way without a marker among the packed spares.
set eco_connections {
    spare_apb_0_and2x2_0                   A   _21507_
    spare_apb_0_and2x2_0                   B   _21724_
    spare_apb_0_and2x2_0                   Y   eco_prdata0_d
    u_apb_regs.prdata_q\[0\]$_DFF_P_       D   eco_prdata0_d

    spare_apb_0_invx2_0                    A   _21724_
    spare_apb_0_invx2_0                    Y   eco_id_read
    spare_apb_0_or2x2_0                    A   _21524_
    spare_apb_0_or2x2_0                    B   eco_id_read
    spare_apb_0_or2x2_0                    Y   eco_prdata1_d
    u_apb_regs.prdata_q\[1\]$_DFF_P_       D   eco_prdata1_d

    spare_apb_0_invx2_1                    A   net16152
    spare_apb_0_invx2_1                    Y   eco_apb_run
    spare_apb_0_ao22x1_0                   A1  eco_apb_run
    spare_apb_0_ao22x1_0                   A2  net1483
    spare_apb_0_ao22x1_0                   B1  net19947
    spare_apb_0_ao22x1_0                   B2  net19947
    spare_apb_0_ao22x1_0                   Y   eco_pending_d
    u_apb_regs.cfg_pending_q$_DFFE_PP_     D   eco_pending_d
}

# The change is routed below M5, so that the masks from V4 up stay
set eco_signal_layers {M2 M4}
