// ==============================================================
// link_rx.sv
// Flit-pair assembly and CRC check
// ==============================================================

module link_rx (
    input  logic         clk,
    input  logic         arst_n,

    input  logic [143:0] phy_rx_data,
    input  logic         phy_rx_valid,
    input  logic         phy_rx_sof,
    input  logic         core_link_seen,

    output logic         wr_valid,
    output logic [272:0] wr_data
);

    localparam logic [15:0] CRC_SEED = 16'hFFFF;

    // ----------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------

    logic         flit_valid_q;
    logic         flit_sof_q;
    logic [143:0] flit_data_q;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            flit_valid_q <= 1'b0;
        else
            flit_valid_q <= phy_rx_valid;
    end

    always_ff @(posedge clk) begin
        flit_sof_q  <= phy_rx_sof;
        flit_data_q <= phy_rx_data;
    end

    // ----------------------------------------------------------
    // Pair assembly
    // ----------------------------------------------------------

    logic         flit_a;
    logic         flit_b;
    logic         aligned_q;
    logic         held_a_q;
    logic [143:0] held_data_q;
    logic [15:0]  held_crc_q;
    logic [15:0]  crc_a;

    assign flit_a = flit_valid_q & flit_sof_q;
    assign flit_b = flit_valid_q & ~flit_sof_q & aligned_q;

    // CRC state after header and record bits 255 to 128, carried into the
    // flit-B cycle to split the 272-bit tree over two stages
    link_crc16 #(
        .DATA_BITS (144)
    ) u_crc_a (
        .seed (CRC_SEED),
        .data (flit_data_q),
        .crc  (crc_a)
    );

    // The partner may already be sending when this receiver leaves reset,
    // so flits B are dropped without error until the first flit A.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            aligned_q <= 1'b0;
            held_a_q  <= 1'b0;
        end else begin
            aligned_q <= aligned_q | flit_a;
            held_a_q  <= flit_a;
        end
    end

    always_ff @(posedge clk) begin
        if (flit_a) begin
            held_data_q <= flit_data_q;
            held_crc_q  <= crc_a;
        end
    end

    // ----------------------------------------------------------
    // CRC check and pair word
    // ----------------------------------------------------------

    logic [15:0]  crc_pair;
    logic         crc_error;
    logic         pair_broken;
    logic         word_valid_q;
    logic [272:0] word_q;
    logic         pair_done;
    logic         pair_error;
    logic [15:0]  pair_header;
    logic         pair_news;
    logic         link_seen;
    logic         last_up_q;
    logic         fresh_q;

    link_crc16 #(
        .DATA_BITS (128)
    ) u_crc_b (
        .seed (held_crc_q),
        .data (flit_data_q[127:0]),
        .crc  (crc_pair)
    );

    assign crc_error = crc_pair != flit_data_q[143:128];

    // Flit A not followed by flit B, or flit B without flit A. A flit A in
    // place of flit B also starts the next pair.
    assign pair_broken = held_a_q ^ flit_b;

    // ----------------------------------------------------------
    // Idle filter
    // ----------------------------------------------------------

    // Once the core has taken a good pair, a good pair whose header
    // carries no record, credit or confirmation and repeats the last
    // link-up bit is not written, so that the core's link region can
    // stop its clock while the partner sends idle pairs. After a receive
    // reset the first good pair is always written, because the last
    // link-up bit written before the reset is lost.
    sync_bits #(
        .WIDTH (1)
    ) u_link_seen_sync (
        .clk    (clk),
        .arst_n (arst_n),
        .d      (core_link_seen),
        .q      (link_seen)
    );

    assign pair_done   = held_a_q | flit_b;
    assign pair_error  = pair_broken | crc_error;
    assign pair_header = held_data_q[143:128];
    assign pair_news   = pair_error | pair_header[15] | pair_header[14] | pair_header[12] |
                         (pair_header[13] ^ last_up_q) | ~link_seen | ~fresh_q;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            word_valid_q <= 1'b0;
            last_up_q    <= 1'b0;
            fresh_q      <= 1'b0;
        end else begin
            word_valid_q <= pair_done & pair_news;
            if (pair_done && !pair_error) begin
                last_up_q <= pair_header[13];
                fresh_q   <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_done)
            word_q <= {pair_error, held_data_q, flit_data_q[127:0]};
    end

    assign wr_valid = word_valid_q;
    assign wr_data  = word_q;

endmodule
