# ==============================================================
# reload_id.synth
# The reload change in release 2.0's synthesized netlist
# ==============================================================

# The connections of eco/reload_id.tcl on the nets of the synthesized
# netlist, which has no spares and none of the layout's buffers:
# _21487_ is ~(R & read) before its buffer net9070, _21452_ is the
# address-zero decode before net15424, _12601_ is ~R before net16152,
# _44610_ is the old next state of cfg_pending_q before net19947, and
# _53851_ takes _21511_ directly where the layout has two inverters.
# Each line is instance, cell, pin and net; an instance that the
# netlist lacks is added with the cell given.
spare_apb_0_invx2_1                 INVx2_ASAP7_75t_L    A   _21487_
spare_apb_0_invx2_1                 INVx2_ASAP7_75t_L    Y   eco_read_run
spare_apb_0_nand2xp5_1              NAND2xp5_ASAP7_75t_L A   _21452_
spare_apb_0_nand2xp5_1              NAND2xp5_ASAP7_75t_L B   eco_read_run
spare_apb_0_nand2xp5_1              NAND2xp5_ASAP7_75t_L Y   eco_id_read_n
spare_apb_0_and2x2_0                AND2x2_ASAP7_75t_L   A   _21507_
spare_apb_0_and2x2_0                AND2x2_ASAP7_75t_L   B   eco_id_read_n
spare_apb_0_and2x2_0                AND2x2_ASAP7_75t_L   Y   eco_prdata0_d
u_apb_regs.prdata_q[0]$_DFF_P_      -                    D   eco_prdata0_d
spare_apb_0_nand2xp5_0              NAND2xp5_ASAP7_75t_L A   _21511_
spare_apb_0_nand2xp5_0              NAND2xp5_ASAP7_75t_L B   eco_id_read_n
spare_apb_0_nand2xp5_0              NAND2xp5_ASAP7_75t_L Y   eco_select_n
spare_apb_0_invx2_0                 INVx2_ASAP7_75t_L    A   eco_select_n
spare_apb_0_invx2_0                 INVx2_ASAP7_75t_L    Y   eco_select_d
_53851_                             -                    B   eco_select_d
spare_apb_0_nor2xp33_0              NOR2xp33_ASAP7_75t_L A   _12601_
spare_apb_0_nor2xp33_0              NOR2xp33_ASAP7_75t_L B   _21485_
spare_apb_0_nor2xp33_0              NOR2xp33_ASAP7_75t_L Y   eco_reload
spare_apb_0_or2x2_0                 OR2x2_ASAP7_75t_L    A   _44610_
spare_apb_0_or2x2_0                 OR2x2_ASAP7_75t_L    B   eco_reload
spare_apb_0_or2x2_0                 OR2x2_ASAP7_75t_L    Y   eco_pending_d
u_apb_regs.cfg_pending_q$_DFFE_PP_  -                    D   eco_pending_d
