// ==============================================================
// round_robin.sv
// Round-robin choice among eight requests
// ==============================================================

module round_robin (
    input  logic [7:0] request,
    input  logic [2:0] last,
    output logic       any,
    output logic [2:0] pick
);

    logic [7:0] above;
    logic [7:0] preferred;
    logic [7:0] candidates;

    function automatic logic [2:0] first_set(input logic [7:0] bits);
        first_set = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i])
                first_set = 3'(i);
        end
    endfunction

    assign above      = 8'hFE << last;
    assign preferred  = request & above;
    assign candidates = (|preferred) ? preferred : request;
    assign any        = |request;
    assign pick       = first_set(candidates);

endmodule
