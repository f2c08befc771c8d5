# ==============================================================
# reload_id.synth
# The reload change in release 2.0's synthesized netlist
# ==============================================================

# The connections of eco/reload_id.tcl on the nets of the synthesized
# netlist, which has no spares and none of the layout's buffers:
# _12601_ is ~R before its buffer net16152, _01507_ is ~core_up before
# net1483, and _44610_ is the old next state of cfg_pending_q before
# net19947. Each line is instance, cell, pin and net; an instance that
# the netlist lacks is added with the cell given.
spare_apb_0_and2x2_0                AND2x2_ASAP7_75t_L   A   _21507_
spare_apb_0_and2x2_0                AND2x2_ASAP7_75t_L   B   _21724_
spare_apb_0_and2x2_0                AND2x2_ASAP7_75t_L   Y   eco_prdata0_d
u_apb_regs.prdata_q[0]$_DFF_P_      -                    D   eco_prdata0_d
spare_apb_0_invx2_0                 INVx2_ASAP7_75t_L    A   _21724_
spare_apb_0_invx2_0                 INVx2_ASAP7_75t_L    Y   eco_id_read
spare_apb_0_or2x2_0                 OR2x2_ASAP7_75t_L    A   _21524_
spare_apb_0_or2x2_0                 OR2x2_ASAP7_75t_L    B   eco_id_read
spare_apb_0_or2x2_0                 OR2x2_ASAP7_75t_L    Y   eco_prdata1_d
u_apb_regs.prdata_q[1]$_DFF_P_      -                    D   eco_prdata1_d
spare_apb_0_invx2_1                 INVx2_ASAP7_75t_L    A   _12601_
spare_apb_0_invx2_1                 INVx2_ASAP7_75t_L    Y   eco_apb_run
spare_apb_0_ao22x1_0                AO22x1_ASAP7_75t_L   A1  eco_apb_run
spare_apb_0_ao22x1_0                AO22x1_ASAP7_75t_L   A2  _01507_
spare_apb_0_ao22x1_0                AO22x1_ASAP7_75t_L   B1  _44610_
spare_apb_0_ao22x1_0                AO22x1_ASAP7_75t_L   B2  _44610_
spare_apb_0_ao22x1_0                AO22x1_ASAP7_75t_L   Y   eco_pending_d
u_apb_regs.cfg_pending_q$_DFFE_PP_  -                    D   eco_pending_d
