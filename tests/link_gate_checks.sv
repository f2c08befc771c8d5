// ==============================================================
// link_gate_checks.sv
// Events into the link region meet an open gate
// ==============================================================

// The link region takes these one-cycle events from the capture and
// retire regions and from the prescaler at the next edge of its gated
// clock, so the gate must pass that edge. Levels that wait until they
// are taken (received words, APB requests) are not checked here.
module link_gate_checks (
    input logic core_clock,
    input logic core_rst_n,
    input logic test_mode,
    input logic link_enable_q,
    input logic credit_take,
    input logic free_valid,
    input logic hold_read_valid,
    input logic compare_mismatch,
    input logic compare_uncorrectable,
    input logic release_uncorrectable,
    input logic memory_error,
    input logic scan_take,
    input logic scan_result_valid,
    input logic readout_done,
    input logic tick
);

    logic [10:0] events;

    assign events = {credit_take, free_valid, hold_read_valid, compare_mismatch,
                     compare_uncorrectable, release_uncorrectable, memory_error,
                     scan_take, scan_result_valid, readout_done, tick};

    always @(posedge core_clock) begin
        if (core_rst_n === 1'b1 && test_mode === 1'b0 && link_enable_q !== 1'b1 && |events)
            $error("link gate closed at an event into the link region (credit_take, free_valid, hold_read_valid, compare_mismatch, compare_uncorrectable, release_uncorrectable, memory_error, scan_take, scan_result_valid, readout_done, tick = %b)",
                   events);
    end

endmodule

bind anchovy_wlb link_gate_checks u_link_gate_checks (.*, .tick(u_fault_monitor.tick));
