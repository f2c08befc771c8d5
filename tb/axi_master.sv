// ==============================================================
// axi_master.sv
// West AXI4 write master of the tracked masters
// ==============================================================

`timescale 1ns/1ps

module axi_master (
  input  logic          clk_core,
  input  logic          rst_core_n,
  output logic [7:0]    s_axi_awid,
  output logic [39:0]   s_axi_awaddr,
  output logic [7:0]    s_axi_awlen,
  output logic [2:0]    s_axi_awsize,
  output logic [1:0]    s_axi_awburst,
  output logic          s_axi_awlock,
  output logic [3:0]    s_axi_awcache,
  output logic [2:0]    s_axi_awprot,
  output logic [3:0]    s_axi_awqos,
  output logic          s_axi_awvalid,
  input  logic          s_axi_awready,
  output logic [127:0]  s_axi_wdata,
  output logic [15:0]   s_axi_wstrb,
  output logic          s_axi_wlast,
  output logic          s_axi_wvalid,
  input  logic          s_axi_wready,
  input  logic [7:0]    s_axi_bid,
  input  logic [1:0]    s_axi_bresp,
  input  logic          s_axi_bvalid,
  output logic          s_axi_bready
);

  import anchovy_wlb_model_pkg::*;
  import anchovy_wlb_tb_pkg::*;

  // ------------------------------------------------------------
  // Controls and progress
  // ------------------------------------------------------------

  int  bready_percent = 100;
  int  beat_gap_max   = 0;
  int  aw_issued      = 0;
  int  w_bursts_begun = 0;
  int  beats_sent     = 0;
  int  epoch          = 0;

  west_burst aw_queue[$];
  west_burst w_queue[$];

  // Queues a burst on both channels
  function automatic void push(west_burst b);
    b.serial = west_serial++;
    aw_queue.push_back(b);
    w_queue.push_back(b);
  endfunction

  function automatic bit quiet();
    return aw_queue.size() == 0 && w_queue.size() == 0;
  endfunction

  // Drops every burst not yet handed over, as at a reset of the interconnect
  function automatic void abandon();
    aw_queue.delete();
    w_queue.delete();
    beat = 0;
    epoch++;
  endfunction

  always @(negedge rst_core_n)
    abandon();

  // ------------------------------------------------------------
  // Address channel
  // ------------------------------------------------------------

  west_burst aw_item;
  int        aw_epoch;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = '0;
    s_axi_awburst = '0;
    s_axi_awlock  = 1'b0;
    s_axi_awcache = '0;
    s_axi_awprot  = '0;
    s_axi_awqos   = '0;
    @(negedge clk_core);
    forever begin
      if (!rst_core_n || aw_queue.size() == 0) begin
        s_axi_awvalid = 1'b0;
        @(negedge clk_core);
        continue;
      end
      aw_item  = aw_queue[0];
      aw_epoch = epoch;
      if (aw_item.aw_after_w || aw_item.aw_gap > 0)
        s_axi_awvalid = 1'b0;
      while (aw_item.aw_after_w && w_bursts_begun <= aw_item.serial && epoch == aw_epoch)
        @(negedge clk_core);
      repeat (aw_item.aw_gap)
        @(negedge clk_core);
      if (epoch != aw_epoch || !rst_core_n)
        continue;

      s_axi_awid    = aw_item.aw.id;
      s_axi_awaddr  = aw_item.aw.addr;
      s_axi_awlen   = aw_item.aw.len;
      s_axi_awsize  = aw_item.aw.size;
      s_axi_awburst = aw_item.aw.burst;
      s_axi_awlock  = aw_item.aw.lock;
      s_axi_awcache = aw_item.aw.cache;
      s_axi_awprot  = aw_item.aw.prot;
      s_axi_awqos   = aw_item.aw.qos;
      s_axi_awvalid = 1'b1;
      do
        @(posedge clk_core);
      while (!(s_axi_awready && rst_core_n) && epoch == aw_epoch);
      if (epoch == aw_epoch) begin
        void'(aw_queue.pop_front());
        aw_issued++;
      end
      @(negedge clk_core);
      s_axi_awvalid = 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Data channel
  // ------------------------------------------------------------

  west_burst w_item;
  int        w_epoch;
  int        beat = 0;

  initial begin
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;
    s_axi_wlast  = 1'b0;
    @(negedge clk_core);
    forever begin
      if (!rst_core_n || w_queue.size() == 0) begin
        s_axi_wvalid = 1'b0;
        beat         = 0;
        @(negedge clk_core);
        continue;
      end
      w_item  = w_queue[0];
      w_epoch = epoch;
      if (beat == 0 && w_item.w_gap > 0) begin
        s_axi_wvalid = 1'b0;
        repeat (w_item.w_gap)
          @(negedge clk_core);
      end else if (beat > 0 && beat_gap_max > 0) begin
        s_axi_wvalid = 1'b0;
        repeat ($urandom_range(0, beat_gap_max))
          @(negedge clk_core);
      end
      if (epoch != w_epoch || !rst_core_n)
        continue;

      s_axi_wdata  = w_item.data[beat];
      s_axi_wstrb  = w_item.strb[beat];
      s_axi_wlast  = (beat == w_item.data.size() - 1);
      s_axi_wvalid = 1'b1;
      if (beat == 0)
        w_bursts_begun = w_item.serial + 1;
      do
        @(posedge clk_core);
      while (!(s_axi_wready && rst_core_n) && epoch == w_epoch);
      if (epoch == w_epoch) begin
        beats_sent++;
        beat++;
        if (beat == w_item.data.size()) begin
          void'(w_queue.pop_front());
          beat = 0;
        end
      end
      @(negedge clk_core);
      s_axi_wvalid = 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Response channel
  // ------------------------------------------------------------

  initial begin
    s_axi_bready = 1'b0;
    forever begin
      @(negedge clk_core);
      s_axi_bready = rst_core_n && ($urandom_range(0, 99) < bready_percent);
    end
  end

endmodule
