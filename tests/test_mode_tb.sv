// ==============================================================
// test_mode_tb.sv
// Registers clocked by SCAN_CLK in test mode
// ==============================================================

`timescale 1ns/1ps

module test_mode_tb;

  localparam real CORE_NS   = 0.938;
  localparam real PCLK_NS   = 10.0;
  localparam real SCAN_NS   = 10.0;
  localparam real RESET_NS  = 500.0;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_FAULT   = 12'h024;
  localparam logic [31:0] ID_VALUE    = 32'h574C_4202;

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
  bit pclk_running = 1;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_lrx = 1'b0;
    #(CORE_NS * 0.3);
    forever #(CORE_NS / 2.0) clk_lrx = ~clk_lrx;
  end

  // PCLK runs at 7 ns here, so that its edges cannot pass for SCAN_CLK's
  initial begin
    pclk = 1'b0;
    forever begin
      #3.5;
      pclk = pclk_running ? ~pclk : 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_NS / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // The register clock of the current mode
  logic register_clk;
  assign register_clk = test_mode ? scan_clk : pclk;

  // ------------------------------------------------------------
  // APB access on the register clock
  // ------------------------------------------------------------

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waits;
    @(negedge register_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge register_clk);
    apb_penable = 1'b1;
    waits = 0;
    done  = 0;
    forever begin
      @(posedge register_clk);
      if (apb_pready === 1'b1) begin
        done  = 1;
        rdata = apb_prdata;
        break;
      end
      waits++;
      if (waits > 64)
        break;
    end
    @(negedge register_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    bit          done;
    access(0, addr, '0, data, done);
    if (!done)
      fail($sformatf("read of 0x%03h did not complete", addr));
    else if (data !== value)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    bit          done;
    access(1, addr, value, data, done);
    if (!done)
      fail($sformatf("write of 0x%03h did not complete", addr));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    logic [31:0] data;
    bit          done;

    test_mode  = 1'b0;
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_apb_n  = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    rst_apb_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_apb_n  = 1'b1;
    #100.0;

    // Functional mode on PCLK
    expect_read(REG_ID, ID_VALUE);
    write(REG_TIMEOUT, 32'h15);
    expect_read(REG_TIMEOUT, 32'h15);

    // A flit A without its flit B after the quiet time is a link fault
    #(400.0 * CORE_NS);
    @(negedge clk_lrx);
    phy_rx_valid = 1'b1;
    phy_rx_sof   = 1'b1;
    @(negedge clk_lrx);
    phy_rx_valid = 1'b0;
    phy_rx_sof   = 1'b0;
    #200.0;
    expect_read(REG_FAULT, 32'h2);

    // Test mode with SCAN_CLK stopped: no register clock at all
    #20.0;
    test_mode = 1'b1;
    #50.0;
    pclk_running = 1;
    fork
      begin
        @(negedge pclk);
        apb_psel = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (64) @(posedge pclk);
        if (apb_pready === 1'b1)
          fail("register access completed on PCLK with test_mode high and SCAN_CLK stopped");
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join

    // Test mode on SCAN_CLK: registers keep their values
    scan_running = 1;
    repeat (8) @(posedge scan_clk);
    expect_read(REG_TIMEOUT, 32'h15);

    // The APB reset is held released by its synchronizer in test mode
    rst_apb_n = 1'b0;
    #(RESET_NS);
    rst_apb_n = 1'b1;
    repeat (4) @(posedge scan_clk);
    expect_read(REG_TIMEOUT, 32'h15);
    write(REG_TIMEOUT, 32'h2A);
    expect_read(REG_TIMEOUT, 32'h2A);

    // So are the core and link receive resets: the fault is kept
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    repeat (8) @(posedge scan_clk);
    expect_read(REG_FAULT, 32'h2);

    // Resets pulsed with SCAN_CLK stopped, then back to functional mode:
    // the synchronizers were held, so nothing is reset on the way out
    scan_running = 0;
    #50.0;
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    rst_apb_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_apb_n  = 1'b1;
    #20.0;
    test_mode = 1'b0;
    expect_read(REG_TIMEOUT, 32'h2A);
    expect_read(REG_FAULT, 32'h2);

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #40000.0;
    $display("BENCH FAIL at %0.3f ns: watchdog", $realtime);
    $finish;
  end

endmodule
