// ==============================================================
// reset_split_tb.sv
// Framer pairs under a core reset of split arrival
// ==============================================================

`timescale 1ns/1ps

// The copy of the framer reads the reset of always_ff block k from
// reset_arrival[k], and the check script gives the block count.
`ifndef RESET_SPLIT_BLOCKS
`define RESET_SPLIT_BLOCKS 1
`endif

module reset_split_tb;

    localparam int  BLOCKS       = `RESET_SPLIT_BLOCKS;
    localparam int  PAIRS        = 3;
    localparam real PERIOD       = 1.0;
    localparam real SKEW         = 0.005;
    localparam int  RESET_CYCLES = 8;
    localparam int  RUN_CYCLES   = 6;
    localparam int  RESUME_LIMIT = 12;

    // A framer that registers the reset can still start a pair at the
    // first edge after the fall, so phy_tx_valid must be low only from the
    // third edge after the last block has taken the reset.
    localparam int  STOP_EDGE    = 3;

    localparam int  FLIT_A_EDGE  = 0;
    localparam int  FLIT_B_EDGE  = 1;

    // ==========================================================
    // Framer
    // ==========================================================

    logic              clock = 1'b0;
    logic              rst_n = 1'b0;
    logic [BLOCKS-1:0] reset_arrival = '0;
    logic              clock_open = 1'b1;
    logic              rec_valid = 1'b0;
    logic [255:0]      rec_data = '0;
    logic              rec_ready;
    logic              conf_valid = 1'b0;
    logic [2:0]        conf_master = '0;
    logic [8:0]        conf_tag = '0;
    logic              conf_ready;
    logic [6:0]        credits_held;
    logic              credit_take = 1'b0;
    logic              hold_free = 1'b0;
    logic              rx_good = 1'b0;
    logic              rx_link_up = 1'b0;
    logic              rx_credit = 1'b0;
    logic              frozen = 1'b0;
    logic              restart = 1'b0;
    logic              link_up;
    logic              partner_up;
    logic              partner_down;
    logic              credit_overflow;
    logic              link_seen;
    logic              busy;
    logic [143:0]      phy_tx_data;
    logic              phy_tx_valid;
    logic              phy_tx_sof;

    link_tx_split dut (
        .clk             (clock),
        .clk_free        (clock),
        .rst_n           (rst_n),
        .reset_arrival   (reset_arrival),
        .clock_open      (clock_open),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_ready       (rec_ready),
        .conf_valid      (conf_valid),
        .conf_master     (conf_master),
        .conf_tag        (conf_tag),
        .conf_ready      (conf_ready),
        .credits_held    (credits_held),
        .credit_take     (credit_take),
        .hold_free       (hold_free),
        .rx_good         (rx_good),
        .rx_link_up      (rx_link_up),
        .rx_credit       (rx_credit),
        .frozen          (frozen),
        .restart         (restart),
        .link_up         (link_up),
        .partner_up      (partner_up),
        .partner_down    (partner_down),
        .credit_overflow (credit_overflow),
        .link_seen       (link_seen),
        .busy            (busy),
        .phy_tx_data     (phy_tx_data),
        .phy_tx_valid    (phy_tx_valid),
        .phy_tx_sof      (phy_tx_sof)
    );

    always #(PERIOD / 2) clock = ~clock;

    // ==========================================================
    // Stimulus
    // ==========================================================

    // Inputs change on the falling edge, well away from the reset's
    // window around the rising edge.
    always @(negedge clock) begin
        rec_valid = ($urandom % 4) != 0;
        for (int word = 0; word < 8; word++)
            rec_data[32 * word +: 32] = $urandom;
        conf_valid  = ($urandom % 2) != 0;
        conf_master = 3'($urandom);
        conf_tag    = 9'($urandom);
        credit_take = credits_held != 7'd0 && ($urandom % 4) == 0;
        hold_free   = ($urandom % 16) == 0;
        rx_good     = ($urandom % 4) == 0;
        rx_link_up  = ($urandom % 32) != 0;
        rx_credit   = ($urandom % 2) != 0;
        frozen      = ($urandom % 16) == 0;
    end

    // ==========================================================
    // Pair monitor
    // ==========================================================

    function automatic logic [15:0] pair_crc(input logic [271:0] bits);
        logic [15:0] crc;
        logic        feedback;

        crc = 16'hFFFF;
        for (int n = 271; n >= 0; n--) begin
            feedback = crc[15] ^ bits[n];
            crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    string    trial_name = "start";
    bit       watching = 1'b0;
    int       trials = 0;
    int       completions = 0;
    int       errors = 0;
    realtime  first_arrival = 0.0;
    bit       reset_seen = 1'b0;
    bit       flit_a_last = 1'b0;
    logic [143:0] flit_a;
    realtime  flit_a_edge;

    task automatic report(input string finding);
        errors++;
        $display("reset_split trial %s: %s at %0.3f ns", trial_name, finding, $realtime);
    endtask

    // Outputs are read in the middle of the cycle, from the end of the
    // first reset on, and each edge time is that of the rising edge before.
    always @(negedge clock) begin
        if (watching) begin
            if (flit_a_last) begin
                if (!(phy_tx_valid === 1'b1 && phy_tx_sof === 1'b0))
                    report("broken pair, flit A without flit B");
                else if (phy_tx_data[143:128] !== pair_crc({flit_a, phy_tx_data[127:0]}))
                    report($sformatf("CRC error, flit B carries %h and the pair needs %h",
                                     phy_tx_data[143:128], pair_crc({flit_a, phy_tx_data[127:0]})));
                else if (reset_seen && flit_a_edge < first_arrival && first_arrival < flit_a_edge + PERIOD)
                    completions++;
            end else if (phy_tx_valid !== 1'b0 && phy_tx_sof !== 1'b1) begin
                report("broken pair, flit B without flit A");
            end
            if (phy_tx_valid === 1'b0 && phy_tx_sof !== 1'b0)
                report("phy_tx_sof without phy_tx_valid");

            flit_a_last = phy_tx_valid === 1'b1 && phy_tx_sof === 1'b1;
            flit_a      = phy_tx_data;
            flit_a_edge = $realtime - PERIOD / 2;
        end
    end

    // ==========================================================
    // Trials
    // ==========================================================

    // Blocks with bit k of late_mask set take the reset SKEW after the
    // chosen edge and the others SKEW before it.
    task automatic run_trial(input int edge_kind, input int late_mask, input int pair);
        realtime flit_a_time;
        realtime target;
        int      waited;

        trial_name = $sformatf("%s edge, late mask %b, pair %0d",
                               edge_kind == FLIT_A_EDGE ? "flit-A" : "flit-B",
                               late_mask[BLOCKS-1:0], pair);

        // A flit A on the wire marks the pair, a later one for each pair
        repeat (2 * pair) @(posedge clock);
        waited = 0;
        do begin
            @(posedge clock);
            flit_a_time = $realtime;
            @(negedge clock);
            waited++;
        end while (!(phy_tx_valid === 1'b1 && phy_tx_sof === 1'b1) && waited < RESUME_LIMIT);
        if (waited >= RESUME_LIMIT) begin
            report("no flit A after the release");
            return;
        end

        // Split fall around the edge
        if (edge_kind == FLIT_A_EDGE) begin
            target = flit_a_time + 2.0 * PERIOD;
            #(1.5 * PERIOD - SKEW);
        end else begin
            target = flit_a_time + PERIOD;
            #(0.5 * PERIOD - SKEW);
        end
        first_arrival = late_mask[BLOCKS-1:0] == {BLOCKS{1'b1}} ? target + SKEW : target - SKEW;
        reset_seen    = 1'b1;
        rst_n         = 1'b0;
        reset_arrival = late_mask[BLOCKS-1:0];
        #(2.0 * SKEW);
        reset_arrival = '0;

        // The framer stops
        repeat (STOP_EDGE) @(posedge clock);
        repeat (RESET_CYCLES - STOP_EDGE) begin
            @(negedge clock);
            if (phy_tx_valid !== 1'b0)
                report("phy_tx_valid still high in reset");
        end

        // Release on one edge for every block, as the synchronizer does
        @(negedge clock);
        rst_n         = 1'b1;
        reset_arrival = '1;
        repeat (RUN_CYCLES) @(posedge clock);
        reset_seen = 1'b0;
        trials++;
    endtask

    initial begin
        repeat (4) @(negedge clock);
        rst_n         = 1'b1;
        reset_arrival = '1;
        watching      = 1'b1;

        for (int pair = 0; pair < PAIRS; pair++)
            for (int edge_kind = FLIT_A_EDGE; edge_kind <= FLIT_B_EDGE; edge_kind++)
                for (int late_mask = 0; late_mask < (1 << BLOCKS); late_mask++)
                    run_trial(edge_kind, late_mask, pair);

        repeat (4) @(posedge clock);
        $display("reset_split summary: %0d of %0d trials, %0d blocks, %0d completions, %0d errors",
                 trials, PAIRS * 2 * (1 << BLOCKS), BLOCKS, completions, errors);
        $finish;
    end

endmodule
