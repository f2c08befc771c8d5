// ==============================================================
// fault_monitor.sv
// Time base, record ageing, fault causes, freeze
// ==============================================================

module fault_monitor (
    input  logic           clk,
    input  logic           clk_free,
    input  logic           rst_n,

    // Configuration
    input  logic [11:0]    cfg_prescale,
    input  logic [5:0]     cfg_timeout,
    output logic [6:0]     epoch,

    // Compare faults
    input  logic           compare_mismatch,
    input  logic           compare_uncorrectable,
    input  logic [2:0]     compare_master,
    input  logic [8:0]     compare_tag,

    // Release faults
    input  logic           release_uncorrectable,
    input  logic [2:0]     release_master,
    input  logic [8:0]     release_tag,
    input  logic           memory_error,

    // Link faults
    input  logic           link_error,
    input  logic           receiver_running,
    input  logic           partner_down,
    input  logic           captured_any,
    output logic           restart,

    // Local records: epoch reads through the release port
    output logic [7:0]     scan_request,
    input  logic           scan_take,
    input  logic [2:0]     scan_take_master,
    input  logic           scan_result_valid,
    input  logic [2:0]     scan_result_master,
    input  logic [8:0]     scan_result_tag,
    input  logic [6:0]     scan_result_epoch,

    // Partner records: arrival epoch of each list head
    output logic [2:0]     hold_scan_master,
    input  logic           hold_scan_nonempty,
    input  logic [6:0]     hold_scan_epoch,
    input  logic [8:0]     hold_scan_tag,

    // State
    output logic           frozen,
    output logic [4:0]     fault_cause,
    output logic [2:0]     fault_master,
    output logic [8:0]     fault_tag,
    output logic           fault_info_valid,
    output logic           busy
);

    // ==========================================================
    // Microsecond time base
    // ==========================================================

    // The prescaler counts on the ungated clock. The gate is opened one
    // cycle ahead of each tick, so that the epoch and the scans see it.
    logic [11:0] prescale_count;
    logic        tick;
    logic        tick_next;
    logic [6:0]  epoch_q;

    assign tick      = prescale_count >= cfg_prescale;
    assign tick_next = tick ? (cfg_prescale == 12'd0) : ({1'b0, prescale_count} + 13'd1 >= {1'b0, cfg_prescale});

    always_ff @(posedge clk_free) begin
        if (!rst_n)
            prescale_count <= '0;
        else
            prescale_count <= tick ? 12'd0 : prescale_count + 12'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            epoch_q <= '0;
        else if (tick)
            epoch_q <= epoch_q + 7'd1;
    end

    assign epoch = epoch_q;

    // ==========================================================
    // Ageing
    // ==========================================================

    // A record of epoch e is late at the first tick whose epoch is at
    // least e + T + 1, which falls between T and T + 1 microseconds
    // after its capture or arrival.
    logic [6:0] age_limit;
    logic [6:0] local_age;
    logic [6:0] hold_age;

    assign age_limit = {1'b0, cfg_timeout} + 7'd2;
    assign local_age = epoch_q - scan_result_epoch;
    assign hold_age  = epoch_q - hold_scan_epoch;

    // Local records. A tick that comes while a scan runs is kept and
    // starts the next scan once this one has read all eight masters, so
    // ticks faster than a scan never starve the higher masters.
    logic [7:0] scan_request_q;
    logic [7:0] scan_clear;
    logic       scan_due_q;
    logic       scan_start;

    assign scan_clear = scan_take ? (8'd1 << scan_take_master) : 8'd0;
    assign scan_start = (tick | scan_due_q) & ~(|scan_request_q);

    always_ff @(posedge clk) begin
        if (!rst_n || frozen) begin
            scan_request_q <= '0;
            scan_due_q     <= 1'b0;
        end else begin
            scan_due_q <= (scan_due_q | tick) & ~scan_start;
            if (scan_start)
                scan_request_q <= '1;
            else
                scan_request_q <= scan_request_q & ~scan_clear;
        end
    end

    assign scan_request = scan_request_q;

    logic local_late;

    assign local_late = scan_result_valid & (local_age >= age_limit);

    // Partner records, one list head a cycle, with ticks kept as above
    logic        hold_scan_active;
    logic [2:0]  hold_scan_index;
    logic        hold_due_q;
    logic        hold_start;
    logic        hold_late;

    assign hold_start = (tick | hold_due_q) & ~hold_scan_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_scan_active <= 1'b0;
            hold_scan_index  <= '0;
            hold_due_q       <= 1'b0;
        end else begin
            hold_due_q <= (hold_due_q | tick) & ~hold_start;
            if (hold_start) begin
                hold_scan_active <= 1'b1;
                hold_scan_index  <= '0;
            end else if (hold_scan_active) begin
                hold_scan_index <= hold_scan_index + 3'd1;
                if (hold_scan_index == 3'd7)
                    hold_scan_active <= 1'b0;
            end
        end
    end

    assign hold_scan_master = hold_scan_index;
    assign hold_late        = hold_scan_active & hold_scan_nonempty & (hold_age >= age_limit);

    // ==========================================================
    // Link state
    // ==========================================================

    // The receiver reset is seen through a synchronizer, and only its
    // fall while the core runs counts.
    logic receiver_running_q;
    logic receiver_reset;

    always_ff @(posedge clk) begin
        if (!rst_n)
            receiver_running_q <= 1'b0;
        else
            receiver_running_q <= receiver_running;
    end

    assign receiver_reset = receiver_running_q & ~receiver_running;

    // A side that has captured nothing follows a partner reset by
    // starting its link again, because no record can be lost.
    assign restart = partner_down & ~captured_any & ~frozen;

    // ==========================================================
    // Causes
    // ==========================================================

    // The timeout and the loss of the partner's link up follow from a
    // freeze on either side, so they are not recorded once frozen.
    logic [4:0] cause_now;
    logic [4:0] cause_q;
    logic       frozen_q;
    logic [2:0] info_master;
    logic [8:0] info_tag;
    logic       info_valid;

    assign cause_now[0] = compare_mismatch;
    assign cause_now[1] = link_error | receiver_reset | (partner_down & captured_any & ~frozen_q);
    assign cause_now[2] = memory_error;
    assign cause_now[3] = (local_late | hold_late) & ~frozen_q;
    assign cause_now[4] = compare_uncorrectable | release_uncorrectable;

    always_comb begin
        info_valid  = 1'b1;
        info_master = compare_master;
        info_tag    = compare_tag;
        if (compare_mismatch) begin
            info_master = compare_master;
            info_tag    = compare_tag;
        end else if (cause_now[1] || cause_now[2]) begin
            info_valid  = 1'b0;
            info_master = '0;
            info_tag    = '0;
        end else if (local_late) begin
            info_master = scan_result_master;
            info_tag    = scan_result_tag;
        end else if (hold_late) begin
            info_master = hold_scan_master;
            info_tag    = hold_scan_tag;
        end else if (release_uncorrectable) begin
            info_master = release_master;
            info_tag    = release_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cause_q          <= '0;
            frozen_q         <= 1'b0;
            fault_master     <= '0;
            fault_tag        <= '0;
            fault_info_valid <= 1'b0;
        end else begin
            cause_q  <= cause_q | cause_now;
            frozen_q <= frozen_q | (|cause_now);
            if (!frozen_q && (|cause_now)) begin
                fault_master     <= info_master;
                fault_tag        <= info_tag;
                fault_info_valid <= info_valid;
            end
        end
    end

    // ==========================================================
    // Work for the link gate
    // ==========================================================

    assign busy = tick_next | hold_scan_active | hold_due_q | scan_due_q | (|scan_request_q) |
                  (receiver_running_q ^ receiver_running);

    assign frozen      = frozen_q;
    assign fault_cause = cause_q;

endmodule
