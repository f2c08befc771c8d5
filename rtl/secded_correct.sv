// ==============================================================
// secded_correct.sv
// Single-error correction of the low record bits
// ==============================================================

module secded_correct #(
    parameter int WIDTH  = 200,
    parameter int OFFSET = 0
) (
    input  logic [WIDTH-1:0] data,
    input  logic [7:0]       syndrome,
    input  logic             parity_odd,
    output logic [WIDTH-1:0] corrected,
    output logic             uncorrectable
);

    function automatic logic [7:0] position_of(input int index);
        int count;
        position_of = '0;
        count       = 0;
        for (int position = 3; position < 256; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index)
                    position_of = position[7:0];
                count++;
            end
        end
    endfunction

    logic syndrome_set;
    logic single;

    assign syndrome_set = |syndrome;
    assign single       = syndrome_set & parity_odd;

    // A zero syndrome with odd parity is a single error in the overall
    // parity bit, which leaves the data and check bits intact.
    assign uncorrectable = syndrome_set & ~parity_odd;

    for (genvar j = 0; j < WIDTH; j++) begin : g_bit
        localparam logic [7:0] POSITION = position_of(OFFSET + j);
        assign corrected[j] = data[j] ^ (single & (syndrome == POSITION));
    end

endmodule
