// ==============================================================
// secded_encode.sv
// Extended Hamming encoder for one record
// ==============================================================

module secded_encode (
    input  logic [246:0] data,
    output logic [255:0] record
);

    // ----------------------------------------------------------
    // Column masks
    // ----------------------------------------------------------

    // Data bit j takes the j-th position of 1..255 that is not a
    // power of two.
    function automatic logic [246:0] check_mask(input logic [2:0] check_index);
        int         count;
        logic [7:0] code;
        check_mask = '0;
        count      = 0;
        for (int position = 3; position < 256; position++) begin
            if ((position & (position - 1)) != 0) begin
                code              = 8'(position);
                check_mask[count] = code[check_index];
                count++;
            end
        end
    endfunction

    // Bit 255 covers the check bits too, which folds into the data
    // bits whose position has an even number of ones.
    function automatic logic [246:0] parity_mask();
        int count;
        parity_mask = '0;
        count       = 0;
        for (int position = 3; position < 256; position++) begin
            if ((position & (position - 1)) != 0) begin
                parity_mask[count] = ~^position[7:0];
                count++;
            end
        end
    endfunction

    // ----------------------------------------------------------
    // Code word
    // ----------------------------------------------------------

    assign record[246:0] = data;

    for (genvar k = 0; k < 8; k++) begin : g_check
        localparam logic [246:0] MASK = check_mask(3'(k));
        assign record[247 + k] = ^(data & MASK);
    end

    localparam logic [246:0] PARITY_MASK = parity_mask();

    assign record[255] = ^(data & PARITY_MASK);

endmodule
