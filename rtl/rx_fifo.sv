// ==============================================================
// rx_fifo.sv
// Asynchronous FIFO of received flit pairs
// ==============================================================

module rx_fifo (
    input  logic         wr_clk,
    input  logic         wr_arst_n,
    input  logic         test_enable,
    input  logic         wr_valid,
    input  logic [272:0] wr_data,
    output logic         wr_overflow,

    input  logic         rd_clk,
    input  logic         rd_sync_clk,
    input  logic         rd_arst_n,
    output logic         rd_valid,
    output logic [272:0] rd_data,
    input  logic         rd_pop,
    output logic         rd_overflow,
    output logic         rd_pending
);

    localparam int DEPTH     = 8;
    localparam int ADDR_BITS = 3;

    logic [272:0]       slot_data [DEPTH];
    logic [ADDR_BITS:0] wr_gray_q;
    logic [ADDR_BITS:0] rd_gray_q;

    // ----------------------------------------------------------
    // Write side
    // ----------------------------------------------------------

    logic [ADDR_BITS:0] wr_bin_q;
    logic [ADDR_BITS:0] wr_bin_next;
    logic [ADDR_BITS:0] rd_gray_at_wr;
    logic               full;
    logic               push;
    logic               overflow_q;

    assign wr_bin_next = wr_bin_q + 1'b1;
    assign full        = wr_gray_q == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1],
                                       rd_gray_at_wr[ADDR_BITS-2:0]};
    assign push        = wr_valid & ~full;

    // The overflow flag is cleared asynchronously like the pointers,
    // because CLK_LRX may be stopped through the whole reset.
    always_ff @(posedge wr_clk or negedge wr_arst_n) begin
        if (!wr_arst_n) begin
            wr_bin_q   <= '0;
            wr_gray_q  <= '0;
            overflow_q <= 1'b0;
        end else begin
            if (push) begin
                wr_bin_q  <= wr_bin_next;
                wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
            end
            if (wr_valid & full)
                overflow_q <= 1'b1;
        end
    end

    // Slots, each on its own gated clock
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic slot_clock;

        clock_gate u_slot_gate (
            .clk         (wr_clk),
            .enable      (push & (wr_bin_q[ADDR_BITS-1:0] == ADDR_BITS'(slot))),
            .test_enable (test_enable),
            .gclk        (slot_clock)
        );

        // Each slot is a register of its own, not an array element, so
        // that no memory with eight write clocks is inferred.
        logic [272:0] slot_q;

        always_ff @(posedge slot_clock) begin
            slot_q <= wr_data;
        end

        assign slot_data[slot] = slot_q;
    end

    assign wr_overflow = overflow_q;

    sync_bits #(
        .WIDTH (ADDR_BITS + 1)
    ) u_rd_gray_sync (
        .clk    (wr_clk),
        .arst_n (wr_arst_n),
        .d      (rd_gray_q),
        .q      (rd_gray_at_wr)
    );

    // ----------------------------------------------------------
    // Read side reset
    // ----------------------------------------------------------

    logic wr_side_up;
    logic rd_reset_n;

    // A link receive reset alone must empty the FIFO as seen from the
    // core, so the read side is also held in reset until the write side
    // has been released for two read clocks.
    sync_bits #(
        .WIDTH (1)
    ) u_wr_reset_sync (
        .clk    (rd_sync_clk),
        .arst_n (wr_arst_n),
        .d      (1'b1),
        .q      (wr_side_up)
    );

    assign rd_reset_n = rd_arst_n & wr_side_up;

    // ----------------------------------------------------------
    // Read side
    // ----------------------------------------------------------

    logic [ADDR_BITS:0] rd_bin_q;
    logic [ADDR_BITS:0] rd_bin_next;
    logic [ADDR_BITS:0] wr_gray_at_rd;
    logic               empty;
    logic               load;
    logic               out_valid_q;
    logic [272:0]       out_data_q;

    sync_bits #(
        .WIDTH (ADDR_BITS + 1)
    ) u_wr_gray_sync (
        .clk    (rd_sync_clk),
        .arst_n (rd_reset_n),
        .d      (wr_gray_q),
        .q      (wr_gray_at_rd)
    );

    assign rd_bin_next = rd_bin_q + 1'b1;
    assign empty       = rd_gray_q == wr_gray_at_rd;
    assign load        = ~empty & (~out_valid_q | rd_pop);

    always_ff @(posedge rd_clk or negedge rd_reset_n) begin
        if (!rd_reset_n) begin
            rd_bin_q    <= '0;
            rd_gray_q   <= '0;
            out_valid_q <= 1'b0;
        end else begin
            if (load) begin
                rd_bin_q    <= rd_bin_next;
                rd_gray_q   <= rd_bin_next ^ (rd_bin_next >> 1);
                out_valid_q <= 1'b1;
            end else if (rd_pop) begin
                out_valid_q <= 1'b0;
            end
        end
    end

    // Output register, so the hold buffer write path starts at a flop
    always_ff @(posedge rd_clk) begin
        if (load)
            out_data_q <= slot_data[rd_bin_q[ADDR_BITS-1:0]];
    end

    // The synchronizers run on the ungated clock, so that a new word
    // opens the read side's gate while it is closed.
    assign rd_pending = ~empty | out_valid_q;

    assign rd_valid = out_valid_q;
    assign rd_data  = out_data_q;

    sync_bits #(
        .WIDTH (1)
    ) u_overflow_sync (
        .clk    (rd_sync_clk),
        .arst_n (rd_reset_n),
        .d      (overflow_q),
        .q      (rd_overflow)
    );

endmodule
