// ==============================================================
// local_gate_shift_tb.sv
// Shift clocks through the local clock gates
// ==============================================================

`timescale 1ns/1ps

module local_gate_shift_tb;

  localparam real CORE_NS  = 0.938;
  localparam real SCAN_NS  = 10.0;
  localparam real RESET_NS = 500.0;
  localparam int  EDGES    = 16;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic           clk_core;
  logic           clk_lrx;
  logic           pclk;
  logic           scan_clk;
  logic           rst_core_n;
  logic           rst_lrx_n;
  logic           rst_apb_n;
  logic [7:0]     s_axi_awid;
  logic [39:0]    s_axi_awaddr;
  logic [7:0]     s_axi_awlen;
  logic [2:0]     s_axi_awsize;
  logic [1:0]     s_axi_awburst;
  logic           s_axi_awlock;
  logic [3:0]     s_axi_awcache;
  logic [2:0]     s_axi_awprot;
  logic [3:0]     s_axi_awqos;
  logic           s_axi_awvalid;
  logic           s_axi_awready;
  logic [127:0]   s_axi_wdata;
  logic [15:0]    s_axi_wstrb;
  logic           s_axi_wlast;
  logic           s_axi_wvalid;
  logic           s_axi_wready;
  logic [7:0]     s_axi_bid;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_bvalid;
  logic           s_axi_bready;
  logic [7:0]     m_axi_awid;
  logic [39:0]    m_axi_awaddr;
  logic [7:0]     m_axi_awlen;
  logic [2:0]     m_axi_awsize;
  logic [1:0]     m_axi_awburst;
  logic           m_axi_awlock;
  logic [3:0]     m_axi_awcache;
  logic [2:0]     m_axi_awprot;
  logic [3:0]     m_axi_awqos;
  logic           m_axi_awvalid;
  logic           m_axi_awready;
  logic [127:0]   m_axi_wdata;
  logic [15:0]    m_axi_wstrb;
  logic           m_axi_wlast;
  logic           m_axi_wvalid;
  logic           m_axi_wready;
  logic [7:0]     m_axi_bid;
  logic [1:0]     m_axi_bresp;
  logic           m_axi_bvalid;
  logic           m_axi_bready;
  logic [143:0]   phy_tx_data;
  logic           phy_tx_valid;
  logic           phy_tx_sof;
  logic [143:0]   phy_rx_data;
  logic           phy_rx_valid;
  logic           phy_rx_sof;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           fault;
  logic           test_mode;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  anchovy_wlb dut (.*);

  // ------------------------------------------------------------
  // Idle inputs
  // ------------------------------------------------------------

  initial begin
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst} = '0;
    {s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos, s_axi_awvalid} = '0;
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_wvalid} = '0;
    s_axi_bready  = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    {m_axi_bid, m_axi_bresp, m_axi_bvalid} = '0;
    {phy_rx_data, phy_rx_valid, phy_rx_sof} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  bit scan_running = 0;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_lrx = 1'b0;
    #(CORE_NS * 0.3);
    forever #(CORE_NS / 2.0) clk_lrx = ~clk_lrx;
  end

  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_NS / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Edge counts below the local gates
  // ------------------------------------------------------------

  int macro_edges [8];
  int slot_edges  [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_macro_count
    always @(posedge dut.u_log_store.g_bank[bank].macro_clock)
      macro_edges[bank]++;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_count
    always @(posedge dut.u_rx_fifo.g_slot[slot].slot_clock)
      slot_edges[slot]++;
  end

  int errors = 0;

  // With no bank access and no push every local gate is closed, so it
  // passes SCAN_CLK edges only while scan_en is high.
  task automatic shift(input logic enable);
    macro_edges = '{default: 0};
    slot_edges  = '{default: 0};
    @(negedge scan_clk);
    scan_en = enable;
    repeat (EDGES) @(posedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (macro_edges[index] != (enable ? EDGES : 0)) begin
        errors++;
        $display("BENCH FAIL: macro gate of bank %0d passed %0d of %0d SCAN_CLK edges with scan_en %0b",
                 index, macro_edges[index], EDGES, enable);
      end
      if (slot_edges[index] != (enable ? EDGES : 0)) begin
        errors++;
        $display("BENCH FAIL: slot gate %0d passed %0d of %0d SCAN_CLK edges with scan_en %0b",
                 index, slot_edges[index], EDGES, enable);
      end
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    test_mode  = 1'b0;
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    rst_apb_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_apb_n  = 1'b1;
    #200.0;

    // Shift with every enable low, then the same edges without scan_en
    test_mode = 1'b1;
    #50.0;
    scan_running = 1;
    repeat (4) @(posedge scan_clk);
    shift(1'b1);
    shift(1'b0);
    shift(1'b1);

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
