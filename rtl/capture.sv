// ==============================================================
// capture.sv
// West AXI write capture and record build
// ==============================================================

module capture #(
    parameter int LOG_BANKS = 8
) (
    input  logic           clk,
    input  logic           rst_n,

    // West AXI4 write slave
    input  logic [7:0]     s_axi_awid,
    input  logic [39:0]    s_axi_awaddr,
    input  logic [7:0]     s_axi_awlen,
    input  logic [2:0]     s_axi_awsize,
    input  logic [1:0]     s_axi_awburst,
    input  logic           s_axi_awlock,
    input  logic [3:0]     s_axi_awcache,
    input  logic [2:0]     s_axi_awprot,
    input  logic [3:0]     s_axi_awqos,
    input  logic           s_axi_awvalid,
    output logic           s_axi_awready,
    input  logic [127:0]   s_axi_wdata,
    input  logic [15:0]    s_axi_wstrb,
    input  logic           s_axi_wvalid,
    output logic           s_axi_wready,

    // Clock gate terms
    output logic           awready_reg,
    output logic           wready_reg,
    output logic           busy_next,

    // Core state
    input  logic           frozen,
    input  logic [6:0]     credits_held,
    output logic           credit_take,
    input  logic [71:0]    released_count,
    input  logic [6:0]     epoch,

    // Record (E1) and log write request
    output logic           build,
    output logic [2:0]     build_master,
    output logic           record_valid,
    output logic [255:0]   record,
    input  logic           record_taken,

    // Counts
    output logic [71:0]    captured_count,
    output logic           captured_any
);

    localparam int          QUEUE_DEPTH = 4;
    localparam logic [9:0]  REGION_SIZE = 10'(LOG_BANKS * 32);

    localparam logic [1:0]  BURST_FIXED = 2'd0;
    localparam logic [1:0]  BURST_WRAP  = 2'd2;

    // ==========================================================
    // Address queue
    // ==========================================================

    logic [7:0]   queue_id     [QUEUE_DEPTH];
    logic [39:0]  queue_addr   [QUEUE_DEPTH];
    logic [7:0]   queue_len    [QUEUE_DEPTH];
    logic [2:0]   queue_size   [QUEUE_DEPTH];
    logic [1:0]   queue_burst  [QUEUE_DEPTH];
    logic         queue_lock   [QUEUE_DEPTH];
    logic [3:0]   queue_cache  [QUEUE_DEPTH];
    logic [2:0]   queue_prot   [QUEUE_DEPTH];
    logic [3:0]   queue_qos    [QUEUE_DEPTH];

    logic [1:0]   queue_head;
    logic [1:0]   queue_tail;
    logic [2:0]   queue_count;
    logic [2:0]   queue_count_next;
    logic         awready_q;

    logic         aw_accept;
    logic         pop;

    assign aw_accept     = s_axi_awvalid & s_axi_awready;
    assign s_axi_awready = awready_q & ~frozen;
    assign awready_reg   = awready_q;

    assign queue_count_next = queue_count + {2'b00, aw_accept} - {2'b00, pop};

    always_ff @(posedge clk) begin
        if (aw_accept) begin
            queue_id[queue_tail]    <= s_axi_awid;
            queue_addr[queue_tail]  <= s_axi_awaddr;
            queue_len[queue_tail]   <= s_axi_awlen;
            queue_size[queue_tail]  <= s_axi_awsize;
            queue_burst[queue_tail] <= s_axi_awburst;
            queue_lock[queue_tail]  <= s_axi_awlock;
            queue_cache[queue_tail] <= s_axi_awcache;
            queue_prot[queue_tail]  <= s_axi_awprot;
            queue_qos[queue_tail]   <= s_axi_awqos;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            awready_q   <= 1'b0;
        end else begin
            if (aw_accept)
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count_next;
            awready_q   <= queue_count_next != 3'(QUEUE_DEPTH);
        end
    end

    // Head burst
    logic         head_valid;
    logic [7:0]   head_id;
    logic [39:0]  head_addr;
    logic [7:0]   head_len;
    logic [2:0]   head_size;
    logic [1:0]   head_burst;
    logic         head_lock;
    logic [2:0]   master;

    assign head_valid = queue_count != 3'd0;
    assign head_id    = queue_id[queue_head];
    assign head_addr  = queue_addr[queue_head];
    assign head_len   = queue_len[queue_head];
    assign head_size  = queue_size[queue_head];
    assign head_burst = queue_burst[queue_head];
    assign head_lock  = queue_lock[queue_head];
    assign master     = head_id[7:5];

    // ==========================================================
    // Beat holding register
    // ==========================================================

    logic [127:0] beat_data;
    logic [15:0]  beat_strb;
    logic         beat_valid;
    logic         beat_valid_next;
    logic         wready_q;

    logic         w_accept;
    logic         consume;

    assign w_accept     = s_axi_wvalid & s_axi_wready;
    assign s_axi_wready = wready_q & ~frozen;
    assign wready_reg   = wready_q;

    assign beat_valid_next = w_accept | (beat_valid & ~consume);

    always_ff @(posedge clk) begin
        if (w_accept) begin
            beat_data <= s_axi_wdata;
            beat_strb <= s_axi_wstrb;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            wready_q   <= 1'b0;
        end else begin
            beat_valid <= beat_valid_next;
            wready_q   <= ~beat_valid_next;
        end
    end

    // ==========================================================
    // Beat address
    // ==========================================================

    logic [7:0]   beat_count;
    logic         first_beat;
    logic [39:0]  next_address;
    logic [39:0]  beat_address;
    logic         last_beat;

    logic [39:0]  size_bytes;
    logic [39:0]  aligned;
    logic [39:0]  incremented;
    logic [11:0]  wrap_mask;
    logic [39:0]  wrapped;
    logic [39:0]  stepped;

    assign beat_address = first_beat ? head_addr : next_address;
    assign last_beat    = beat_count == head_len;

    assign size_bytes  = 40'd1 << head_size;
    assign aligned     = beat_address & ~(size_bytes - 40'd1);
    assign incremented = aligned + size_bytes;
    assign wrap_mask   = ({4'd0, head_len} << head_size) | ((12'd1 << head_size) - 12'd1);
    assign wrapped     = {beat_address[39:12],
                          (beat_address[11:0] & ~wrap_mask) | (incremented[11:0] & wrap_mask)};

    always_comb begin
        case (head_burst)
            BURST_FIXED: stepped = beat_address;
            BURST_WRAP:  stepped = wrapped;
            default:     stepped = incremented;
        endcase
    end

    always_ff @(posedge clk) begin
        if (consume && !pop)
            next_address <= stepped;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= '0;
            first_beat <= 1'b1;
        end else if (consume) begin
            beat_count <= pop ? 8'd0 : beat_count + 8'd1;
            first_beat <= pop;
        end
    end

    // ==========================================================
    // Build decision
    // ==========================================================

    logic [7:0]   space_q;
    logic [8:0]   captured     [8];
    logic         record_valid_q;
    logic         record_free;
    logic         ready;
    logic         record_due;
    logic         drop;

    assign record_free = ~record_valid_q | record_taken;
    assign ready       = beat_valid & head_valid & ~frozen;

    // An exclusive burst gives one record, at its last beat, and its
    // other beats are dropped without a credit.
    assign record_due = ~head_lock | last_beat;

    assign build   = ready & record_due & (|credits_held) & space_q[master] & record_free;
    assign drop    = ready & ~record_due;
    assign consume = build | drop;
    assign pop     = consume & last_beat;

    assign build_master = master;

    // Log space per master
    for (genvar m = 0; m < 8; m++) begin : g_space
        logic [8:0] used;
        assign used = captured[m] - released_count[9*m +: 9];
        always_ff @(posedge clk) begin
            if (!rst_n)
                space_q[m] <= 1'b0;
            else
                space_q[m] <= {1'b0, used} < REGION_SIZE;
        end
    end

    // Capture counts
    for (genvar m = 0; m < 8; m++) begin : g_count
        always_ff @(posedge clk) begin
            if (!rst_n)
                captured[m] <= '0;
            else if (build && master == 3'(m))
                captured[m] <= captured[m] + 9'd1;
        end
        assign captured_count[9*m +: 9] = captured[m];
    end

    // ==========================================================
    // Record build and encode (E1)
    // ==========================================================

    logic [246:0] fields;
    logic [255:0] encoded;
    logic         credit_take_q;
    logic         captured_any_q;

    assign fields[127:0]   = head_lock ? 128'd0 : beat_data;
    assign fields[143:128] = head_lock ? 16'd0 : beat_strb;
    assign fields[183:144] = head_lock ? head_addr : beat_address;
    assign fields[186:184] = head_size;
    assign fields[188:187] = head_burst;
    assign fields[189]     = last_beat;
    assign fields[192:190] = queue_prot[queue_head];
    assign fields[196:193] = queue_cache[queue_head];
    assign fields[199:197] = master;
    assign fields[208:200] = captured[master];
    assign fields[215:209] = epoch;
    assign fields[223:216] = head_id;
    assign fields[227:224] = queue_qos[queue_head];
    assign fields[228]     = head_lock;
    assign fields[246:229] = '0;

    secded_encode u_encode (
        .data   (fields),
        .record (encoded)
    );

    always_ff @(posedge clk) begin
        if (build)
            record <= encoded;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid_q <= 1'b0;
            credit_take_q  <= 1'b0;
            captured_any_q <= 1'b0;
        end else begin
            if (build)
                record_valid_q <= 1'b1;
            else if (record_taken)
                record_valid_q <= 1'b0;
            credit_take_q <= build;
            if (build)
                captured_any_q <= 1'b1;
        end
    end

    assign record_valid = record_valid_q;
    assign credit_take  = credit_take_q;
    assign captured_any = captured_any_q;

    // ==========================================================
    // Activity for the capture clock gate
    // ==========================================================

    // Only a handshake can wake an idle region, and the port gate
    // term covers it, so the busy term looks at work already held.
    assign busy_next = ~frozen &
                       ((beat_valid_next & (queue_count_next != 3'd0)) |
                        build | (record_valid_q & ~record_taken));

endmodule
