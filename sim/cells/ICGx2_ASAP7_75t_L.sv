// ==============================================================
// ICGx2_ASAP7_75t_L.sv
// Simulation model of the LVT integrated clock gate
// ==============================================================

module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;

    // Latch transparent while CLK is low
    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
