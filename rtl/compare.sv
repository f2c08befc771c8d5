// ==============================================================
// compare.sv
// Partner record against local log, confirmations
// ==============================================================

module compare (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           enable,
    input  logic           frozen,

    // Local and partner progress
    input  logic [71:0]    captured_count,
    input  logic [7:0]     list_nonempty,
    input  logic [47:0]    list_head,
    input  logic           hold_write_next,

    // Hold buffer read and list take
    output logic           hold_read_valid,
    output logic [2:0]     hold_read_master,
    output logic [5:0]     hold_read_entry,
    input  logic [255:0]   hold_rdata,

    // Log compare port
    output logic           log_valid,
    output logic [2:0]     log_master,
    output logic [17:0]    log_user,
    input  logic           log_ready,
    input  logic           log_rvalid,
    input  logic [255:0]   log_rdata,
    input  logic [17:0]    log_ruser,

    // Matched entry
    output logic           free_valid,
    output logic [5:0]     free_entry,

    // Confirmations to the framer
    output logic           conf_valid,
    output logic [2:0]     conf_master,
    output logic [8:0]     conf_tag,
    input  logic           conf_ready,

    // Counts
    output logic [71:0]    matched_count,
    output logic [71:0]    taken_count,

    // Faults
    output logic           mismatch,
    output logic           uncorrectable,
    output logic [2:0]     fault_master,
    output logic [8:0]     fault_tag,

    output logic           busy
);

    // ==========================================================
    // Issue
    // ==========================================================

    logic [8:0]  taken   [8];
    logic [8:0]  matched [8];
    logic [7:0]  waiting;
    logic [7:0]  eligible;
    logic [2:0]  last_pick;
    logic        any_eligible;
    logic [2:0]  pick;
    logic        issue;
    logic        read_q;
    logic [2:0]  read_master_q;
    logic [5:0]  read_entry_q;

    // A master with a partner record waiting whose local record has
    // been written. The master taken in the last cycle sits out one
    // cycle, because its list head moves only at the end of this one.
    for (genvar m = 0; m < 8; m++) begin : g_eligible
        assign waiting[m]  = list_nonempty[m] & (taken[m] != captured_count[9*m +: 9]);
        assign eligible[m] = waiting[m] & ~(read_q & (read_master_q == 3'(m)));
    end

    round_robin u_issue_choice (
        .request (eligible),
        .last    (last_pick),
        .any     (any_eligible),
        .pick    (pick)
    );

    assign issue = enable & ~frozen & any_eligible & ~hold_write_next & log_ready;

    assign log_valid  = issue;
    assign log_master = pick;
    assign log_user   = {pick, list_head[6*pick +: 6], taken[pick]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_q    <= 1'b0;
            last_pick <= '0;
        end else begin
            read_q <= issue;
            if (issue)
                last_pick <= pick;
        end
        read_master_q <= pick;
        read_entry_q  <= list_head[6*pick +: 6];
    end

    assign hold_read_valid  = read_q;
    assign hold_read_master = read_master_q;
    assign hold_read_entry  = read_entry_q;

    for (genvar m = 0; m < 8; m++) begin : g_taken
        always_ff @(posedge clk) begin
            if (!rst_n)
                taken[m] <= '0;
            else if (issue && pick == 3'(m))
                taken[m] <= taken[m] + 9'd1;
        end
        assign taken_count[9*m +: 9] = taken[m];
    end

    // ==========================================================
    // Hold-buffer read data
    // ==========================================================

    // The hold record is ready one cycle before its log record at the
    // earliest, and a log read that loses its bank is one cycle later
    // still, so two entries cover the offset.
    logic          hold_arrive;
    logic [255:0]  hold_fifo [2];
    logic          fifo_write_index;
    logic          fifo_read_index;
    logic [1:0]    fifo_count;
    logic          hold_take;

    assign hold_take = log_rvalid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_arrive      <= 1'b0;
            fifo_write_index <= 1'b0;
            fifo_read_index  <= 1'b0;
            fifo_count       <= '0;
        end else begin
            hold_arrive <= read_q;
            if (hold_arrive)
                fifo_write_index <= ~fifo_write_index;
            if (hold_take)
                fifo_read_index <= ~fifo_read_index;
            fifo_count <= fifo_count + {1'b0, hold_arrive} - {1'b0, hold_take};
        end
        if (hold_arrive)
            hold_fifo[fifo_write_index] <= hold_rdata;
    end

    // ==========================================================
    // Syndrome stage
    // ==========================================================

    logic [255:0]  hold_record;
    logic [7:0]    hold_syndrome;
    logic          hold_odd;
    logic [7:0]    local_syndrome;
    logic          local_odd;

    assign hold_record = hold_fifo[fifo_read_index];

    secded_syndrome u_hold_syndrome (
        .record     (hold_record),
        .syndrome   (hold_syndrome),
        .parity_odd (hold_odd)
    );

    secded_syndrome u_local_syndrome (
        .record     (log_rdata),
        .syndrome   (local_syndrome),
        .parity_odd (local_odd)
    );

    logic          s_valid;
    logic [199:0]  s_hold_data;
    logic [7:0]    s_hold_syndrome;
    logic          s_hold_odd;
    logic [199:0]  s_local_data;
    logic [7:0]    s_local_syndrome;
    logic          s_local_odd;
    logic [17:0]   s_user;

    always_ff @(posedge clk) begin
        if (!rst_n)
            s_valid <= 1'b0;
        else
            s_valid <= log_rvalid;
        if (log_rvalid) begin
            s_hold_data      <= hold_record[199:0];
            s_hold_syndrome  <= hold_syndrome;
            s_hold_odd       <= hold_odd;
            s_local_data     <= log_rdata[199:0];
            s_local_syndrome <= local_syndrome;
            s_local_odd      <= local_odd;
            s_user           <= log_ruser;
        end
    end

    // ==========================================================
    // Correction and compare stage
    // ==========================================================

    logic [199:0]  hold_fixed;
    logic          hold_bad;
    logic [199:0]  local_fixed;
    logic          local_bad;

    secded_correct #(.WIDTH(200)) u_hold_correct (
        .data          (s_hold_data),
        .syndrome      (s_hold_syndrome),
        .parity_odd    (s_hold_odd),
        .corrected     (hold_fixed),
        .uncorrectable (hold_bad)
    );

    secded_correct #(.WIDTH(200)) u_local_correct (
        .data          (s_local_data),
        .syndrome      (s_local_syndrome),
        .parity_odd    (s_local_odd),
        .corrected     (local_fixed),
        .uncorrectable (local_bad)
    );

    logic          r_valid;
    logic          r_equal;
    logic          r_bad;
    logic [2:0]    r_master;
    logic [5:0]    r_entry;
    logic [8:0]    r_tag;

    always_ff @(posedge clk) begin
        if (!rst_n)
            r_valid <= 1'b0;
        else
            r_valid <= s_valid;
        if (s_valid) begin
            r_equal  <= hold_fixed == local_fixed;
            r_bad    <= hold_bad | local_bad;
            r_master <= s_user[17:15];
            r_entry  <= s_user[14:9];
            r_tag    <= s_user[8:0];
        end
    end

    // ==========================================================
    // Result
    // ==========================================================

    // Results that reach this stage after a freeze are dropped. The
    // records behind a mismatch were issued before its result was
    // known, and the freeze makes that harmless.
    logic result;
    logic match;

    assign result = r_valid & ~frozen;
    assign match  = result & r_equal & ~r_bad;

    assign mismatch      = result & ~r_bad & ~r_equal;
    assign uncorrectable = result & r_bad;
    assign fault_master  = r_master;
    assign fault_tag     = r_tag;

    assign free_valid = match;
    assign free_entry = r_entry;

    for (genvar m = 0; m < 8; m++) begin : g_matched
        always_ff @(posedge clk) begin
            if (!rst_n)
                matched[m] <= '0;
            else if (match && r_master == 3'(m))
                matched[m] <= matched[m] + 9'd1;
        end
        assign matched_count[9*m +: 9] = matched[m];
    end

    // ==========================================================
    // Confirmations
    // ==========================================================

    logic [8:0]  sent [8];
    logic [7:0]  unsent;
    logic [2:0]  last_sent;
    logic        any_unsent;
    logic [2:0]  send_pick;
    logic        conf_valid_q;
    logic        conf_load;

    for (genvar m = 0; m < 8; m++) begin : g_unsent
        assign unsent[m] = sent[m] != matched[m];
    end

    round_robin u_conf_choice (
        .request (unsent),
        .last    (last_sent),
        .any     (any_unsent),
        .pick    (send_pick)
    );

    assign conf_load = enable & ~frozen & any_unsent & (~conf_valid_q | conf_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            conf_valid_q <= 1'b0;
            last_sent    <= '0;
        end else begin
            if (conf_load)
                conf_valid_q <= 1'b1;
            else if (conf_valid && conf_ready)
                conf_valid_q <= 1'b0;
            if (conf_load)
                last_sent <= send_pick;
        end
        if (conf_load) begin
            conf_master <= send_pick;
            conf_tag    <= sent[send_pick];
        end
    end

    for (genvar m = 0; m < 8; m++) begin : g_sent
        always_ff @(posedge clk) begin
            if (!rst_n)
                sent[m] <= '0;
            else if (conf_load && send_pick == 3'(m))
                sent[m] <= sent[m] + 9'd1;
        end
    end

    assign conf_valid = conf_valid_q & ~frozen;

    // ==========================================================
    // Activity for the retire clock gate
    // ==========================================================

    assign busy = read_q | hold_arrive | (fifo_count != 2'd0) | s_valid | r_valid |
                  (~frozen & (conf_valid_q | any_unsent | (|waiting)));

endmodule
