// ==============================================================
// memory_model.sv
// Memory controller on the east AXI4 write port
// ==============================================================

`timescale 1ns/1ps

module memory_model (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [7:0]   m_axi_awid,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [7:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  import anchovy_wlb_model_pkg::*;
  import anchovy_wlb_tb_pkg::*;

  // ------------------------------------------------------------
  // Controls
  // ------------------------------------------------------------

  int aw_ready_percent = 100;
  int w_ready_percent  = 100;
  int latency_min      = 8;
  int latency_max      = 40;
  int error_write      = -1;
  int writes_taken     = 0;
  int responses_given  = 0;

  // ------------------------------------------------------------
  // Writes waiting for their response
  // ------------------------------------------------------------

  logic [7:0] aw_ids[$];
  int         w_count = 0;
  longint     cycle   = 0;
  longint     due     [256][$];
  logic [1:0] resp    [256][$];
  longint     last_due[256];
  int         pending = 0;

  function automatic void clear();
    aw_ids.delete();
    w_count = 0;
    pending = 0;
    for (int i = 0; i < 256; i++) begin
      due[i].delete();
      resp[i].delete();
      last_due[i] = 0;
    end
  endfunction

  initial
    clear();

  function automatic void pair_up();
    logic [7:0] id;
    longint     when;
    while (aw_ids.size() > 0 && w_count > 0) begin
      id   = aw_ids.pop_front();
      w_count--;
      when = cycle + longint'($urandom_range(latency_min, latency_max));
      if (when <= last_due[id])
        when = last_due[id] + 1;
      last_due[id] = when;
      due[id].push_back(when);
      resp[id].push_back(writes_taken == error_write ? RESP_SLVERR : RESP_OKAY);
      writes_taken++;
      pending++;
    end
  endfunction

  // ------------------------------------------------------------
  // Handshakes
  // ------------------------------------------------------------

  bit b_busy = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      clear();
      b_busy = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready)
        aw_ids.push_back(m_axi_awid);
      if (m_axi_wvalid && m_axi_wready)
        w_count++;
      pair_up();
      if (m_axi_bvalid && m_axi_bready) begin
        void'(due[m_axi_bid].pop_front());
        void'(resp[m_axi_bid].pop_front());
        pending--;
        responses_given++;
        b_busy = 0;
      end
    end
  end

  // One due response, chosen at random among the IDs
  function automatic int pick_id();
    int choices[$];
    for (int i = 0; i < 256; i++)
      if (due[i].size() > 0 && due[i][0] <= cycle)
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  int id_next;

  initial begin
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    m_axi_bvalid  = 1'b0;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    forever begin
      @(negedge clk_core);
      if (!rst_core_n) begin
        m_axi_awready = 1'b0;
        m_axi_wready  = 1'b0;
        m_axi_bvalid  = 1'b0;
        continue;
      end
      m_axi_awready = $urandom_range(0, 99) < aw_ready_percent;
      m_axi_wready  = $urandom_range(0, 99) < w_ready_percent;

      if (!b_busy) begin
        id_next = (pending > 0) ? pick_id() : -1;
        if (id_next >= 0) begin
          m_axi_bid    = 8'(id_next);
          m_axi_bresp  = resp[id_next][0];
          m_axi_bvalid = 1'b1;
          b_busy       = 1;
        end else begin
          m_axi_bvalid = 1'b0;
        end
      end
    end
  end

endmodule
