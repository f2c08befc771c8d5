// ==============================================================
// fakeram7_256x256.sv
// Behavioral model of the 256x256 log bank macro
// ==============================================================

module fakeram7_256x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] mem [256];

    // One access a cycle, read data held until the next read
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
