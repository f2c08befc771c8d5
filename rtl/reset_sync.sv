// ==============================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ==============================================================

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic       clear_n;
    logic [1:0] stage_q;

    // Test mode holds the reset released, so that scan shift and capture
    // are never disturbed by the functional reset pins.
    assign clear_n = arst_n | test_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n)
            stage_q <= 2'b00;
        else
            stage_q <= {stage_q[0], 1'b1};
    end

    assign rst_n = stage_q[1] | test_mode;

endmodule
