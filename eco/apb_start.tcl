# ==============================================================
# apb_start.tcl
# ECO settings of the APB start change
# ==============================================================

# Registers whose next state the patch changes: every register that the
# idle state of the APB machine loads when a transfer starts
set eco_registers {
    u_apb_regs.state_q*
    u_apb_regs.master_sel_q*
    u_apb_regs.prdata_q*
    u_apb_regs.pready_q
    u_apb_regs.pslverr_q
}
