// ==============================================================
// reset_x_tb.sv
// Control outputs of the netlist after reset from X
// ==============================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD  = 0.938;
    localparam real LRX_PERIOD   = 0.938;
    localparam real APB_PERIOD   = 10.0;
    localparam real RESET_START  = 20.0;
    localparam real RESET_LENGTH = 500.0;
    localparam real SETTLE       = 4 * APB_PERIOD;
    localparam real RUN_END      = 3000.0;

    `include "gate_ports.svh"

    anchovy_wlb dut (.*);

    // ==========================================================
    // Control outputs
    // ==========================================================

    // Payload that a valid qualifies (addresses, data, IDs, responses,
    // m_axi_awlock and m_axi_wlast) may stay unknown while its valid is
    // low, so it is not judged here.
    localparam int CONTROLS = 11;

    wire [CONTROLS-1:0] control = {
        s_axi_awready, s_axi_wready, s_axi_bvalid,
        m_axi_awvalid, m_axi_wvalid, m_axi_bready,
        phy_tx_valid,  phy_tx_sof,
        apb_pready,    apb_pslverr,  fault
    };

    // Names from bit 0 up
    string control_name [CONTROLS] = '{
        "fault", "apb_pslverr", "apb_pready",
        "phy_tx_sof", "phy_tx_valid",
        "m_axi_bready", "m_axi_wvalid", "m_axi_awvalid",
        "s_axi_bvalid", "s_axi_wready", "s_axi_awready"
    };

    // ==========================================================
    // Clocks and resets
    // ==========================================================

    // CLK_LRX starts a third of a period late so that the two core-rate
    // clocks never share an edge.
    initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    initial begin
        #(LRX_PERIOD / 3);
        forever #(LRX_PERIOD / 2) clk_lrx = ~clk_lrx;
    end
    initial forever #(APB_PERIOD / 2) pclk = ~pclk;

    initial begin
        rst_core_n = 1'b1;
        rst_lrx_n  = 1'b1;
        rst_apb_n  = 1'b1;
        #(RESET_START);
        rst_core_n = 1'b0;
        rst_lrx_n  = 1'b0;
        rst_apb_n  = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_lrx_n  = 1'b1;
        rst_apb_n  = 1'b1;
    end

    // ==========================================================
    // Watch
    // ==========================================================

    realtime first_unknown [CONTROLS];
    bit      judging = 1'b0;
    int      unknown_at_start;
    int      unknown_in_reset;

    // A run whose outputs are all known before the reset did not start
    // from X, and would prove nothing.
    initial begin
        foreach (first_unknown[index])
            first_unknown[index] = -1.0;
        #(RESET_START / 2);
        unknown_at_start = $countbits(control, 1'bx, 1'bz);
        #(RESET_START / 2 + RESET_LENGTH - 1.0);
        unknown_in_reset = $countbits(control, 1'bx, 1'bz);
        #(1.0 + SETTLE);
        judging = 1'b1;
    end

    always @(control or judging) begin
        if (judging) begin
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control[index]) && first_unknown[index] < 0)
                    first_unknown[index] = $realtime;
            end
        end
    end

    // ==========================================================
    // Verdict
    // ==========================================================

    initial begin
        automatic int unknown = 0;
        #(RUN_END);
        for (int index = CONTROLS - 1; index >= 0; index--) begin
            automatic string name = control_name[index];
            while (name.len() < 14)
                name = {name, " "};
            if (first_unknown[index] >= 0) begin
                unknown++;
                $display("output %s unknown at %0.1f ns", name, first_unknown[index]);
            end else begin
                $display("output %s known, %b at the end", name, control[index]);
            end
        end
        $display("output unknown before the reset %0d, at its end %0d, after it %0d", unknown_at_start,
                 unknown_in_reset, unknown);
        if (unknown_at_start == 0) begin
            $display("FAIL reset_x every control output was known before the reset, so the run did not start from X");
            $fatal(1);
        end
        if (unknown) begin
            $display("FAIL reset_x %0d of %0d control outputs unknown between %0d and %0d ns", unknown, CONTROLS,
                     $rtoi(RESET_START + RESET_LENGTH + SETTLE), $rtoi(RUN_END));
            $fatal(1);
        end
        $display("PASS reset_x %0d of %0d control outputs unknown between %0d and %0d ns", unknown, CONTROLS,
                 $rtoi(RESET_START + RESET_LENGTH + SETTLE), $rtoi(RUN_END));
        $finish;
    end

endmodule
