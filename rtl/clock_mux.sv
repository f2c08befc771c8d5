// ==============================================================
// clock_mux.sv
// Functional or scan clock select from LVT cells
// ==============================================================

module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    // The kit has no clock mux cell. The select is static in every mode,
    // so an AND-OR cell needs no glitch protection here.
    INVx2_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk_func),
        .A2 (select_n),
        .B1 (clk_test),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
