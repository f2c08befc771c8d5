// ==============================================================
// files.f
// RTL file list, wrappers first and top last
// ==============================================================

rtl/sram_log_bank.sv
rtl/sram_hold.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_bits.sv
rtl/reset_sync.sv
rtl/link_crc16.sv
rtl/link_tx.sv
rtl/link_rx.sv
rtl/rx_fifo.sv
rtl/apb_regs.sv
rtl/secded_encode.sv
rtl/secded_syndrome.sv
rtl/secded_correct.sv
rtl/round_robin.sv
rtl/capture.sv
rtl/log_store.sv
rtl/hold_buffer.sv
rtl/rx_dispatch.sv
rtl/compare.sv
rtl/retire.sv
rtl/fault_monitor.sv
rtl/anchovy_wlb.sv
