// ==============================================================
// link_tx.sv
// Flit-pair framer, link bring-up and credit counts
// ==============================================================

module link_tx (
    input  logic         clk,
    input  logic         clk_free,
    input  logic         rst_n,
    input  logic         clock_open,

    input  logic         rec_valid,
    input  logic [255:0] rec_data,
    output logic         rec_ready,

    input  logic         conf_valid,
    input  logic [2:0]   conf_master,
    input  logic [8:0]   conf_tag,
    output logic         conf_ready,

    output logic [6:0]   credits_held,
    input  logic         credit_take,
    input  logic         hold_free,

    input  logic         rx_good,
    input  logic         rx_link_up,
    input  logic         rx_credit,

    input  logic         frozen,
    input  logic         restart,
    output logic         link_up,
    output logic         partner_up,
    output logic         partner_down,
    output logic         credit_overflow,
    output logic         link_seen,
    output logic         busy,

    output logic [143:0] phy_tx_data,
    output logic         phy_tx_valid,
    output logic         phy_tx_sof
);

    // ----------------------------------------------------------
    // Constants
    // ----------------------------------------------------------

    localparam logic [6:0]  CREDIT_WINDOW = 7'd64;
    localparam logic [15:0] CRC_SEED      = 16'hFFFF;

    // ----------------------------------------------------------
    // Pair slots
    // ----------------------------------------------------------

    // The core reset falls at any point of a cycle and reaches the flops
    // at different times. Every register of the framer takes it from this
    // one copy, so the pair phase and the flit registers always see it at
    // the same edge and a pair is never cut.
    logic rst_q;

    always_ff @(posedge clk_free)
        rst_q <= rst_n;

    // The pair phase and the flit registers load in every cycle, so they
    // run on the ungated clock. Everything else is behind the link gate.

    logic running_q;
    logic flit_b_next_q;
    logic pair_start;
    logic send_enable;

    always_ff @(posedge clk_free) begin
        if (!rst_q) begin
            running_q     <= 1'b0;
            flit_b_next_q <= 1'b0;
        end else begin
            running_q     <= 1'b1;
            flit_b_next_q <= running_q & ~flit_b_next_q;
        end
    end

    assign pair_start  = running_q & ~flit_b_next_q;
    assign send_enable = pair_start & ~frozen;

    assign rec_ready  = send_enable;
    assign conf_ready = send_enable;

    // ----------------------------------------------------------
    // Link state from received headers
    // ----------------------------------------------------------

    logic link_up_q;
    logic partner_up_q;
    logic partner_down_q;
    logic partner_fall;
    logic link_clear;

    assign partner_fall = rx_good & ~rx_link_up & partner_up_q;

    // A fall of the partner's link-up bit means that the partner was reset.
    // Credits are dropped in that cycle, before restart arrives, so that
    // capture never spends a credit of the partner's old hold buffer.
    assign link_clear = partner_fall | restart;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            link_up_q      <= 1'b0;
            partner_up_q   <= 1'b0;
            partner_down_q <= 1'b0;
        end else begin
            link_up_q      <= link_up_q | rx_good;
            partner_down_q <= partner_fall;
            if (rx_good)
                partner_up_q <= rx_link_up;
        end
    end

    assign link_up      = link_up_q & ~frozen;
    assign link_seen    = link_up_q;
    assign partner_up   = partner_up_q;
    assign partner_down = partner_down_q;

    // ----------------------------------------------------------
    // Credits held for records to the partner
    // ----------------------------------------------------------

    logic [6:0] credits_q;
    logic       credit_in;
    logic       credit_full;
    logic       credit_overflow_q;

    assign credit_in   = rx_good & rx_credit;
    assign credit_full = credits_q == CREDIT_WINDOW;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            credits_q         <= '0;
            credit_overflow_q <= 1'b0;
        end else begin
            credit_overflow_q <= credit_in & credit_full & ~credit_take & ~link_clear;
            if (link_clear)
                credits_q <= {6'd0, credit_in};
            else if (credit_in & ~credit_take & ~credit_full)
                credits_q <= credits_q + 7'd1;
            else if (credit_take & ~credit_in)
                credits_q <= credits_q - 7'd1;
        end
    end

    assign credits_held    = credits_q;
    assign credit_overflow = credit_overflow_q;

    // ----------------------------------------------------------
    // Credits to grant to the partner
    // ----------------------------------------------------------

    // A credit goes into the ungated flit register only in a cycle in
    // which the gate passes the edge that counts it in grants_q.
    logic [6:0] grants_q;
    logic       grants_due;
    logic       send_credit;

    assign grants_due  = partner_up_q & (grants_q != 7'd0);
    assign send_credit = send_enable & grants_due & clock_open;

    always_ff @(posedge clk) begin
        if (!rst_q)
            grants_q <= CREDIT_WINDOW;
        else if (link_clear)
            grants_q <= CREDIT_WINDOW;
        else if (hold_free & ~send_credit)
            grants_q <= grants_q + 7'd1;
        else if (send_credit & ~hold_free)
            grants_q <= grants_q - 7'd1;
    end

    // ----------------------------------------------------------
    // Header
    // ----------------------------------------------------------

    logic        send_record;
    logic        send_conf;
    logic [15:0] header;

    assign send_record = send_enable & rec_valid;
    assign send_conf   = send_enable & conf_valid;

    assign header = {send_record,
                     send_credit,
                     link_up,
                     send_conf,
                     conf_master & {3{send_conf}},
                     conf_tag & {9{send_conf}}};

    // ----------------------------------------------------------
    // Flit registers and CRC
    // ----------------------------------------------------------

    logic [143:0] flit_q;
    logic [127:0] low_half_q;
    logic         valid_q;
    logic         sof_q;
    logic [15:0]  crc;

    // The CRC is formed in the flit-A cycle from flit A and the held low
    // half, so the record path into flit A carries no XOR tree.
    link_crc16 #(
        .DATA_BITS (272)
    ) u_crc (
        .seed (CRC_SEED),
        .data ({flit_q, low_half_q}),
        .crc  (crc)
    );

    // A reset that arrives in the flit-A cycle still lets flit B out, so
    // that the partner never sees a pair cut short and reports a link fault.
    always_ff @(posedge clk_free) begin
        if (!rst_q && !flit_b_next_q) begin
            flit_q     <= '0;
            low_half_q <= '0;
            valid_q    <= 1'b0;
            sof_q      <= 1'b0;
        end else if (!rst_q) begin
            flit_q     <= {crc, low_half_q};
            sof_q      <= 1'b0;
        end else if (pair_start) begin
            flit_q     <= {header, rec_data[255:128] & {128{send_record}}};
            low_half_q <= rec_data[127:0] & {128{send_record}};
            valid_q    <= 1'b1;
            sof_q      <= 1'b1;
        end else if (running_q) begin
            flit_q     <= {crc, low_half_q};
            sof_q      <= 1'b0;
        end
    end

    // ----------------------------------------------------------
    // Work for the link gate
    // ----------------------------------------------------------

    assign busy = partner_down_q | credit_overflow_q | grants_due;

    assign phy_tx_data  = flit_q;
    assign phy_tx_valid = valid_q;
    assign phy_tx_sof   = sof_q;

endmodule
