// ==============================================================
// retire.sv
// Release to memory and west B responses
// ==============================================================

module retire (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           enable,
    input  logic           frozen,

    // Progress per master
    input  logic [71:0]    captured_count,
    input  logic [71:0]    matched_count,
    input  logic [71:0]    confirmed_count,
    output logic [71:0]    released_count,

    // Log release port
    output logic           log_valid,
    output logic [1:0]     log_kind,
    output logic [2:0]     log_master,
    output logic [3:0]     log_bank,
    output logic [7:0]     log_row,
    output logic [13:0]    log_user,
    input  logic           log_ready,
    input  logic           log_rvalid,
    input  logic [255:0]   log_rdata,
    input  logic [13:0]    log_ruser,
    output logic           log_rtake,
    output logic           retired_valid,
    output logic [2:0]     retired_master,

    // Timeout reads
    input  logic [7:0]     scan_request,
    output logic           scan_take,
    output logic [2:0]     scan_take_master,
    output logic           scan_result_valid,
    output logic [2:0]     scan_result_master,
    output logic [8:0]     scan_result_tag,
    output logic [6:0]     scan_result_epoch,

    // Log readout
    input  logic           readout_pending,
    input  logic [3:0]     readout_bank,
    input  logic [7:0]     readout_row,
    output logic           readout_taken,
    output logic           readout_done,
    output logic [255:0]   readout_data,

    // East AXI4 write master
    output logic [7:0]     m_axi_awid,
    output logic [39:0]    m_axi_awaddr,
    output logic [7:0]     m_axi_awlen,
    output logic [2:0]     m_axi_awsize,
    output logic [1:0]     m_axi_awburst,
    output logic           m_axi_awlock,
    output logic [3:0]     m_axi_awcache,
    output logic [2:0]     m_axi_awprot,
    output logic [3:0]     m_axi_awqos,
    output logic           m_axi_awvalid,
    input  logic           m_axi_awready,
    output logic [127:0]   m_axi_wdata,
    output logic [15:0]    m_axi_wstrb,
    output logic           m_axi_wlast,
    output logic           m_axi_wvalid,
    input  logic           m_axi_wready,
    input  logic [7:0]     m_axi_bid,
    input  logic [1:0]     m_axi_bresp,
    input  logic           m_axi_bvalid,
    output logic           m_axi_bready,

    // West B
    output logic [7:0]     s_axi_bid,
    output logic [1:0]     s_axi_bresp,
    output logic           s_axi_bvalid,
    input  logic           s_axi_bready,

    // Faults
    output logic           uncorrectable,
    output logic [2:0]     fault_master,
    output logic [8:0]     fault_tag,
    output logic           memory_error,

    output logic           busy
);

    localparam logic [1:0] KIND_RELEASE = 2'd0;
    localparam logic [1:0] KIND_SCAN    = 2'd1;
    localparam logic [1:0] KIND_READOUT = 2'd2;

    localparam logic [1:0] RESP_OKAY    = 2'b00;
    localparam logic [1:0] RESP_SLVERR  = 2'b10;

    // Releases in flight never exceed the four places that can hold
    // one while memory stalls (syndrome stage and three AXI entries),
    // so the read bus register is always free for a timeout read.
    localparam logic [2:0] IN_FLIGHT_MAX = 3'd4;
    localparam logic [6:0] TABLE_SIZE    = 7'd32;
    localparam logic [2:0] RELEASES_PER_SCAN = 3'd7;

    function automatic logic [2:0] first_set(input logic [7:0] bits);
        first_set = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i])
                first_set = 3'(i);
        end
    endfunction

    // ==========================================================
    // Issue
    // ==========================================================

    logic [8:0]  issued   [8];
    logic [8:0]  released [8];
    logic [7:0]  wanted;
    logic [7:0]  unreleased;
    logic [2:0]  last_pick;
    logic        any_wanted;
    logic [2:0]  pick;
    logic [2:0]  scan_pick;
    logic        scan_read;
    logic [2:0]  in_flight;
    logic [5:0]  table_count;
    logic        slot;
    logic        table_room;

    for (genvar m = 0; m < 8; m++) begin : g_wanted
        assign wanted[m]     = (issued[m] != matched_count[9*m +: 9]) &
                               (issued[m] != confirmed_count[9*m +: 9]);
        assign unreleased[m] = released[m] != captured_count[9*m +: 9];
    end

    round_robin u_release_choice (
        .request (wanted),
        .last    (last_pick),
        .any     (any_wanted),
        .pick    (pick)
    );

    assign scan_pick  = first_set(scan_request);
    assign scan_read  = unreleased[scan_pick];
    assign slot       = in_flight != IN_FLIGHT_MAX;
    assign table_room = ({1'b0, table_count} + {4'd0, in_flight}) < TABLE_SIZE;

    logic release_go;
    logic scan_go;
    logic scan_wait;
    logic scan_turn_q;
    logic [2:0] scan_passed_q;
    logic readout_go;
    logic accept;

    // Issue choice. A timeout read that has waited behind seven releases
    // goes next, so that a run of releases never holds a scan back, while
    // releases keep seven of every eight slots of the port, well above
    // the capture rate of one record every two cycles. The turn is a
    // register of its own to keep the scan pick off the release path.
    assign scan_wait  = ~frozen & (|scan_request) & scan_read;
    assign readout_go = frozen & readout_pending & slot;
    assign release_go = ~frozen & any_wanted & slot & table_room & ~scan_turn_q;
    assign scan_go    = scan_wait & ~release_go;

    assign log_valid  = enable & (readout_go | release_go | scan_go);
    assign log_kind   = readout_go ? KIND_READOUT : (release_go ? KIND_RELEASE : KIND_SCAN);
    assign log_master = release_go ? pick : scan_pick;
    assign log_bank   = readout_bank;
    assign log_row    = readout_row;
    assign log_user   = {log_kind, log_master,
                         release_go ? issued[pick] : released[scan_pick]};

    assign accept = log_valid & log_ready;

    assign readout_taken = accept & readout_go;

    assign scan_take        = enable & ~frozen & (|scan_request) &
                              (scan_read ? (accept & scan_go) : 1'b1);
    assign scan_take_master = scan_pick;

    // scan_passed_q counts the releases issued while the timeout read
    // waited; the release that completes the count gives the read its turn.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_turn_q   <= 1'b0;
            scan_passed_q <= '0;
        end else if (scan_turn_q) begin
            scan_turn_q   <= scan_wait & ~accept;
            scan_passed_q <= '0;
        end else if (accept & release_go & scan_wait) begin
            scan_turn_q   <= scan_passed_q == RELEASES_PER_SCAN - 3'd1;
            scan_passed_q <= scan_passed_q == RELEASES_PER_SCAN - 3'd1 ? 3'd0 : scan_passed_q + 3'd1;
        end else if (~scan_wait | accept) begin
            scan_passed_q <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            last_pick <= '0;
        else if (accept && release_go)
            last_pick <= pick;
    end

    for (genvar m = 0; m < 8; m++) begin : g_issued
        always_ff @(posedge clk) begin
            if (!rst_n)
                issued[m] <= '0;
            else if (accept && release_go && pick == 3'(m))
                issued[m] <= issued[m] + 9'd1;
        end
    end

    // ==========================================================
    // Read bus register
    // ==========================================================

    logic [7:0]    syndrome;
    logic          odd;
    logic [1:0]    arrival_kind;
    logic          scan_arrive;
    logic          rs_valid;
    logic          rs_leave;
    logic          rs_load;

    secded_syndrome u_syndrome (
        .record     (log_rdata),
        .syndrome   (syndrome),
        .parity_odd (odd)
    );

    assign arrival_kind = log_ruser[13:12];
    assign scan_arrive  = log_rvalid & (arrival_kind == KIND_SCAN);
    assign rs_load      = log_rvalid & ~scan_arrive & (~rs_valid | rs_leave);
    assign log_rtake    = rs_load | scan_arrive;

    // Timeout read: the epoch is corrected straight from the bus
    // register and never enters the syndrome stage.
    logic [6:0]  scan_epoch_fixed;
    logic        scan_bad;

    secded_correct #(.WIDTH(7), .OFFSET(209)) u_scan_correct (
        .data          (log_rdata[215:209]),
        .syndrome      (syndrome),
        .parity_odd    (odd),
        .corrected     (scan_epoch_fixed),
        .uncorrectable (scan_bad)
    );

    logic  scan_result_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            scan_result_valid_q <= 1'b0;
        else
            scan_result_valid_q <= scan_arrive & ~scan_bad & ~frozen;
        if (scan_arrive) begin
            scan_result_master <= log_ruser[11:9];
            scan_result_tag    <= log_ruser[8:0];
            scan_result_epoch  <= scan_epoch_fixed;
        end
    end

    assign scan_result_valid = scan_result_valid_q;

    // ==========================================================
    // Syndrome stage
    // ==========================================================

    logic [255:0]  rs_data;
    logic [7:0]    rs_syndrome;
    logic          rs_odd;
    logic [1:0]    rs_kind;
    logic [2:0]    rs_master;
    logic [8:0]    rs_tag;

    always_ff @(posedge clk) begin
        if (!rst_n)
            rs_valid <= 1'b0;
        else if (rs_load)
            rs_valid <= 1'b1;
        else if (rs_leave)
            rs_valid <= 1'b0;
        if (rs_load) begin
            rs_data     <= log_rdata;
            rs_syndrome <= syndrome;
            rs_odd      <= odd;
            rs_kind     <= arrival_kind;
            rs_master   <= log_ruser[11:9];
            rs_tag      <= log_ruser[8:0];
        end
    end

    // The stored word stays in the syndrome register after a readout,
    // because nothing else is read while the block is frozen.
    assign readout_data = rs_data;

    // ==========================================================
    // Correction
    // ==========================================================

    logic [228:0]  fixed;
    logic          bad;
    logic          rs_release;
    logic          rs_dropped;
    logic          to_axi;
    logic          ax_full;

    secded_correct #(.WIDTH(229)) u_correct (
        .data          (rs_data[228:0]),
        .syndrome      (rs_syndrome),
        .parity_odd    (rs_odd),
        .corrected     (fixed),
        .uncorrectable (bad)
    );

    assign rs_release = rs_kind == KIND_RELEASE;
    assign rs_dropped = frozen | bad;
    assign rs_leave   = rs_valid & (~rs_release | rs_dropped | ~ax_full);
    assign to_axi     = rs_valid & rs_release & ~rs_dropped & ~ax_full;

    // A local record that fails its check is never written to memory.
    assign uncorrectable = (rs_valid & rs_release & ~frozen & bad) |
                           (scan_arrive & ~frozen & scan_bad);
    assign fault_master  = scan_arrive ? log_ruser[11:9] : rs_master;
    assign fault_tag     = scan_arrive ? log_ruser[8:0] : rs_tag;

    logic  readout_done_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            readout_done_q <= 1'b0;
        else
            readout_done_q <= rs_valid & (rs_kind == KIND_READOUT);
    end

    assign readout_done = readout_done_q;

    // ==========================================================
    // AXI stage
    // ==========================================================

    // Three entries: the output registers and two behind them.
    logic [210:0]  corrected_entry;
    logic [210:0]  ax0;
    logic [210:0]  ax1;
    logic [210:0]  ax2;
    logic          ax0_valid;
    logic          ax1_valid;
    logic          ax2_valid;
    logic          aw_pending;
    logic          w_pending;
    logic          ax0_discard;
    logic          ax0_last;
    logic [2:0]    ax0_master;
    logic [7:0]    ax0_id;
    logic          ax0_done;
    logic          ax0_free;

    assign corrected_entry = {rs_master,        // 210:208
                              fixed[228],       // 207 discard
                              fixed[189],       // 206 last
                              fixed[223:216],   // 205:198 id
                              fixed[183:144],   // 197:158 address
                              fixed[186:184],   // 157:155 size
                              fixed[196:193],   // 154:151 cache
                              fixed[192:190],   // 150:148 prot
                              fixed[227:224],   // 147:144 qos
                              fixed[143:128],   // 143:128 strobes
                              fixed[127:0]};    // 127:0   data

    // Master, tag and epoch travel in the user field, and the burst
    // type is always INCR on the east side.
    logic unused_fields;

    assign unused_fields = ^{fixed[215:197], fixed[188:187]};

    assign ax0_master  = ax0[210:208];
    assign ax0_discard = ax0[207];
    assign ax0_last    = ax0[206];
    assign ax0_id      = ax0[205:198];
    assign ax_full     = ax2_valid;

    assign ax0_done = ax0_valid &
                      (ax0_discard |
                       ((~aw_pending | m_axi_awready) & (~w_pending | m_axi_wready)));
    assign ax0_free = ~ax0_valid | ax0_done;

    // Nothing new reaches the bus once frozen. An entry whose valids
    // are already high completes as AXI requires.
    logic          shift;
    logic          ax0_load;
    logic [210:0]  ax0_next;
    logic          dropped_behind;

    assign shift          = ax0_free & ~frozen;
    assign ax0_load       = shift & (ax1_valid | to_axi);
    assign ax0_next       = ax1_valid ? ax1 : corrected_entry;
    assign dropped_behind = frozen & (ax1_valid | ax2_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ax0_valid  <= 1'b0;
            ax1_valid  <= 1'b0;
            ax2_valid  <= 1'b0;
            aw_pending <= 1'b0;
            w_pending  <= 1'b0;
        end else begin
            if (frozen) begin
                if (ax0_done)
                    ax0_valid <= 1'b0;
                ax1_valid <= 1'b0;
                ax2_valid <= 1'b0;
            end else if (shift) begin
                ax0_valid <= ax1_valid | to_axi;
                ax1_valid <= ax2_valid | (ax1_valid & to_axi);
                ax2_valid <= 1'b0;
            end else begin
                ax1_valid <= ax1_valid | to_axi;
                ax2_valid <= ax2_valid | (ax1_valid & to_axi);
            end

            if (ax0_load)
                aw_pending <= ~ax0_next[207];
            else if (m_axi_awready)
                aw_pending <= 1'b0;

            if (ax0_load)
                w_pending <= ~ax0_next[207];
            else if (m_axi_wready)
                w_pending <= 1'b0;
        end

        if (ax0_load)
            ax0 <= ax0_next;
        if (shift) begin
            if (ax2_valid)
                ax1 <= ax2;
            else if (ax1_valid)
                ax1 <= corrected_entry;
        end else if (!ax1_valid) begin
            ax1 <= corrected_entry;
        end else if (!ax2_valid) begin
            ax2 <= corrected_entry;
        end
    end

    assign m_axi_awid    = ax0_id;
    assign m_axi_awaddr  = ax0[197:158];
    assign m_axi_awlen   = 8'd0;
    assign m_axi_awsize  = ax0[157:155];
    assign m_axi_awburst = 2'd1;
    assign m_axi_awlock  = 1'b0;
    assign m_axi_awcache = ax0[154:151];
    assign m_axi_awprot  = ax0[150:148];
    assign m_axi_awqos   = ax0[147:144];
    assign m_axi_awvalid = aw_pending;
    assign m_axi_wdata   = ax0[127:0];
    assign m_axi_wstrb   = ax0[143:128];
    assign m_axi_wlast   = 1'b1;
    assign m_axi_wvalid  = w_pending;

    // ==========================================================
    // Released records
    // ==========================================================

    assign retired_valid  = ax0_done;
    assign retired_master = ax0_master;

    for (genvar m = 0; m < 8; m++) begin : g_released
        always_ff @(posedge clk) begin
            if (!rst_n)
                released[m] <= '0;
            else if (ax0_done && ax0_master == 3'(m))
                released[m] <= released[m] + 9'd1;
        end
        assign released_count[9*m +: 9] = released[m];
    end

    // Releases and readouts in flight, from issue to their exit
    logic [2:0] entering;
    logic [2:0] leaving;

    assign entering = {2'd0, accept & ~scan_go};
    assign leaving  = {2'd0, rs_leave & (~rs_release | rs_dropped)} +
                      {2'd0, ax0_done} +
                      {2'd0, dropped_behind & ax1_valid} +
                      {2'd0, dropped_behind & ax2_valid};

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_flight <= '0;
        else
            in_flight <= in_flight + entering - leaving;
    end

    // ==========================================================
    // Outstanding table
    // ==========================================================

    // Entries leave in release order, so west B responses keep the
    // order of each ID. A discarded burst enters already answered.
    logic [31:0]  table_valid;
    logic [31:0]  table_done;
    logic [31:0]  table_last;
    logic [7:0]   table_id   [32];
    logic [1:0]   table_resp [32];
    logic [4:0]   table_head;
    logic [4:0]   table_tail;
    logic         table_alloc;
    logic         table_retire;

    assign table_alloc = ax0_done;

    // Memory B, registered at the port
    logic         b_valid_q;
    logic [7:0]   b_id_q;
    logic [1:0]   b_resp_q;
    logic         bready_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_valid_q <= 1'b0;
            bready_q  <= 1'b0;
        end else begin
            b_valid_q <= m_axi_bvalid & bready_q;
            bready_q  <= 1'b1;
        end
        b_id_q   <= m_axi_bid;
        b_resp_q <= m_axi_bresp;
    end

    assign m_axi_bready = bready_q;
    assign memory_error = b_valid_q & (b_resp_q != RESP_OKAY);

    // Oldest waiting entry with the returned ID
    logic [31:0]  b_match;
    logic [31:0]  b_match_upper;
    logic [31:0]  b_candidates;
    logic [4:0]   b_entry;
    logic         b_found;

    function automatic logic [4:0] first_of_32(input logic [31:0] bits);
        first_of_32 = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (bits[i])
                first_of_32 = 5'(i);
        end
    endfunction

    for (genvar i = 0; i < 32; i++) begin : g_match
        assign b_match[i] = table_valid[i] & ~table_done[i] & (table_id[i] == b_id_q);
    end

    assign b_match_upper = b_match & ~((32'd1 << table_head) - 32'd1);
    assign b_candidates  = (|b_match_upper) ? b_match_upper : b_match;
    assign b_entry       = first_of_32(b_candidates);
    assign b_found       = b_valid_q & (|b_match);

    // West B
    logic          s_bvalid_q;
    logic          head_ready;
    logic          b_slot;

    assign head_ready   = table_valid[table_head] & table_done[table_head];
    assign b_slot       = ~s_bvalid_q | s_axi_bready;
    assign table_retire = head_ready & (~table_last[table_head] | b_slot);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= '0;
            table_head  <= '0;
            table_tail  <= '0;
            table_count <= '0;
            s_bvalid_q  <= 1'b0;
        end else begin
            if (table_alloc) begin
                table_valid[table_tail] <= 1'b1;
                table_tail              <= table_tail + 5'd1;
            end
            if (table_retire) begin
                table_valid[table_head] <= 1'b0;
                table_head              <= table_head + 5'd1;
            end
            table_count <= table_count + {5'd0, table_alloc} - {5'd0, table_retire};

            if (table_retire && table_last[table_head])
                s_bvalid_q <= 1'b1;
            else if (s_axi_bready)
                s_bvalid_q <= 1'b0;
        end

        if (table_alloc) begin
            table_done[table_tail] <= ax0_discard;
            table_last[table_tail] <= ax0_last;
            table_id[table_tail]   <= ax0_id;
            table_resp[table_tail] <= ax0_discard ? RESP_SLVERR : RESP_OKAY;
        end
        if (b_found) begin
            table_done[b_entry] <= 1'b1;
            table_resp[b_entry] <= b_resp_q;
        end
        if (table_retire && table_last[table_head]) begin
            s_axi_bid   <= table_id[table_head];
            s_axi_bresp <= table_resp[table_head];
        end
    end

    assign s_axi_bvalid = s_bvalid_q;

    // ==========================================================
    // Activity for the retire clock gate
    // ==========================================================

    assign busy = (in_flight != 3'd0) | rs_valid | ax0_valid | ax1_valid | ax2_valid |
                  (table_count != 6'd0) | s_bvalid_q | b_valid_q |
                  scan_result_valid_q | readout_done_q |
                  (~frozen & (any_wanted | (|scan_request)));

endmodule
