# ==============================================================
# reload_id.tcl
# Spare cell connections of the reload change
# ==============================================================

# Implementation plan, section 13.2. Each entry moves one pin to a net;
# a net that does not exist yet is created.
set eco_connections {
    spare_apb_0_invx2_1                    A   net9070
    spare_apb_0_invx2_1                    Y   eco_read_run
    spare_apb_0_nand2xp5_1                 A   net15424
    spare_apb_0_nand2xp5_1                 B   eco_read_run
    spare_apb_0_nand2xp5_1                 Y   eco_id_read_n

    spare_apb_0_and2x2_0                   A   _21507_
    spare_apb_0_and2x2_0                   B   eco_id_read_n
    spare_apb_0_and2x2_0                   Y   eco_prdata0_d
    u_apb_regs.prdata_q\[0\]$_DFF_P_       D   eco_prdata0_d

    spare_apb_0_nand2xp5_0                 A   _21511_
    spare_apb_0_nand2xp5_0                 B   eco_id_read_n
    spare_apb_0_nand2xp5_0                 Y   eco_select_n
    spare_apb_0_invx2_0                    A   eco_select_n
    spare_apb_0_invx2_0                    Y   eco_select_d
    rebuffer15996                          A   eco_select_d

    spare_apb_0_nor2xp33_0                 A   net16152
    spare_apb_0_nor2xp33_0                 B   _21485_
    spare_apb_0_nor2xp33_0                 Y   eco_reload
    spare_apb_0_or2x2_0                    A   net19947
    spare_apb_0_or2x2_0                    B   eco_reload
    spare_apb_0_or2x2_0                    Y   eco_pending_d
    u_apb_regs.cfg_pending_q$_DFFE_PP_     D   eco_pending_d
}

# Nets that only gain a load and reach above M4 keep their wires: a
# branch is routed from the named pin of the net to the new loads.
set eco_taps {
    _21485_    _76088_   B
    net15424   _53788_   B
}

# The change is routed below M5, so that the masks from V4 up stay
set eco_signal_layers {M2 M4}
