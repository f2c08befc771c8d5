# ==============================================================
# anchovy_wlb.checks.toml
# Macros, scan, structure and crossings of both speed grades
# ==============================================================

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_awburst", "m_axi_awlock", "m_axi_wlast"]
reason = "every store is released as one INCR beat without lock, so AWLEN is 0, AWBURST is INCR, AWLOCK is 0 and WLAST is 1 (interface specification, AXI4 write master)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axi_wlast"]
reason = "registers are word-addressed, so PADDR bits 1 and 0 are ignored; no writable field lies above bit 11; bursts are delimited by AWLEN, not WLAST (interface specification)"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_ack_q", "u_apb_regs.cfg_req_q", "u_apb_regs.log_ack_q", "u_apb_regs.log_req_q",
          "u_apb_regs.snap_ack_q", "u_apb_regs.snap_req_q", "u_fault_monitor.frozen_q", "u_rx_fifo.overflow_q",
          "u_rx_fifo.rd_gray_q", "u_rx_fifo.wr_gray_q", "u_link_tx.link_up_q"]
reason = "request and acknowledge of the three APB handshakes, the freeze level, the FIFO overflow flag, the Gray pointers of the receive FIFO and the framer's link-up level that the receive filter reads, each through a two-stage sync_bits"

[[crossing]]
scheme = "reset"
from   = ["rst_lrx_n"]
to     = ["u_receiver_running.stage_q", "u_lrx_reset.stage_q"]
reason = "the link receive reset is released through reset_sync and is seen in the core as a level through sync_bits"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
to     = ["u_apb_reset.stage_q"]
reason = "the APB reset is released through reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_apb_regs.fault_q", "u_apb_regs.u_core_up_sync.stage_q", "u_apb_regs.u_frozen_sync.stage_q",
          "u_core_reset.stage_q", "u_lrx_reset.stage_q", "u_receiver_running.stage_q"]
reason = "the core reset clears the fault line and its synchronizer, and asserts the link receive reset, asynchronously"

[[crossing]]
scheme = "reset"
from   = ["u_lrx_reset.stage_q[1]"]
reason = "the synchronized link receive reset clears the synchronizer that tells the read side of the receive FIFO that its write side is up"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_slot[*].slot_q"]
to     = ["u_rx_fifo.out_data_q"]
reason = "receive FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.log_addr_q", "u_apb_regs.master_sel_q", "u_apb_regs.timeout_q", "u_apb_regs.prescale_q"]
to     = ["u_apb_regs.readout_bank_q", "u_apb_regs.readout_row_q", "u_apb_regs.core_master_sel_q",
          "u_apb_regs.cfg_timeout_q", "u_apb_regs.cfg_prescale_q"]
reason = "APB configuration and readout address, held while the request is high and taken in the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.readout_data_q", "u_apb_regs.snap_captured_q", "u_apb_regs.snap_cause_q",
          "u_apb_regs.snap_confirmed_q", "u_apb_regs.snap_credits_q", "u_apb_regs.snap_fault_master_q",
          "u_apb_regs.snap_fault_tag_q", "u_apb_regs.snap_fault_valid_q", "u_apb_regs.snap_frozen_q",
          "u_apb_regs.snap_hold_used_q", "u_apb_regs.snap_link_up_q", "u_apb_regs.snap_matched_q",
          "u_apb_regs.snap_partner_up_q", "u_apb_regs.snap_released_q"]
to     = ["u_apb_regs.prdata_q"]
reason = "core status and readout data, held while the acknowledge is high and read on APB after the synchronized acknowledge"
