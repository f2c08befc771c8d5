// ==============================================================
// anchovy_wlb.sv
// Lockstep write-log bridge, top level
// ==============================================================

// The bank count of the log: 8 for the main block, 6 for the derivative.
// Each configuration's design description sets it through the define
// LOG_BANKS, which the bench and the model read too.
`ifndef LOG_BANKS
`define LOG_BANKS 8
`endif

module anchovy_wlb #(
    parameter int LOG_BANKS = `LOG_BANKS
) (
    // Clocks and resets
    input  logic           clk_core,
    input  logic           clk_lrx,
    input  logic           pclk,
    input  logic           scan_clk,
    input  logic           rst_core_n,
    input  logic           rst_lrx_n,
    input  logic           rst_apb_n,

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
    input  logic           s_axi_wlast,
    input  logic           s_axi_wvalid,
    output logic           s_axi_wready,
    output logic [7:0]     s_axi_bid,
    output logic [1:0]     s_axi_bresp,
    output logic           s_axi_bvalid,
    input  logic           s_axi_bready,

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

    // East PHY transmit
    output logic [143:0]   phy_tx_data,
    output logic           phy_tx_valid,
    output logic           phy_tx_sof,

    // East PHY receive
    input  logic [143:0]   phy_rx_data,
    input  logic           phy_rx_valid,
    input  logic           phy_rx_sof,

    // North APB and fault line
    input  logic           apb_psel,
    input  logic           apb_penable,
    input  logic           apb_pwrite,
    input  logic [11:0]    apb_paddr,
    input  logic [31:0]    apb_pwdata,
    output logic [31:0]    apb_prdata,
    output logic           apb_pready,
    output logic           apb_pslverr,
    output logic           fault,

    // South scan
    input  logic           test_mode,
    input  logic           scan_en,
    input  logic [15:0]    scan_in,
    output logic [15:0]    scan_out
);

    localparam int PAIRS = (LOG_BANKS + 1) / 2;

    // ==========================================================
    // Clocks and resets
    // ==========================================================

    logic core_clock;
    logic lrx_clock;
    logic apb_clock;
    logic core_rst_n;
    logic lrx_rst_n;
    logic apb_rst_n;
    logic lrx_arst_n;

    clock_mux u_core_clock_mux (
        .clk_func (clk_core),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (core_clock)
    );

    clock_mux u_lrx_clock_mux (
        .clk_func (clk_lrx),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (lrx_clock)
    );

    clock_mux u_apb_clock_mux (
        .clk_func (pclk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (apb_clock)
    );

    // The core reset also resets the link receiver, so a receive clock
    // that is stopped still leaves its pointers cleared.
    assign lrx_arst_n = rst_lrx_n & rst_core_n;

    reset_sync u_core_reset (
        .clk       (core_clock),
        .arst_n    (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    reset_sync u_lrx_reset (
        .clk       (lrx_clock),
        .arst_n    (lrx_arst_n),
        .test_mode (test_mode),
        .rst_n     (lrx_rst_n)
    );

    reset_sync u_apb_reset (
        .clk       (apb_clock),
        .arst_n    (rst_apb_n),
        .test_mode (test_mode),
        .rst_n     (apb_rst_n)
    );

    logic receiver_running;

    sync_bits #(.WIDTH(1), .STAGES(2)) u_receiver_running (
        .clk    (core_clock),
        .arst_n (rst_core_n),
        .d      (rst_lrx_n),
        .q      (receiver_running)
    );

    // ==========================================================
    // Regional clock gates
    // ==========================================================

    logic              capture_clock;
    logic [PAIRS-1:0]  bank_clock;
    logic              link_clock;
    logic              retire_clock;

    logic              capture_busy_q;
    logic [PAIRS-1:0]  bank_enable_q;
    logic              link_enable_q;
    logic [1:0]        link_linger_q;
    logic              retire_enable_q;
    logic              capture_enable;
    logic              link_wake;

    logic              awready_reg;
    logic              wready_reg;
    logic              capture_busy_next;
    logic              transit_valid_next;
    logic [PAIRS-1:0]  bank_wake;
    logic              compare_busy;
    logic              retire_busy;
    logic              read_busy;
    logic              readout_pending;
    logic              frozen;
    logic              framer_busy;
    logic              dispatch_busy;
    logic              monitor_busy;
    logic              registers_busy;
    logic              receive_pending;
    logic              receive_overflow;

    // AO22 of the port handshakes, ORed with the registered busy term
    assign capture_enable = (s_axi_awvalid & awready_reg) |
                            (s_axi_wvalid & wready_reg) |
                            capture_busy_q;

    // The link gate opens for its own work, for edges of the capture and
    // retire regions, whose events it takes a cycle later, and for work
    // that the ungated synchronizers and the prescaler announce. It then
    // stays open for three more cycles. The capture term is taken from
    // the ports, so the capture gate's enable net gets no extra load.
    assign link_wake = s_axi_awvalid | s_axi_wvalid | capture_busy_q | retire_enable_q |
                       receive_pending | dispatch_busy | framer_busy | monitor_busy |
                       registers_busy | (receive_overflow & ~frozen);

    // Enable registers run on the ungated clock and are set in reset,
    // so every region sees the edges that its synchronous reset needs.
    always_ff @(posedge core_clock) begin
        if (!core_rst_n) begin
            capture_busy_q  <= 1'b1;
            bank_enable_q   <= '1;
            link_enable_q   <= 1'b1;
            link_linger_q   <= 2'd3;
            retire_enable_q <= 1'b1;
        end else begin
            capture_busy_q  <= capture_busy_next | (transit_valid_next & ~frozen);
            bank_enable_q   <= bank_wake;
            link_enable_q   <= link_wake | (link_linger_q != 2'd0);
            link_linger_q   <= link_wake ? 2'd3 : link_linger_q - {1'b0, link_linger_q != 2'd0};
            retire_enable_q <= compare_busy | retire_busy | read_busy |
                               (frozen & readout_pending);
        end
    end

    clock_gate u_capture_gate (
        .clk         (core_clock),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gclk        (capture_clock)
    );

    for (genvar p = 0; p < PAIRS; p++) begin : g_bank_gate
        clock_gate u_bank_gate (
            .clk         (core_clock),
            .enable      (bank_enable_q[p]),
            .test_enable (scan_en),
            .gclk        (bank_clock[p])
        );
    end

    clock_gate u_link_gate (
        .clk         (core_clock),
        .enable      (link_enable_q),
        .test_enable (scan_en),
        .gclk        (link_clock)
    );

    clock_gate u_retire_gate (
        .clk         (core_clock),
        .enable      (retire_enable_q),
        .test_enable (scan_en),
        .gclk        (retire_clock)
    );

    // ==========================================================
    // Port handshakes in reset
    // ==========================================================

    // A gated region needs two edges after the reset asserts before its
    // own registers clear, so the handshake outputs are also held low
    // by the synchronized reset, which asserts at once.
    logic capture_awready;
    logic capture_wready;
    logic retire_awvalid;
    logic retire_wvalid;
    logic retire_bready;
    logic retire_bvalid;

    assign s_axi_awready = capture_awready & core_rst_n;
    assign s_axi_wready  = capture_wready & core_rst_n;
    assign s_axi_bvalid  = retire_bvalid & core_rst_n;
    assign m_axi_awvalid = retire_awvalid & core_rst_n;
    assign m_axi_wvalid  = retire_wvalid & core_rst_n;
    assign m_axi_bready  = retire_bready & core_rst_n;

    // ==========================================================
    // Capture (E0, E1)
    // ==========================================================

    logic [6:0]    credits_held;
    logic          credit_take;
    logic [71:0]   released_count;
    logic [6:0]    epoch;
    logic          build;
    logic [2:0]    build_master;
    logic          record_valid;
    logic [255:0]  record;
    logic          record_taken;
    logic [71:0]   captured_count;
    logic          captured_any;

    capture #(.LOG_BANKS(LOG_BANKS)) u_capture (
        .clk            (capture_clock),
        .rst_n          (core_rst_n),
        .s_axi_awid     (s_axi_awid),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awlen    (s_axi_awlen),
        .s_axi_awsize   (s_axi_awsize),
        .s_axi_awburst  (s_axi_awburst),
        .s_axi_awlock   (s_axi_awlock),
        .s_axi_awcache  (s_axi_awcache),
        .s_axi_awprot   (s_axi_awprot),
        .s_axi_awqos    (s_axi_awqos),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (capture_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (capture_wready),
        .awready_reg    (awready_reg),
        .wready_reg     (wready_reg),
        .busy_next      (capture_busy_next),
        .frozen         (frozen),
        .credits_held   (credits_held),
        .credit_take    (credit_take),
        .released_count (released_count),
        .epoch          (epoch),
        .build          (build),
        .build_master   (build_master),
        .record_valid   (record_valid),
        .record         (record),
        .record_taken   (record_taken),
        .captured_count (captured_count),
        .captured_any   (captured_any)
    );

    // ==========================================================
    // Transit register (E2)
    // ==========================================================

    logic          transit_valid;
    logic [255:0]  transit_record;
    logic          transit_accept;
    logic          rec_ready;

    assign transit_accept     = transit_valid & ~frozen & rec_ready;
    assign record_taken       = record_valid & (~transit_valid | transit_accept);
    assign transit_valid_next = record_taken | (transit_valid & ~transit_accept);

    always_ff @(posedge capture_clock) begin
        if (!core_rst_n)
            transit_valid <= 1'b0;
        else
            transit_valid <= transit_valid_next;
        if (record_taken)
            transit_record <= record;
    end

    // ==========================================================
    // Log
    // ==========================================================

    logic          compare_log_valid;
    logic [2:0]    compare_log_master;
    logic [17:0]   compare_log_user;
    logic          compare_log_ready;
    logic          compare_log_rvalid;
    logic [255:0]  compare_log_rdata;
    logic [17:0]   compare_log_ruser;

    logic          release_log_valid;
    logic [1:0]    release_log_kind;
    logic [2:0]    release_log_master;
    logic [3:0]    release_log_bank;
    logic [7:0]    release_log_row;
    logic [13:0]   release_log_user;
    logic          release_log_ready;
    logic          release_log_rvalid;
    logic [255:0]  release_log_rdata;
    logic [13:0]   release_log_ruser;
    logic          release_log_rtake;
    logic          retired_valid;
    logic [2:0]    retired_master;

    log_store #(.LOG_BANKS(LOG_BANKS)) u_log_store (
        .clk_capture    (capture_clock),
        .clk_retire     (retire_clock),
        .clk_bank       (bank_clock),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .write_valid    (build),
        .write_master   (build_master),
        .write_data     (record),
        .compare_valid  (compare_log_valid),
        .compare_master (compare_log_master),
        .compare_user   (compare_log_user),
        .compare_ready  (compare_log_ready),
        .compare_rvalid (compare_log_rvalid),
        .compare_rdata  (compare_log_rdata),
        .compare_ruser  (compare_log_ruser),
        .release_valid  (release_log_valid),
        .release_kind   (release_log_kind),
        .release_master (release_log_master),
        .release_bank   (release_log_bank),
        .release_row    (release_log_row),
        .release_user   (release_log_user),
        .release_ready  (release_log_ready),
        .release_rvalid (release_log_rvalid),
        .release_rdata  (release_log_rdata),
        .release_ruser  (release_log_ruser),
        .release_rtake  (release_log_rtake),
        .retired_valid  (retired_valid),
        .retired_master (retired_master),
        .bank_wake      (bank_wake),
        .read_busy      (read_busy)
    );

    // ==========================================================
    // Link transmit
    // ==========================================================

    logic          conf_valid;
    logic [2:0]    conf_master;
    logic [8:0]    conf_tag;
    logic          conf_ready;
    logic          free_valid;
    logic [5:0]    free_entry;
    logic          rx_good;
    logic          rx_link_up;
    logic          rx_credit;
    logic          restart;
    logic          link_up;
    logic          partner_up;
    logic          partner_down;
    logic          credit_overflow;
    logic          link_seen;

    link_tx u_link_tx (
        .clk             (link_clock),
        .clk_free        (core_clock),
        .rst_n           (core_rst_n),
        .clock_open      (link_enable_q),
        .rec_valid       (transit_valid & ~frozen),
        .rec_data        (transit_record),
        .rec_ready       (rec_ready),
        .conf_valid      (conf_valid),
        .conf_master     (conf_master),
        .conf_tag        (conf_tag),
        .conf_ready      (conf_ready),
        .credits_held    (credits_held),
        .credit_take     (credit_take),
        .hold_free       (free_valid),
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
        .busy            (framer_busy),
        .phy_tx_data     (phy_tx_data),
        .phy_tx_valid    (phy_tx_valid),
        .phy_tx_sof      (phy_tx_sof)
    );

    // ==========================================================
    // Link receive
    // ==========================================================

    logic          receive_write_valid;
    logic [272:0]  receive_write_data;
    logic          receive_overflow_lrx;
    logic          receive_valid;
    logic [272:0]  receive_data;
    logic          receive_pop;

    link_rx u_link_rx (
        .clk            (lrx_clock),
        .arst_n         (lrx_rst_n),
        .phy_rx_data    (phy_rx_data),
        .phy_rx_valid   (phy_rx_valid),
        .phy_rx_sof     (phy_rx_sof),
        .core_link_seen (link_seen),
        .wr_valid       (receive_write_valid),
        .wr_data        (receive_write_data)
    );

    rx_fifo u_rx_fifo (
        .wr_clk      (lrx_clock),
        .wr_arst_n   (lrx_rst_n),
        .test_enable (scan_en),
        .wr_valid    (receive_write_valid),
        .wr_data     (receive_write_data),
        .wr_overflow (receive_overflow_lrx),
        .rd_clk      (link_clock),
        .rd_sync_clk (core_clock),
        .rd_arst_n   (core_rst_n),
        .rd_valid    (receive_valid),
        .rd_data     (receive_data),
        .rd_pop      (receive_pop),
        .rd_overflow (receive_overflow),
        .rd_pending  (receive_pending)
    );

    logic          hold_write_next;
    logic          entry_available;
    logic          hold_write;
    logic [2:0]    hold_write_master;
    logic [255:0]  hold_write_data;
    logic [71:0]   confirmed_count;
    logic          dispatch_error;

    rx_dispatch u_rx_dispatch (
        .clk             (link_clock),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .fifo_valid      (receive_valid),
        .fifo_data       (receive_data),
        .fifo_pop        (receive_pop),
        .hold_write_next (hold_write_next),
        .entry_available (entry_available),
        .hold_write      (hold_write),
        .hold_master     (hold_write_master),
        .hold_data       (hold_write_data),
        .rx_good         (rx_good),
        .rx_link_up      (rx_link_up),
        .rx_credit       (rx_credit),
        .confirmed_count (confirmed_count),
        .link_error      (dispatch_error),
        .busy            (dispatch_busy)
    );

    // ==========================================================
    // Hold buffer
    // ==========================================================

    logic          hold_read_valid;
    logic [2:0]    hold_read_master;
    logic [5:0]    hold_read_entry;
    logic [255:0]  hold_rdata;
    logic [7:0]    list_nonempty;
    logic [47:0]   list_head;
    logic [6:0]    hold_used;
    logic [2:0]    hold_scan_master;
    logic [6:0]    hold_scan_epoch;

    hold_buffer u_hold_buffer (
        .clk             (link_clock),
        .rst_n           (core_rst_n),
        .restart         (restart),
        .write_valid     (hold_write),
        .write_master    (hold_write_master),
        .write_data      (hold_write_data),
        .epoch           (epoch),
        .entry_available (entry_available),
        .read_valid      (hold_read_valid),
        .read_master     (hold_read_master),
        .read_entry      (hold_read_entry),
        .read_data       (hold_rdata),
        .free_valid      (free_valid),
        .free_entry      (free_entry),
        .list_nonempty   (list_nonempty),
        .list_head       (list_head),
        .used            (hold_used),
        .scan_master     (hold_scan_master),
        .scan_epoch      (hold_scan_epoch)
    );

    // ==========================================================
    // Compare
    // ==========================================================

    logic [71:0]   matched_count;
    logic [71:0]   taken_count;
    logic          compare_mismatch;
    logic          compare_uncorrectable;
    logic [2:0]    compare_fault_master;
    logic [8:0]    compare_fault_tag;

    compare u_compare (
        .clk              (retire_clock),
        .rst_n            (core_rst_n),
        .enable           (retire_enable_q),
        .frozen           (frozen),
        .captured_count   (captured_count),
        .list_nonempty    (list_nonempty),
        .list_head        (list_head),
        .hold_write_next  (hold_write_next),
        .hold_read_valid  (hold_read_valid),
        .hold_read_master (hold_read_master),
        .hold_read_entry  (hold_read_entry),
        .hold_rdata       (hold_rdata),
        .log_valid        (compare_log_valid),
        .log_master       (compare_log_master),
        .log_user         (compare_log_user),
        .log_ready        (compare_log_ready),
        .log_rvalid       (compare_log_rvalid),
        .log_rdata        (compare_log_rdata),
        .log_ruser        (compare_log_ruser),
        .free_valid       (free_valid),
        .free_entry       (free_entry),
        .conf_valid       (conf_valid),
        .conf_master      (conf_master),
        .conf_tag         (conf_tag),
        .conf_ready       (conf_ready),
        .matched_count    (matched_count),
        .taken_count      (taken_count),
        .mismatch         (compare_mismatch),
        .uncorrectable    (compare_uncorrectable),
        .fault_master     (compare_fault_master),
        .fault_tag        (compare_fault_tag),
        .busy             (compare_busy)
    );

    // ==========================================================
    // Retire
    // ==========================================================

    logic [7:0]    scan_request;
    logic          scan_take;
    logic [2:0]    scan_take_master;
    logic          scan_result_valid;
    logic [2:0]    scan_result_master;
    logic [8:0]    scan_result_tag;
    logic [6:0]    scan_result_epoch;
    logic [3:0]    readout_bank;
    logic [7:0]    readout_row;
    logic          readout_taken;
    logic          readout_done;
    logic [255:0]  readout_data;
    logic          release_uncorrectable;
    logic [2:0]    release_fault_master;
    logic [8:0]    release_fault_tag;
    logic          memory_error;

    retire u_retire (
        .clk                (retire_clock),
        .rst_n              (core_rst_n),
        .enable             (retire_enable_q),
        .frozen             (frozen),
        .captured_count     (captured_count),
        .matched_count      (matched_count),
        .confirmed_count    (confirmed_count),
        .released_count     (released_count),
        .log_valid          (release_log_valid),
        .log_kind           (release_log_kind),
        .log_master         (release_log_master),
        .log_bank           (release_log_bank),
        .log_row            (release_log_row),
        .log_user           (release_log_user),
        .log_ready          (release_log_ready),
        .log_rvalid         (release_log_rvalid),
        .log_rdata          (release_log_rdata),
        .log_ruser          (release_log_ruser),
        .log_rtake          (release_log_rtake),
        .retired_valid      (retired_valid),
        .retired_master     (retired_master),
        .scan_request       (scan_request),
        .scan_take          (scan_take),
        .scan_take_master   (scan_take_master),
        .scan_result_valid  (scan_result_valid),
        .scan_result_master (scan_result_master),
        .scan_result_tag    (scan_result_tag),
        .scan_result_epoch  (scan_result_epoch),
        .readout_pending    (readout_pending),
        .readout_bank       (readout_bank),
        .readout_row        (readout_row),
        .readout_taken      (readout_taken),
        .readout_done       (readout_done),
        .readout_data       (readout_data),
        .m_axi_awid         (m_axi_awid),
        .m_axi_awaddr       (m_axi_awaddr),
        .m_axi_awlen        (m_axi_awlen),
        .m_axi_awsize       (m_axi_awsize),
        .m_axi_awburst      (m_axi_awburst),
        .m_axi_awlock       (m_axi_awlock),
        .m_axi_awcache      (m_axi_awcache),
        .m_axi_awprot       (m_axi_awprot),
        .m_axi_awqos        (m_axi_awqos),
        .m_axi_awvalid      (retire_awvalid),
        .m_axi_awready      (m_axi_awready),
        .m_axi_wdata        (m_axi_wdata),
        .m_axi_wstrb        (m_axi_wstrb),
        .m_axi_wlast        (m_axi_wlast),
        .m_axi_wvalid       (retire_wvalid),
        .m_axi_wready       (m_axi_wready),
        .m_axi_bid          (m_axi_bid),
        .m_axi_bresp        (m_axi_bresp),
        .m_axi_bvalid       (m_axi_bvalid),
        .m_axi_bready       (retire_bready),
        .s_axi_bid          (s_axi_bid),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (retire_bvalid),
        .s_axi_bready       (s_axi_bready),
        .uncorrectable      (release_uncorrectable),
        .fault_master       (release_fault_master),
        .fault_tag          (release_fault_tag),
        .memory_error       (memory_error),
        .busy               (retire_busy)
    );

    // ==========================================================
    // Faults
    // ==========================================================

    logic [11:0]   cfg_prescale;
    logic [5:0]    cfg_timeout;
    logic [4:0]    fault_cause;
    logic [2:0]    fault_master;
    logic [8:0]    fault_tag;
    logic          fault_info_valid;
    logic          link_error;

    assign link_error = dispatch_error | credit_overflow | receive_overflow;

    fault_monitor u_fault_monitor (
        .clk                   (link_clock),
        .clk_free              (core_clock),
        .rst_n                 (core_rst_n),
        .cfg_prescale          (cfg_prescale),
        .cfg_timeout           (cfg_timeout),
        .epoch                 (epoch),
        .compare_mismatch      (compare_mismatch),
        .compare_uncorrectable (compare_uncorrectable),
        .compare_master        (compare_fault_master),
        .compare_tag           (compare_fault_tag),
        .release_uncorrectable (release_uncorrectable),
        .release_master        (release_fault_master),
        .release_tag           (release_fault_tag),
        .memory_error          (memory_error),
        .link_error            (link_error),
        .receiver_running      (receiver_running),
        .partner_down          (partner_down),
        .captured_any          (captured_any),
        .restart               (restart),
        .scan_request          (scan_request),
        .scan_take             (scan_take),
        .scan_take_master      (scan_take_master),
        .scan_result_valid     (scan_result_valid),
        .scan_result_master    (scan_result_master),
        .scan_result_tag       (scan_result_tag),
        .scan_result_epoch     (scan_result_epoch),
        .hold_scan_master      (hold_scan_master),
        .hold_scan_nonempty    (list_nonempty[hold_scan_master]),
        .hold_scan_epoch       (hold_scan_epoch),
        .hold_scan_tag         (taken_count[9*hold_scan_master +: 9]),
        .frozen                (frozen),
        .fault_cause           (fault_cause),
        .fault_master          (fault_master),
        .fault_tag             (fault_tag),
        .fault_info_valid      (fault_info_valid),
        .busy                  (monitor_busy)
    );

    // ==========================================================
    // Registers and log readout
    // ==========================================================

    logic [2:0]    master_sel;
    logic          readout_request;

    // The request is a pulse, held here until the retire region has
    // taken it. Bank and row stay on the register outputs meanwhile.
    always_ff @(posedge core_clock) begin
        if (!core_rst_n)
            readout_pending <= 1'b0;
        else if (readout_request)
            readout_pending <= 1'b1;
        else if (readout_taken)
            readout_pending <= 1'b0;
    end

    apb_regs #(.LOG_BANKS(LOG_BANKS)) u_apb_regs (
        .pclk                  (apb_clock),
        .apb_rst_n             (apb_rst_n),
        .apb_psel              (apb_psel),
        .apb_penable           (apb_penable),
        .apb_pwrite            (apb_pwrite),
        .apb_paddr             (apb_paddr),
        .apb_pwdata            (apb_pwdata),
        .apb_prdata            (apb_prdata),
        .apb_pready            (apb_pready),
        .apb_pslverr           (apb_pslverr),
        .fault                 (fault),
        .core_arst_n           (rst_core_n),
        .clk_core              (link_clock),
        .clk_core_free         (core_clock),
        .core_rst_n            (core_rst_n),
        .cfg_timeout           (cfg_timeout),
        .cfg_prescale          (cfg_prescale),
        .core_frozen           (frozen),
        .core_link_up          (link_up),
        .core_partner_up       (partner_up),
        .core_credits_held     (credits_held),
        .core_hold_used        (hold_used),
        .core_fault_cause      (fault_cause),
        .core_fault_master     (fault_master),
        .core_fault_tag        (fault_tag),
        .core_fault_info_valid (fault_info_valid),
        .core_master_sel       (master_sel),
        .core_count_captured   (captured_count[9*master_sel +: 9]),
        .core_count_matched    (matched_count[9*master_sel +: 9]),
        .core_count_confirmed  (confirmed_count[9*master_sel +: 9]),
        .core_count_released   (released_count[9*master_sel +: 9]),
        .core_readout_req      (readout_request),
        .core_readout_bank     (readout_bank),
        .core_readout_row      (readout_row),
        .core_readout_done     (readout_done),
        .core_readout_data     (readout_data),
        .core_busy             (registers_busy)
    );

    // ==========================================================
    // Scan
    // ==========================================================

    // Chains are stitched in the layout, which also drives scan_out.
    assign scan_out = '0;

    // wlast does not delimit bursts (the burst length does), and the
    // receive overflow is taken from the read side.
    logic unused_inputs;

    assign unused_inputs = ^{s_axi_wlast, scan_in, receive_overflow_lrx};

    // ==========================================================
    // Reload window
    // ==========================================================

`ifndef SYNTHESIS
    // Once the core leaves reset, no record may be captured until the core
    // has taken the reload copy, or until the APB side holds no copy to
    // send (an APB reset over the end of the core reset).
    logic reload_wait;

    always_ff @(posedge core_clock) begin
        if (!core_rst_n)
            reload_wait <= 1'b1;
        else if ((u_apb_regs.cfg_req_at_core & ~u_apb_regs.cfg_ack_q) |
                 ~(u_apb_regs.cfg_pending_q | u_apb_regs.cfg_req_q))
            reload_wait <= 1'b0;
    end

    reload_window: assert property (@(posedge core_clock) disable iff (!core_rst_n) !(build & reload_wait))
        else $error("record captured while the reload after a core reset is pending");
`endif

endmodule
