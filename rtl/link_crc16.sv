// ==============================================================
// link_crc16.sv
// Parallel CRC-16 (0x1021) over a flit pair
// ==============================================================

module link_crc16 #(
    parameter int DATA_BITS = 272
) (
    input  logic [15:0]          seed,
    input  logic [DATA_BITS-1:0] data,
    output logic [15:0]          crc
);

    localparam int          TERMS = DATA_BITS + 16;
    localparam logic [15:0] POLY  = 16'h1021;

    // Each result bit is the parity of a fixed set of seed and data bits.
    // The sets are found by running the serial register once on terms
    // instead of values, most significant data bit first.
    function automatic logic [15:0][TERMS-1:0] term_masks();
        logic [15:0][TERMS-1:0] state;
        logic [TERMS-1:0]       feedback;

        for (int i = 0; i < 16; i++) begin
            state[i]                = '0;
            state[i][DATA_BITS + i] = 1'b1;
        end

        for (int n = DATA_BITS - 1; n >= 0; n--) begin
            feedback    = state[15];
            feedback[n] = ~feedback[n];
            for (int i = 15; i > 0; i--)
                state[i] = POLY[i] ? (state[i-1] ^ feedback) : state[i-1];
            state[0] = feedback;
        end

        return state;
    endfunction

    localparam logic [15:0][TERMS-1:0] MASKS = term_masks();

    logic [TERMS-1:0] terms;

    assign terms = {seed, data};

    for (genvar i = 0; i < 16; i++) begin : g_bit
        assign crc[i] = ^(terms & MASKS[i]);
    end

endmodule
