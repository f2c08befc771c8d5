// ==============================================================
// secded_syndrome.sv
// Syndrome and overall parity of one record
// ==============================================================

module secded_syndrome (
    input  logic [255:0] record,
    output logic [7:0]   syndrome,
    output logic         parity_odd
);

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

    for (genvar k = 0; k < 8; k++) begin : g_syndrome
        localparam logic [246:0] MASK = check_mask(3'(k));
        assign syndrome[k] = record[247 + k] ^ (^(record[246:0] & MASK));
    end

    assign parity_odd = ^record;

endmodule
