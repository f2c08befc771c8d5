// ==============================================================
// sync_bits.sv
// Multi-stage synchronizer with asynchronous clear
// ==============================================================

module sync_bits #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             arst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [STAGES-1:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            stage_q <= '0;
        else
            stage_q <= {stage_q[STAGES-2:0], d};
    end

    assign q = stage_q[STAGES-1];

endmodule
