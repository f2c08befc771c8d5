// ==============================================================
// anchovy_wlb_tb.sv
// Self-checking top-level testbench of Anchovy-WLB
// ==============================================================

`timescale 1ns/1ps

module anchovy_wlb_tb #(
  parameter int RESET_GRACE = 2
);

  import anchovy_wlb_model_pkg::*;
  import anchovy_wlb_tb_pkg::*;

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_HWCFG      = 12'h004;
  localparam logic [11:0] REG_TIMEOUT    = 12'h010;
  localparam logic [11:0] REG_PRESCALE   = 12'h014;
  localparam logic [11:0] REG_STATUS     = 12'h020;
  localparam logic [11:0] REG_FAULT      = 12'h024;
  localparam logic [11:0] REG_FAULT_INFO = 12'h028;
  localparam logic [11:0] REG_MASTER_SEL = 12'h030;
  localparam logic [11:0] REG_COUNT_A    = 12'h034;
  localparam logic [11:0] REG_COUNT_B    = 12'h038;
  localparam logic [11:0] REG_LOG_ADDR   = 12'h040;
  localparam logic [11:0] REG_LOG_STATUS = 12'h044;
  localparam logic [11:0] REG_LOG_DATA0  = 12'h060;

  localparam logic [31:0] ID_VALUE       = 32'h574C_4201;
  localparam logic [31:0] HWCFG_VALUE    = 32'h0020_4008;
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_4006;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_0008;
  localparam int          PRESCALE_RESET = 32'h429;
  localparam int          TIMEOUT_RESET  = 32'h3F;

  localparam int CAUSE_MISMATCH = 0;
  localparam int CAUSE_LINK     = 1;
  localparam int CAUSE_MEMORY   = 2;
  localparam int CAUSE_TIMEOUT  = 3;
  localparam int CAUSE_DOUBLE   = 4;

  localparam real RESET_NS      = 500.0;
  localparam real PCLK_NS       = 10.0;

  // ------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------

  logic          clk_core;
  logic          clk_lrx;
  logic          pclk;
  logic          scan_clk;
  logic          rst_core_n;
  logic          rst_lrx_n;
  logic          rst_apb_n;

  logic [7:0]    s_axi_awid;
  logic [39:0]   s_axi_awaddr;
  logic [7:0]    s_axi_awlen;
  logic [2:0]    s_axi_awsize;
  logic [1:0]    s_axi_awburst;
  logic          s_axi_awlock;
  logic [3:0]    s_axi_awcache;
  logic [2:0]    s_axi_awprot;
  logic [3:0]    s_axi_awqos;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [127:0]  s_axi_wdata;
  logic [15:0]   s_axi_wstrb;
  logic          s_axi_wlast;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [7:0]    s_axi_bid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;

  logic [7:0]    m_axi_awid;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awlock;
  logic [3:0]    m_axi_awcache;
  logic [2:0]    m_axi_awprot;
  logic [3:0]    m_axi_awqos;
  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic [127:0]  m_axi_wdata;
  logic [15:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [7:0]    m_axi_bid;
  logic [1:0]    m_axi_bresp;
  logic          m_axi_bvalid;
  logic          m_axi_bready;

  logic [143:0]  phy_tx_data;
  logic          phy_tx_valid;
  logic          phy_tx_sof;
  logic [143:0]  phy_rx_data;
  logic          phy_rx_valid;
  logic          phy_rx_sof;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          fault;

  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          partner_rst_n;

  // ------------------------------------------------------------
  // Design and bench parts
  // ------------------------------------------------------------

  anchovy_wlb dut (.*);

  axi_master u_master (.*);

  memory_model u_memory (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  partner_model u_partner (
    .clk_core     (clk_core),
    .clk_lrx      (clk_lrx),
    .reset_n      (partner_rst_n),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_sof   (phy_tx_sof),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_sof   (phy_rx_sof)
  );

  apb_driver u_apb (.*);

  scoreboard #(.RESET_GRACE(RESET_GRACE)) u_scoreboard (.*);

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  real period_ns    = 0.938;
  real lrx_ppm      = 0.0;
  real lrx_phase    = 0.3;
  bit  lrx_running  = 1;

  initial begin
    real edge_time;
    clk_core = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Edges are placed on an absolute grid so that a ppm offset below the
  // time resolution still accumulates.
  initial begin
    real edge_time;
    real half;
    clk_lrx = 1'b0;
    #(lrx_phase * period_ns);
    edge_time = $realtime;
    forever begin
      if (!lrx_running) begin
        clk_lrx = 1'b0;
        wait (lrx_running);
        edge_time = $realtime;
      end
      half       = period_ns * (1.0 - lrx_ppm * 1.0e-6) / 2.0;
      edge_time += half;
      #(edge_time - $realtime);
      clk_lrx = ~clk_lrx;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_NS / 4.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Scan is not exercised here: SCAN_CLK stays low with test_mode
  initial begin
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // ------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------

  function automatic real us_ns();
    return real'(u_scoreboard.prescale + 1) * period_ns;
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    u_apb.expect_write(addr, value, 0);
    if (addr == REG_PRESCALE) begin
      u_scoreboard.prescale    = int'(value[11:0]);
      u_scoreboard.epoch_check = 0;
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, bit error = 0,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    u_apb.expect_read(addr, value, error, mask);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    u_apb.read(addr, value, error);
    if (error)
      fail($sformatf("APB read 0x%03h gave an error", addr));
  endtask

  // Every reset of both SoCs asserted and released together
  task automatic reset_pair(bit with_apb = 1, real length = RESET_NS);
    u_scoreboard.fault_allowed     = 1;
    u_scoreboard.link_drop_allowed = 1;
    u_partner.conf_hold    = 0;
    u_partner.conf_budget  = 0;
    u_partner.pair_budget  = -1;
    u_partner.ignore_credits = 0;
    u_partner.lag_ns       = 20.0;
    u_partner.gap_percent  = 0;
    u_memory.error_write      = -1;
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent  = 100;
    u_memory.latency_min      = 8;
    u_memory.latency_max      = 40;
    u_master.bready_percent   = 100;
    partner_stream.delete();
    @(negedge clk_core);
    rst_core_n    = 1'b0;
    rst_lrx_n     = 1'b0;
    partner_rst_n = 1'b0;
    if (with_apb)
      rst_apb_n = 1'b0;
    #(length);
    rst_core_n    = 1'b1;
    rst_lrx_n     = 1'b1;
    partner_rst_n = 1'b1;
    rst_apb_n     = 1'b1;
    u_scoreboard.prescale    = PRESCALE_RESET;
    u_scoreboard.epoch_check = 1;
    core_cycles(8);
    u_scoreboard.fault_allowed     = 0;
    u_scoreboard.link_drop_allowed = 0;
    wait_link();
  endtask

  // Both sides hold their 64 credits
  task automatic wait_link(real limit_ns = 4000.0);
    realtime start;
    start = $realtime;
    while (!(u_partner.credits == HOLD_ENTRIES && u_partner.granted_total >= HOLD_ENTRIES &&
             u_scoreboard.partner_credits_given >= HOLD_ENTRIES)) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("link not up after %0.0f ns: partner holds %0d credits, granted %0d",
                       limit_ns, u_partner.credits, u_partner.granted_total));
        return;
      end
      core_cycles(4);
    end
    core_cycles(24);
  endtask

  // Partner records of a burst, in beat order
  function automatic void partner_items(west_burst b, ref partner_item list[$]);
    partner_item item;
    int          first;
    first = b.aw.lock ? int'(b.aw.len) : 0;
    for (int beat = first; beat <= int'(b.aw.len); beat++) begin
      item      = new;
      item.aw   = b.aw;
      item.beat = beat;
      item.data = b.data[beat];
      item.strb = b.strb[beat];
      list.push_back(item);
    end
  endfunction

  // Reorders records across masters within windows of the given size,
  // keeping each master's own order. A window of 32 keeps the cross-master
  // difference inside the 63 records that the pair tolerates.
  function automatic void shuffle_masters(ref partner_item list[$], input int window);
    partner_item per_master[MASTERS][$];
    partner_item merged[$];
    int          choices[$];
    int          m;
    int          start;
    int          stop;
    start = 0;
    while (start < list.size()) begin
      stop = start + window < list.size() ? start + window : list.size();
      for (int i = start; i < stop; i++)
        per_master[master_of(list[i].aw.id)].push_back(list[i]);
      for (int i = start; i < stop; i++) begin
        choices.delete();
        for (int k = 0; k < MASTERS; k++)
          if (per_master[k].size() > 0)
            choices.push_back(k);
        m = choices[$urandom_range(0, choices.size() - 1)];
        merged.push_back(per_master[m].pop_front());
      end
      start = stop;
    end
    list = merged;
  endfunction

  // Bursts to this SoC, and the same writes to the partner
  task automatic send(west_burst bursts[$], bit shuffle = 0);
    partner_item list[$];
    foreach (bursts[i]) begin
      u_master.push(bursts[i]);
      partner_items(bursts[i], list);
    end
    if (shuffle)
      shuffle_masters(list, 32);
    foreach (list[i])
      partner_stream.push_back(list[i]);
  endtask

  task automatic send_one(west_burst b);
    west_burst list[$];
    list.push_back(b);
    send(list);
  endtask

  function automatic bit all_done();
    for (int m = 0; m < MASTERS; m++)
      if (u_scoreboard.dut_conf_next[m] != u_partner.own_sent[m])
        return 0;
    return u_master.quiet() && model.idle() && model.tx_master.size() == 0 &&
           u_partner.quiet() && !u_scoreboard.hold_full;
  endfunction

  task automatic wait_idle(real limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (!all_done()) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("not idle after %0.0f ns: master queues %0d/%0d, records to send %0d, bursts %0d answered %0d, releases outstanding %0d, partner stream %0d, partner holds %0d, partner confirmations queued %0d",
                       limit_ns, u_master.aw_queue.size(), u_master.w_queue.size(),
                       model.tx_master.size(), model.bursts.size(), model.west_done,
                       model.outstanding, partner_stream.size(), u_partner.held_total(),
                       u_partner.conf_master_q.size()));
        return;
      end
      core_cycles(8);
    end
    core_cycles(16);
  endtask

  // Registers of an idle pair after traffic
  task automatic check_counts();
    int n;
    reg_expect(REG_STATUS, STATUS_IDLE);
    reg_expect(REG_FAULT, 0);
    for (int m = 0; m < MASTERS; m++) begin
      n = model.records[m].size() % TAG_MODULO;
      reg_write(REG_MASTER_SEL, m);
      reg_expect(REG_COUNT_A, (n << 16) | n);
      reg_expect(REG_COUNT_B, (n << 16) | n);
    end
  endtask

  // Waits for the fault line, then reads the cause and its record
  task automatic expect_fault(int cause, realtime earliest, realtime latest,
                              int info_master = -1, int info_tag = -1,
                              int others = (1 << CAUSE_LINK) | (1 << CAUSE_TIMEOUT),
                              int info_master_alt = -1);
    logic [31:0] value;
    logic [31:0] info;
    while (!u_scoreboard.frozen && $realtime < latest + 50.0)
      #(PCLK_NS);
    if (!u_scoreboard.frozen) begin
      fail($sformatf("no fault by %0.1f ns (cause %0d expected)", latest, cause));
      return;
    end
    if (u_scoreboard.fault_time < earliest || u_scoreboard.fault_time > latest)
      fail($sformatf("fault at %0.1f ns, expected between %0.1f and %0.1f ns",
                     u_scoreboard.fault_time, earliest, latest));
    reg_read(REG_FAULT, value);
    if (!value[cause] || (value & ~((1 << cause) | others)) != 0)
      fail($sformatf("FAULT is 0x%02h, expected bit %0d", value, cause));
    reg_read(REG_FAULT_INFO, info);
    note($sformatf("FAULT 0x%02h FAULT_INFO 0x%08h", value, info));
    if ((info & ~32'h8000_1FF7) != 0)
      fail($sformatf("FAULT_INFO 0x%08h has bits outside its fields", info));
    // Mismatch, timeout and uncorrectable records name a master and tag
    if (info[31] !== (cause == CAUSE_MISMATCH || cause == CAUSE_TIMEOUT || cause == CAUSE_DOUBLE))
      fail($sformatf("FAULT_INFO valid bit %b for cause %0d", info[31], cause));
    if (info[31] && info_master >= 0) begin
      if ((int'(info[2:0]) != info_master && int'(info[2:0]) != info_master_alt) ||
          int'(info[12:4]) != info_tag % TAG_MODULO)
        fail($sformatf("FAULT_INFO 0x%08h, expected master %0d tag %0d", info, info_master, info_tag));
    end
    reg_expect(REG_STATUS, 32'h1, 0, 32'h0000_000B);
  endtask

  // Releases that were sent before the freeze complete
  task automatic check_after_freeze();
    wait_ns(400.0);
    if (model.outstanding != 0)
      fail($sformatf("%0d releases still outstanding after the freeze", model.outstanding));
    foreach (model.bursts[i])
      if (model.bursts[i].done && !model.bursts[i].responded)
        fail($sformatf("burst %0d (id %h) completed in memory but had no west response",
                       i, model.bursts[i].aw.id));
  endtask

  // A write presented as the core reset input rises is taken by the fifth
  // edge, the first cycle after the synchronizer's four
  task automatic write_after_core_reset(int master);
    west_burst b;
    int        edges;
    b = single(master, 8'h05);
    send_one(b);
    edges = 0;
    while (!(s_axi_awvalid && s_axi_awready)) begin
      @(posedge clk_core);
      edges++;
    end
    if (edges > 5 || !(s_axi_wvalid && s_axi_wready))
      fail($sformatf("first write after core reset taken at edge %0d", edges));
  endtask

  // Releases the APB reset and reads with the setup phase on the fourth
  // PCLK edge, the latest first usable cycle that the reset allows
  task automatic read_after_apb_reset();
    @(posedge pclk);
    #(PCLK_NS / 4.0);
    rst_apb_n = 1'b1;
    repeat (3)
      @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // ------------------------------------------------------------
  // Open share of the regional clock gates
  // ------------------------------------------------------------

  string gate_order[$] = '{"u_capture_gate", "g_bank_gate[0].u_bank_gate", "g_bank_gate[1].u_bank_gate",
                           "g_bank_gate[2].u_bank_gate", "g_bank_gate[3].u_bank_gate", "u_link_gate",
                           "u_retire_gate"};
  string gate_lines[$];

  // The window opens and closes between edges, so it holds whole cycles
  task automatic gate_share_begin();
    @(negedge clk_core);
    foreach (gate_meters[i]) begin
      gate_meters[i].cycles = 0;
      gate_meters[i].open   = 0;
    end
    gate_window = 1;
  endtask

  // The monitors are bound only into the measuring build and only find a
  // clock_gate level in the RTL, so other builds report no figure
  task automatic gate_share_end(string window);
    gate_meter listed[$];
    gate_meter found[$];
    @(negedge clk_core);
    gate_window = 0;
    if (gate_meters.size() == 0) begin
      gate_lines.push_back($sformatf("GATE_SHARE %s not measured: no clock gate monitor in this build", window));
      return;
    end
    foreach (gate_order[i]) begin
      found = gate_meters.find(meter) with (meter.name == gate_order[i]);
      if (found.size() != 1)
        fail($sformatf("clock gate %s not found for the %s share", gate_order[i], window));
      else
        listed.push_back(found[0]);
    end
    foreach (gate_meters[i]) begin
      found = listed.find(meter) with (meter.name == gate_meters[i].name);
      if (found.size() == 0)
        listed.push_back(gate_meters[i]);
    end
    foreach (listed[i])
      gate_lines.push_back($sformatf("GATE_SHARE %s %s %9d %9d %7.2f", padded(window, 8),
                                     padded(listed[i].name, 26), listed[i].open, listed[i].cycles,
                                     100.0 * real'(listed[i].open) / real'(listed[i].cycles)));
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic west_burst single(int master, logic [7:0] id_low = 8'h00);
    west_burst b;
    b       = random_burst(master, 4, 1);
    b.aw.id = {3'(master), id_low[4:0]};
    return b;
  endfunction

  function automatic west_burst incr(int master, int beats, int size = 4);
    west_burst b;
    b            = random_burst(master, 1, beats);
    b.aw.size    = 3'(size);
    b.aw.len     = 8'(beats - 1);
    b.aw.addr    = {b.aw.addr[39:12], 12'd0};
    b.data.delete();
    b.strb.delete();
    for (int i = 0; i < beats; i++) begin
      b.data.push_back(random_data());
      b.strb.push_back(16'hFFFF);
    end
    return b;
  endfunction

  // Random traffic of all masters
  task automatic random_traffic(int bursts, int max_beats, bit shuffle);
    west_burst list[$];
    for (int i = 0; i < bursts; i++)
      list.push_back(random_burst($urandom_range(0, MASTERS - 1), 0, max_beats));
    send(list, shuffle);
  endtask

  // ------------------------------------------------------------
  // Run 1: sustained workload
  // ------------------------------------------------------------

  task automatic test_workload();
    int        beats;
    int        total;
    west_burst b;
    west_burst chunk[$];
    int        chunk_beats;
    real       cycles_per_beat;

    beats = 200000;
    void'($value$plusargs("beats=%d", beats));
    reset_pair();
    u_partner.lag_ns           = 30.0;
    u_memory.aw_ready_percent  = 90;
    u_memory.w_ready_percent   = 90;
    u_memory.latency_min       = 6;
    u_memory.latency_max       = 40;
    u_scoreboard.measure       = 1;
    gate_share_begin();

    total = 0;
    while (total < beats) begin
      while (u_master.w_queue.size() > 24)
        core_cycles(16);
      chunk.delete();
      chunk_beats = 0;
      while (chunk_beats < 24) begin
        b = random_burst($urandom_range(0, MASTERS - 1), $urandom_range(0, 99) < 2 ? 5 : 0, 8);
        chunk.push_back(b);
        chunk_beats += int'(b.aw.len) + 1;
      end
      send(chunk, 1);
      total += chunk_beats;
    end
    wait_idle(50000.0);
    u_scoreboard.measure = 0;
    gate_share_end("workload");
    check_counts();

    cycles_per_beat = real'(u_scoreboard.last_beat_edge - u_scoreboard.first_beat_edge) /
                      real'(u_scoreboard.beats_measured - 1);
    note($sformatf("workload: %0d beats, %0d records, %0d pairs from the partner and %0d to it (CLK_LRX %0.0f ppm fast)",
                   u_scoreboard.beats_measured, u_scoreboard.records_seen,
                   u_partner.pairs_sent, u_scoreboard.pairs_seen, lrx_ppm));
    $display("FIGURE cycles_per_beat %0.3f", cycles_per_beat);
    if (cycles_per_beat > 2.02)
      fail($sformatf("sustained rate %0.3f cycles per beat, specified 2", cycles_per_beat));
  endtask

  // ------------------------------------------------------------
  // Run 2: latency on an idle block
  // ------------------------------------------------------------

  task automatic test_latency();
    west_burst b;
    reset_pair();
    u_scoreboard.latency_check = 1;
    for (int m = 0; m < MASTERS; m++) begin
      for (int mode = 0; mode < 3; mode++) begin
        b = single(m, 8'($urandom_range(0, 31)));
        case (mode)
          1: begin
            b.aw_after_w = 1;
            b.aw_gap     = 3 + m;
          end
          2: b.w_gap = 4 + m;
          default: ;
        endcase
        send_one(b);
        wait_idle();
        core_cycles($urandom_range(3, 11));
      end
    end
    u_scoreboard.latency_check = 0;
    if (u_scoreboard.latency_samples != 3 * MASTERS)
      fail($sformatf("%0d latency samples, expected %0d", u_scoreboard.latency_samples, 3 * MASTERS));
    check_counts();
    $display("FIGURE beat_to_flit_cycles %0d", u_scoreboard.worst_latency);
  endtask

  // ------------------------------------------------------------
  // Run 3: burst types, single-beat rate and partner order
  // ------------------------------------------------------------

  task automatic test_bursts();
    west_burst   list[$];
    west_burst   b;
    partner_item items[$];
    real         rate;

    reset_pair();
    u_memory.aw_ready_percent = 70;
    u_memory.w_ready_percent  = 70;
    u_memory.latency_min      = 4;
    u_memory.latency_max      = 90;
    u_master.bready_percent   = 70;
    u_partner.lag_ns          = 150.0;
    u_partner.gap_percent     = 10;

    note("Every burst type and size from every master");
    for (int m = 0; m < MASTERS; m++) begin
      for (int size = 0; size <= 4; size++) begin
        for (int kind = 1; kind <= 3; kind++) begin
          list.push_back(random_burst(m, kind, 16, size));
        end
      end
      b         = random_burst(m, 1, 256, 0);
      b.aw.len  = 8'd255;
      b.aw.addr = {b.aw.addr[39:12], 12'h0F3};
      b.data.delete();
      b.strb.delete();
      for (int i = 0; i < 256; i++) begin
        b.data.push_back(random_data());
        b.strb.push_back(16'($urandom()));
      end
      list.push_back(b);
    end
    list.shuffle();
    send(list, 1);
    wait_idle(80000.0);

    note("Single-bit errors in partner records are corrected");
    list.delete();
    for (int i = 0; i < 16; i++)
      list.push_back(random_burst(i % MASTERS, 4, 1));
    foreach (list[i])
      u_master.push(list[i]);
    foreach (list[i]) begin
      partner_items(list[i], items);
      items[items.size() - 1].flip_a = (i % 2 == 1) ? $urandom_range(0, 196) : $urandom_range(209, 254);
    end
    foreach (items[i])
      partner_stream.push_back(items[i]);
    wait_idle();

    note("One master writing single beats at full rate");
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent  = 100;
    u_memory.latency_min      = 20;
    u_memory.latency_max      = 60;
    u_master.bready_percent   = 100;
    u_partner.gap_percent     = 0;
    u_partner.lag_ns          = 40.0;
    list.delete();
    for (int i = 0; i < 400; i++)
      list.push_back(single(5, 8'($urandom_range(0, 3))));
    u_scoreboard.measure         = 1;
    u_scoreboard.beats_measured  = 0;
    u_scoreboard.first_beat_edge = -1;
    send(list);
    wait_idle();
    u_scoreboard.measure = 0;
    rate = real'(u_scoreboard.last_beat_edge - u_scoreboard.first_beat_edge) /
           real'(u_scoreboard.beats_measured - 1);
    note($sformatf("single-beat stream of master 5: %0.3f cycles per beat", rate));
    if (rate > 2.05)
      fail($sformatf("single-beat stream of one master ran at %0.3f cycles per beat", rate));

    note("Two masters interleaved here, one after the other at the partner");
    list.delete();
    items.delete();
    for (int i = 0; i < 12; i++) begin
      list.push_back(incr(1, 4));
      list.push_back(incr(2, 4));
    end
    foreach (list[i])
      u_master.push(list[i]);
    for (int pass = 0; pass < 2; pass++)
      foreach (list[i])
        if (master_of(list[i].aw.id) == (pass == 0 ? 2 : 1))
          partner_items(list[i], items);
    foreach (items[i])
      partner_stream.push_back(items[i]);
    wait_idle();
    check_counts();
  endtask

  // ------------------------------------------------------------
  // Run 4: cross-master order window
  // ------------------------------------------------------------

  // Master a writes n records, then master b writes n. The partner sees
  // master b first.
  task automatic order_case(int n, bit partner_ahead, int a, int b);
    west_burst   list_a[$];
    west_burst   list_b[$];
    partner_item items[$];
    int          left;
    int          beats;

    left = n;
    while (left > 0) begin
      beats = left > 16 ? 16 : left;
      list_a.push_back(incr(a, beats));
      list_b.push_back(incr(b, beats));
      left -= beats;
    end
    foreach (list_b[i])
      partner_items(list_b[i], items);
    foreach (list_a[i])
      partner_items(list_a[i], items);

    if (partner_ahead) begin
      u_partner.lag_ns = -1.0;
      foreach (items[i])
        partner_stream.push_back(items[i]);
      wait_ns(1000.0);
    end else begin
      u_partner.lag_ns = 300.0;
      foreach (items[i])
        partner_stream.push_back(items[i]);
    end
    foreach (list_a[i])
      u_master.push(list_a[i]);
    foreach (list_b[i])
      u_master.push(list_b[i]);
  endtask

  task automatic test_order();
    realtime start;
    realtime first_partner;
    realtime first_local;
    int      releases_before;

    note("A difference of 63 records completes, with the partner ahead and behind");
    for (int ahead = 1; ahead >= 0; ahead--) begin
      reset_pair();
      reg_write(REG_TIMEOUT, 3);
      order_case(63, ahead == 1, 1, 6);
      wait_idle();
      check_counts();
    end

    note("A difference of 64 records stalls both sides until the timeout");
    for (int ahead = 1; ahead >= 0; ahead--) begin
      reset_pair();
      reg_write(REG_TIMEOUT, 3);
      u_scoreboard.fault_allowed = 1;
      releases_before = u_scoreboard.releases_seen;
      fork
        order_case(64, ahead == 1, 3, 4);
      join_none
      fork
        begin
          wait (u_scoreboard.partner_records_given > 0);
          first_partner = $realtime;
        end
        begin
          wait (model.records_total() > 0);
          first_local = $realtime;
        end
      join
      start = first_partner < first_local ? first_partner : first_local;
      wait_ns(start + 3.0 * us_ns() - $realtime);
      if (u_scoreboard.dut_records_sent != HOLD_ENTRIES)
        fail($sformatf("%0d records sent in the stall, expected %0d",
                       u_scoreboard.dut_records_sent, HOLD_ENTRIES));
      if (u_scoreboard.releases_seen != releases_before)
        fail("record released in the stall");
      expect_fault(CAUSE_TIMEOUT, start - 10.0 * period_ns + 4.0 * us_ns(),
                   start + 5.0 * us_ns() + 30.0 * period_ns + 5.0 * PCLK_NS,
                   3, 0, 1 << CAUSE_LINK, 4);
    end
  endtask

  // ------------------------------------------------------------
  // Run 5: fault causes and exclusive writes
  // ------------------------------------------------------------

  // Starts one write of the master and returns the time its record was sent
  task automatic one_write(int master, partner_item item_override, output realtime sent);
    west_burst   b;
    partner_item items[$];
    int          previous;
    b = single(master, 8'h07);
    u_master.push(b);
    partner_items(b, items);
    if (item_override != null) begin
      item_override.aw   = items[0].aw;
      item_override.beat = items[0].beat;
      item_override.data = items[0].data;
      item_override.strb = items[0].strb;
      items[0]           = item_override;
    end
    partner_stream.push_back(items[0]);
    previous = model.records[master].size();
    wait (model.records[master].size() > previous && model.records[master][previous].sent);
    sent = model.records[master][previous].sent_time;
  endtask

  task automatic fault_case(string name, int cause, partner_item item, int master,
                            bit expect_info = 1);
    realtime sent;
    note($sformatf("fault case: %s", name));
    reset_pair();
    random_traffic(12, 4, 1);
    wait_idle();
    u_scoreboard.fault_allowed = 1;
    one_write(master, item, sent);
    expect_fault(cause, sent, sent + 400.0, expect_info ? master : -1,
                 model.records[master].size() - 1);
    check_after_freeze();
  endtask

  task automatic test_faults();
    west_burst   list[$];
    west_burst   b;
    partner_item item;
    realtime     start;

    note("Exclusive bursts among ordinary traffic: SLVERR behind the earlier write");
    reset_pair();
    u_memory.latency_min = 60;
    u_memory.latency_max = 200;
    b = incr(3, 4);
    b.aw.id = 8'h6A;
    list.push_back(b);
    b = random_burst(3, 5, 4);
    b.aw.id = 8'h6A;
    list.push_back(b);
    b = single(3, 8'h0A);
    list.push_back(b);
    b = random_burst(6, 5, 4);
    list.push_back(b);
    for (int i = 0; i < 10; i++)
      list.push_back(random_burst($urandom_range(0, MASTERS - 1), 0, 4));
    send(list, 1);
    wait_idle();
    check_counts();

    note("Local mismatch: the partner's record differs but it confirms ours");
    item          = new;
    item.mismatch = 1;
    fault_case("mismatch", CAUSE_MISMATCH, item, 4);
    if (model.records[4][model.records[4].size() - 1].released)
      fail("mismatched record released");

    item           = new;
    item.crc_error = 1;
    fault_case("CRC error", CAUSE_LINK, item, 2, 0);

    item        = new;
    item.flip_a = 17;
    item.flip_b = 140;
    fault_case("double error in a partner record", CAUSE_DOUBLE, item, 6);

    item        = new;
    item.flip_a = 255;
    fault_case("error in the overall parity bit only", CAUSE_DOUBLE, item, 1);

    item          = new;
    item.tag_skip = 1;
    fault_case("partner record tag out of sequence", CAUSE_LINK, item, 7, 0);

    // Memory error response on a single-beat write: its west B still goes out
    note("fault case: memory error response");
    reset_pair();
    random_traffic(8, 4, 1);
    wait_idle();
    u_scoreboard.fault_allowed = 1;
    u_memory.error_write = u_memory.writes_taken;
    one_write(0, null, start);
    expect_fault(CAUSE_MEMORY, start, start + 1500.0, 0, model.records[0].size() - 1);
    check_after_freeze();
    if (model.west_done != model.bursts.size())
      fail("west response of the failed write missing");

    note("fault case: confirmation out of sequence");
    reset_pair();
    random_traffic(6, 4, 1);
    wait_idle();
    u_scoreboard.fault_allowed = 1;
    start = $realtime;
    u_partner.bad_confirm = 1;
    expect_fault(CAUSE_LINK, start, start + 500.0);

    note("fault case: broken pair");
    reset_pair();
    u_scoreboard.fault_allowed = 1;
    start = $realtime;
    u_partner.broken_pair = 1;
    expect_fault(CAUSE_LINK, start, start + 500.0);

    note("fault case: credit beyond 64");
    reset_pair();
    random_traffic(6, 4, 1);
    wait_idle();
    u_scoreboard.fault_allowed = 1;
    start = $realtime;
    u_partner.extra_credit = 1;
    expect_fault(CAUSE_LINK, start, start + 500.0);

    note("fault case: record without a free hold entry");
    reset_pair();
    u_scoreboard.fault_allowed = 1;
    u_partner.lag_ns         = -1.0;
    u_partner.ignore_credits = 1;
    start = $realtime;
    for (int i = 0; i < HOLD_ENTRIES + 1; i++) begin
      b = single(2, 8'h01);
      partner_items(b, partner_stream);
    end
    expect_fault(CAUSE_LINK, start, start + 1500.0);
  endtask

  // ------------------------------------------------------------
  // Run 6: timeout
  // ------------------------------------------------------------

  // Matched records of each master ahead of the one that times out. The
  // counts all differ, so a tag taken from any other master's count shows.
  int hold_counts[MASTERS] = '{5, 12, 1, 33, 7, 20, 2, 260};

  // A partner record of the master that this SoC never captures ages in
  // the hold buffer, and FAULT_INFO must name it
  task automatic hold_timeout(int master, int timeout_us);
    west_burst   list[$];
    west_burst   b;
    partner_item items[$];
    int          left;
    int          previous;
    realtime     received;

    reset_pair();
    for (int m = 0; m < MASTERS; m++) begin
      left = hold_counts[m];
      while (left > 0) begin
        b = incr(m, left > 16 ? 16 : left);
        left -= int'(b.aw.len) + 1;
        list.push_back(b);
      end
    end
    send(list, 1);
    wait_idle();
    reg_write(REG_TIMEOUT, timeout_us - 1);
    u_scoreboard.fault_allowed = 1;
    u_partner.lag_ns           = -1.0;
    previous = u_scoreboard.partner_records_given;
    b = single(master, 8'h02);
    partner_items(b, items);
    partner_stream.push_back(items[0]);
    wait (u_scoreboard.partner_records_given > previous);
    received = $realtime;
    expect_fault(CAUSE_TIMEOUT, received + timeout_us * us_ns(),
                 received + (timeout_us + 1) * us_ns() + 20.0 * period_ns + 5.0 * PCLK_NS,
                 master, hold_counts[master], 1 << CAUSE_LINK);
  endtask

  task automatic test_timeout();
    realtime     sent;
    realtime     first;
    west_burst   b;

    note("1 us at the real time base, local record never confirmed");
    reset_pair();
    reg_write(REG_TIMEOUT, 0);
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    one_write(3, null, sent);
    expect_fault(CAUSE_TIMEOUT, sent - 10.0 * period_ns + us_ns(),
                 sent + 2.0 * us_ns() + 5.0 * PCLK_NS, 3, 0, 1 << CAUSE_LINK);

    note("Partner record that this SoC never captures, for every master, 1 or 2 us");
    for (int k = 0; k < MASTERS; k++)
      hold_timeout(k, 1 + k % 2);

    note("64 us at the reset value of TIMEOUT, with a 32-cycle microsecond");
    reset_pair();
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_PRESCALE, 31);
    core_cycles(4200);
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    one_write(0, null, sent);
    expect_fault(CAUSE_TIMEOUT, sent - 10.0 * period_ns + 64.0 * us_ns(),
                 sent + 65.0 * us_ns() + 5.0 * PCLK_NS, 0, 0, 1 << CAUSE_LINK);

    note("Three records captured together, released at 3, 6 and 9 us, 4 us timeout");
    reset_pair();
    reg_write(REG_TIMEOUT, 3);
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    u_partner.conf_budget      = 0;
    b = incr(1, 3);
    send_one(b);
    wait (model.records[1].size() == 3 && model.records[1][2].sent);
    first = model.records[1][0].sent_time;
    fork
      begin
        for (int k = 1; k <= 3; k++) begin
          wait_ns(first + 3.0 * k * us_ns() - $realtime);
          u_partner.conf_budget++;
        end
      end
    join_none
    wait_ns(first + 3.5 * us_ns() - $realtime);
    if (!model.records[1][0].released)
      fail("first record not released after its confirmation at 3 us");
    expect_fault(CAUSE_TIMEOUT, first - 10.0 * period_ns + 4.0 * us_ns(),
                 first + 5.0 * us_ns() + 5.0 * PCLK_NS, 1, 1, 1 << CAUSE_LINK);
    wait_ns(first + 9.5 * us_ns() - $realtime);
    if (model.records[1][1].released || model.records[1][2].released)
      fail("record released after the timeout fault");
  endtask

  // ------------------------------------------------------------
  // Run 7: registers
  // ------------------------------------------------------------

  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_HWCFG, HWCFG_VALUE);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(REG_PRESCALE, PRESCALE_RESET);
    reg_expect(REG_MASTER_SEL, 0);
    reg_expect(REG_LOG_ADDR, 0);
    reg_expect(REG_LOG_STATUS, 0);
    for (int i = 0; i < 8; i++)
      reg_expect(REG_LOG_DATA0 + 12'(4 * i), 0);
  endtask

  // Reads one stored record while frozen
  task automatic readout(int master, int index);
    logic [31:0] value;
    record_t     stored;
    record_t     expected;
    int          polls;
    int          bank;
    int          row;
    bank = log_bank(master, index % MASTER_RECORDS);
    row  = log_row(master, index % MASTER_RECORDS);
    u_apb.expect_write(REG_LOG_ADDR, (bank << 8) | row, 0);
    reg_expect(REG_LOG_ADDR, (bank << 8) | row);
    polls = 0;
    do begin
      reg_read(REG_LOG_STATUS, value);
      if (value[31:2] != 0)
        fail($sformatf("LOG_STATUS 0x%08h", value));
      polls++;
    end while (!value[0] && polls < 64);
    if (value != 32'h1)
      fail($sformatf("readout of bank %0d row %0d: LOG_STATUS 0x%08h", bank, row, value));
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_LOG_DATA0 + 12'(4 * i), value);
      stored[32 * i +: 32] = value;
    end
    expected = model.records[master][index].seen;
    if (stored != expected)
      fail($sformatf("log bank %0d row %0d (master %0d tag %0d)\n  read     %h\n  expected %h",
                     bank, row, master, index % TAG_MODULO, stored, expected));
  endtask

  task automatic test_apb();
    logic [11:0] unlisted[$];
    bit          error;
    realtime     sent;
    partner_item item;

    unlisted = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h048,
                 12'h04C, 12'h05C, 12'h080, 12'h100, 12'h400, 12'hFFC};

    note("Reset values, read-write fields and unlisted addresses");
    reset_pair(1);
    check_reset_values();
    reg_expect(REG_ID | 12'h003, ID_VALUE);
    reg_expect(REG_STATUS, STATUS_IDLE);
    reg_expect(REG_FAULT, 0);
    reg_expect(REG_FAULT_INFO, 0);
    reg_expect(REG_COUNT_A, 0);
    reg_expect(REG_COUNT_B, 0);
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT, 32'h3F);
    reg_write(REG_TIMEOUT, 32'h0000_0015);
    reg_expect(REG_TIMEOUT, 32'h15);
    reg_write(REG_PRESCALE, 32'hFFFF_FFFF);
    reg_expect(REG_PRESCALE, 32'hFFF);
    reg_write(REG_PRESCALE, 32'h0000_0A5A);
    reg_expect(REG_PRESCALE, 32'hA5A);
    reg_write(REG_PRESCALE, PRESCALE_RESET);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_MASTER_SEL, 32'hFFFF_FFFF);
    reg_expect(REG_MASTER_SEL, 32'h7);
    reg_write(REG_MASTER_SEL, 0);
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 0, 1);
      u_apb.expect_write(unlisted[i], 32'hFFFF_FFFF, 1);
      reg_expect(unlisted[i], 0, 1);
    end
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(REG_PRESCALE, PRESCALE_RESET);
    u_apb.write(REG_ID, 32'h0, error);
    u_apb.write(REG_HWCFG, 32'h0, error);
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF, error);
    u_apb.write(REG_FAULT, 32'hFFFF_FFFF, error);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_HWCFG, HWCFG_VALUE);
    reg_expect(REG_FAULT, 0);
    u_apb.expect_write(REG_LOG_ADDR, 32'h0000_0100, 1);
    reg_expect(REG_LOG_STATUS, 0);

    note("Counts after traffic of every master");
    random_traffic(48, 6, 1);
    wait_idle();
    check_counts();

    note("Freeze, then read the log out");
    u_scoreboard.fault_allowed = 1;
    item          = new;
    item.mismatch = 1;
    one_write(5, item, sent);
    expect_fault(CAUSE_MISMATCH, sent, sent + 400.0, 5, model.records[5].size() - 1);
    reg_expect(REG_STATUS, 32'h1, 0, 32'h0000_000B);
    for (int m = 0; m < MASTERS; m++) begin
      if (model.records[m].size() > 0)
        readout(m, model.records[m].size() - 1);
      if (model.records[m].size() > 1)
        readout(m, 0);
    end
    u_apb.expect_write(REG_LOG_ADDR, (8 << 8) | 3, 1);
    u_apb.expect_write(REG_LOG_ADDR, (15 << 8) | 3, 1);
    reg_write(REG_TIMEOUT, 5);
    reg_expect(REG_TIMEOUT, 5);
    reg_expect(REG_STATUS, 32'h1, 0, 32'h1);

    note("APB reset while frozen: the fault line stays high, registers return");
    readout(5, model.records[5].size() - 1);
    rst_apb_n = 1'b0;
    wait_ns(RESET_NS);
    @(negedge pclk);
    rst_apb_n = 1'b1;
    repeat (3)
      @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE);
    if (fault !== 1'b1)
      fail("fault fell over an APB reset");
    check_reset_values();
    reg_expect(REG_STATUS, 32'h1, 0, 32'h1);
    reg_expect(REG_FAULT, 32'h1, 0, 32'h1);

    note("Core state reads during a core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    wait_ns(200.0);
    reg_expect(REG_STATUS, STATUS_RESET);
    reg_expect(REG_FAULT, 0, 1);
    reg_expect(REG_FAULT_INFO, 0, 1);
    reg_expect(REG_COUNT_A, 0, 1);
    reg_expect(REG_COUNT_B, 0, 1);
    reg_expect(REG_ID, ID_VALUE);
    wait_ns(RESET_NS - 200.0 - 8.0 * PCLK_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    wait_ns(100.0);
    if (fault !== 1'b0)
      fail("fault still high after a core reset");
    reset_pair();
    reg_expect(REG_FAULT, 0);
    reg_expect(REG_FAULT_INFO, 0);
    reg_expect(REG_STATUS, STATUS_IDLE);
  endtask

  // ------------------------------------------------------------
  // Run 8: resets of one domain, and in each cycle of a crossing
  // ------------------------------------------------------------

  task automatic traffic_and_wait();
    random_traffic(16, 4, 1);
    wait_idle();
  endtask

  task automatic test_resets();
    west_burst   b;
    realtime     start;
    partner_item items[$];
    bit          error;
    bit          done;
    int          offsets;
    logic [31:0] value;

    note("APB reset alone in mid-traffic: the core keeps its configuration");
    reset_pair();
    reg_write(REG_TIMEOUT, 0);
    random_traffic(60, 6, 1);
    core_cycles(200);
    rst_apb_n = 1'b0;
    wait_ns(RESET_NS);
    read_after_apb_reset();
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    wait_idle();
    check_counts();
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    one_write(2, null, start);
    expect_fault(CAUSE_TIMEOUT, start - 10.0 * period_ns + us_ns(),
                 start + 2.0 * us_ns() + 5.0 * PCLK_NS, 2, model.records[2].size() - 1, 1 << CAUSE_LINK);

    note("Link receive reset alone in mid-traffic");
    reset_pair();
    random_traffic(60, 6, 1);
    core_cycles(300);
    u_scoreboard.fault_allowed = 1;
    start = $realtime;
    rst_lrx_n = 1'b0;
    wait_ns(RESET_NS);
    rst_lrx_n = 1'b1;
    expect_fault(CAUSE_LINK, start, start + 200.0);
    check_after_freeze();

    note("Core reset alone in mid-traffic, then the partner, then a write in the first cycle after it");
    reset_pair();
    random_traffic(60, 6, 1);
    core_cycles(300);
    u_scoreboard.link_drop_allowed = 1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_ns(RESET_NS / 2.0);
    partner_stream.delete();
    partner_rst_n = 1'b0;
    wait_ns(RESET_NS / 2.0);
    rst_core_n = 1'b1;
    write_after_core_reset(4);
    wait_ns(RESET_NS);
    partner_rst_n = 1'b1;
    wait_link();
    wait_idle();
    reg_expect(REG_FAULT, 0);
    traffic_and_wait();
    check_counts();
    u_scoreboard.link_drop_allowed = 0;

    note("All resets together at the minimum length, one pair in the first cycle of the link receive side, one after the quiet time");
    @(negedge clk_core);
    u_scoreboard.link_drop_allowed = 1;
    u_scoreboard.fault_allowed     = 1;
    rst_core_n    = 1'b0;
    rst_lrx_n     = 1'b0;
    rst_apb_n     = 1'b0;
    partner_rst_n = 1'b0;
    wait_ns(RESET_NS);
    u_partner.pair_budget = 0;
    partner_rst_n = 1'b1;
    wait_ns(20.0);
    @(negedge clk_lrx);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_apb_n  = 1'b1;
    repeat (4)
      @(posedge clk_lrx);
    @(negedge clk_lrx);
    u_partner.pair_budget = 1;
    repeat (4)
      @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE);
    wait_ns(150.0);
    if (u_scoreboard.tx_link_up)
      fail("link up sent after a pair of the quiet time after reset");
    wait_ns(260.0 * period_ns);
    @(negedge clk_lrx);
    u_partner.pair_budget = 1;
    wait_ns(150.0);
    u_scoreboard.fault_allowed = 0;
    if (!u_scoreboard.tx_link_up)
      fail("link up not sent after one pair after the quiet time");
    u_partner.pair_budget = -1;
    wait_link();
    traffic_and_wait();
    u_scoreboard.link_drop_allowed = 0;

    note("Core reset in each cycle of a record pair crossing to the core");
    for (int k = 0; k < 10; k++) begin
      reset_pair();
      u_scoreboard.link_drop_allowed = 1;
      u_partner.lag_ns = -1.0;
      items.delete();
      b = single(k % MASTERS, 8'h03);
      partner_items(b, items);
      partner_stream.push_back(items[0]);
      wait (u_scoreboard.partner_records_given > 0);
      core_cycles(k);
      @(negedge clk_core);
      rst_core_n    = 1'b0;
      partner_rst_n = 1'b0;
      wait_ns(RESET_NS);
      rst_core_n    = 1'b1;
      partner_rst_n = 1'b1;
      wait_link();
      reg_expect(REG_FAULT, 0);
      reg_expect(REG_STATUS, STATUS_IDLE);
      send_one(single(k % MASTERS, 8'h04));
      wait_idle();
      u_scoreboard.link_drop_allowed = 0;
    end

    note("Core reset in each cycle of a link fault crossing to the fault line");
    for (int k = 0; k < 8; k++) begin
      reset_pair();
      u_scoreboard.fault_allowed     = 1;
      u_scoreboard.link_drop_allowed = 1;
      u_partner.broken_pair = 1;
      wait (!u_partner.broken_pair);
      core_cycles(2 + 2 * k);
      @(negedge clk_core);
      rst_core_n    = 1'b0;
      rst_lrx_n     = 1'b0;
      partner_rst_n = 1'b0;
      wait_ns(RESET_NS);
      rst_core_n    = 1'b1;
      rst_lrx_n     = 1'b1;
      partner_rst_n = 1'b1;
      core_cycles(8);
      u_scoreboard.fault_allowed = 0;
      wait_link();
      traffic_and_wait();
      u_scoreboard.link_drop_allowed = 0;
    end

    note("APB reset in each PCLK cycle of a configuration write");
    for (int k = 0; k < 6; k++) begin
      fork
        u_apb.write(REG_TIMEOUT, 1, error);
        begin
          repeat (k + 1)
            @(posedge pclk);
          #(PCLK_NS / 4.0);
          rst_apb_n = 1'b0;
        end
      join
      wait_ns(RESET_NS);
      rst_apb_n = 1'b1;
      repeat (4)
        @(posedge pclk);
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
      reg_expect(REG_FAULT, 0);
    end

    note("Core reset in each core cycle of a configuration write crossing to the core");
    done = 0;
    for (offsets = 0; !done; offsets++) begin
      reset_pair();
      u_scoreboard.link_drop_allowed = 1;
      fork
        u_apb.expect_write(REG_TIMEOUT, 5, 0);
        begin
          @(posedge pclk iff apb_psel && apb_penable);
          core_cycles(offsets);
          @(negedge clk_core);
          done = !(apb_psel && apb_penable);
          core_reset_alone();
        end
      join
      reg_expect(REG_TIMEOUT, 5);
      finish_core_reset();
      timeout_works();
    end
    note($sformatf("%0d core cycles from the access phase to the end of the write", offsets - 1));

    note("Core reset in each core cycle of a status read crossing from the core");
    done = 0;
    for (offsets = 0; !done; offsets++) begin
      reset_pair();
      u_scoreboard.link_drop_allowed = 1;
      fork
        begin
          u_apb.read(REG_STATUS, value, error);
          if (!(value == STATUS_IDLE || value == STATUS_RESET) || error)
            fail($sformatf("STATUS read across a core reset gave 0x%08h error %0d", value, error));
        end
        begin
          @(posedge pclk iff apb_psel && apb_penable);
          core_cycles(offsets);
          @(negedge clk_core);
          done = !(apb_psel && apb_penable);
          core_reset_alone();
        end
      join
      finish_core_reset();
      reg_expect(REG_STATUS, STATUS_IDLE);
    end
    note($sformatf("%0d core cycles from the access phase to the end of the read", offsets - 1));

    note("APB reset in each PCLK cycle of a status read crossing from the core");
    reset_pair();
    done = 0;
    for (offsets = 0; !done; offsets++) begin
      fork
        u_apb.read(REG_STATUS, value, error);
        begin
          @(posedge pclk iff apb_psel);
          repeat (offsets)
            @(posedge pclk);
          #(PCLK_NS / 4.0);
          done = !apb_psel;
          rst_apb_n = 1'b0;
        end
      join
      wait_ns(RESET_NS);
      read_after_apb_reset();
      reg_expect(REG_STATUS, STATUS_IDLE);
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    end
    note($sformatf("%0d PCLK cycles from the setup phase to the end of the read", offsets - 1));

    note("Link receive reset in each CLK_LRX cycle of a record pair crossing to the core");
    for (int k = 0; k < 12; k++) begin
      reset_pair();
      u_scoreboard.fault_allowed = 1;
      u_partner.lag_ns = -1.0;
      items.delete();
      b = single(k % MASTERS, 8'h03);
      partner_items(b, items);
      partner_stream.push_back(items[0]);
      @(posedge clk_lrx iff phy_rx_valid && phy_rx_sof && phy_rx_data[128 + H_RECORD]);
      repeat (k)
        @(posedge clk_lrx);
      @(negedge clk_lrx);
      start = $realtime;
      rst_lrx_n = 1'b0;
      wait_ns(RESET_NS);
      rst_lrx_n = 1'b1;
      expect_fault(CAUSE_LINK, start, start + 200.0, -1, -1, 0);
    end

    reset_pair();
    traffic_and_wait();
    check_counts();
  endtask

  // Core reset of this SoC alone at the minimum length, with the partner
  // reset beside it so that the pair comes back up
  task automatic core_reset_alone();
    rst_core_n    = 1'b0;
    partner_rst_n = 1'b0;
    partner_stream.delete();
    wait_ns(RESET_NS);
    rst_core_n    = 1'b1;
    partner_rst_n = 1'b1;
  endtask

  task automatic finish_core_reset();
    wait_link();
    reg_expect(REG_FAULT, 0);
    u_scoreboard.link_drop_allowed = 0;
  endtask

  // The configuration handshake still carries both registers into the
  // core: a record never confirmed times out after 1 to 2 short us
  task automatic timeout_works();
    realtime sent;
    reg_write(REG_PRESCALE, 31);
    reg_write(REG_TIMEOUT, 0);
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    one_write(1, null, sent);
    expect_fault(CAUSE_TIMEOUT, sent - 10.0 * period_ns + us_ns(),
                 sent + 2.0 * us_ns() + 5.0 * PCLK_NS, 1, model.records[1].size() - 1, 1 << CAUSE_LINK);
  endtask

  // ------------------------------------------------------------
  // Run 9: link bring-up, stopped clock and resets at different times
  // ------------------------------------------------------------

  task automatic test_link();
    west_burst b;
    int        edges;

    note("Power-up with CLK_LRX stopped through the core reset");
    lrx_running = 0;
    u_scoreboard.link_drop_allowed = 1;
    wait_ns(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_apb_n  = 1'b1;
    wait_ns(1500.0);
    if (u_scoreboard.tx_link_up_ever)
      fail("link up sent while CLK_LRX was stopped");
    if (u_scoreboard.credits_seen != 0 || u_scoreboard.confirms_seen != 0)
      fail("credits or confirmations sent while CLK_LRX was stopped");
    reg_expect(REG_STATUS, 32'h0, 0, 32'h007F_7F0F);
    reg_expect(REG_FAULT, 0);

    note("Core reset with the clock still stopped, then the clock starts");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_ns(RESET_NS);
    rst_core_n = 1'b1;
    wait_ns(1000.0);
    if (u_scoreboard.tx_link_up_ever)
      fail("link up sent while CLK_LRX was stopped");
    lrx_running = 1;
    wait_ns(100.0);
    partner_rst_n = 1'b1;
    wait_link();
    u_scoreboard.link_drop_allowed = 0;
    traffic_and_wait();
    check_counts();

    note("Partner leaves reset 1 us late, with a write in the first cycle here");
    @(negedge clk_core);
    u_scoreboard.link_drop_allowed = 1;
    rst_core_n    = 1'b0;
    rst_lrx_n     = 1'b0;
    partner_rst_n = 1'b0;
    partner_stream.delete();
    wait_ns(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    b = single(0, 8'h00);
    send_one(b);
    edges = 0;
    while (!(s_axi_awvalid && s_axi_awready)) begin
      @(posedge clk_core);
      edges++;
    end
    if (edges > 5 || !(s_axi_wvalid && s_axi_wready))
      fail($sformatf("first write after core reset taken at edge %0d", edges));
    wait_ns(1000.0);
    if (u_scoreboard.dut_records_sent != 0)
      fail("record sent before the partner left reset");
    partner_rst_n = 1'b1;
    wait_idle();
    reg_expect(REG_FAULT, 0);
    u_scoreboard.link_drop_allowed = 0;
    traffic_and_wait();
    check_counts();

    note("This SoC reset first, the partner 2 us later: both recover");
    u_scoreboard.link_drop_allowed = 1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    wait_ns(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    wait_ns(1500.0);
    partner_rst_n = 1'b0;
    partner_stream.delete();
    wait_ns(RESET_NS);
    partner_rst_n = 1'b1;
    wait_link();
    reg_expect(REG_FAULT, 0);
    traffic_and_wait();
    check_counts();
    u_scoreboard.link_drop_allowed = 0;

    note("This SoC reset alone while the idle partner grants credits: no fault, the link returns");
    reset_pair();
    u_scoreboard.link_drop_allowed = 1;
    @(negedge clk_core);
    rst_core_n    = 1'b0;
    rst_lrx_n     = 1'b0;
    partner_rst_n = 1'b0;
    partner_stream.delete();
    wait_ns(RESET_NS);
    rst_core_n    = 1'b1;
    rst_lrx_n     = 1'b1;
    partner_rst_n = 1'b1;
    while (u_scoreboard.partner_credits_given < 8)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    wait_ns(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    wait_link();
    reg_expect(REG_FAULT, 0);
    traffic_and_wait();
    check_counts();
    u_scoreboard.link_drop_allowed = 0;

    note("The partner reset alone after captures: link fault here, then a core reset recovers the pair");
    u_scoreboard.fault_allowed     = 1;
    u_scoreboard.link_drop_allowed = 1;
    partner_rst_n = 1'b0;
    wait_ns(RESET_NS);
    partner_rst_n = 1'b1;
    expect_fault(CAUSE_LINK, $realtime - RESET_NS, $realtime + 500.0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    wait_ns(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    core_cycles(8);
    u_scoreboard.fault_allowed = 0;
    wait_link();
    reg_expect(REG_FAULT, 0);
    traffic_and_wait();
    check_counts();
    u_scoreboard.link_drop_allowed = 0;
  endtask

  // ------------------------------------------------------------
  // Run 11: power-up from a random state, then an idle link
  // ------------------------------------------------------------

  // The first domain leaves reset at the minimum length from time 0. In
  // the orders core and apb the other domain follows 1 us later.
  task automatic test_powerup();
    string order;
    int    idle_cycles;

    order = "together";
    void'($value$plusargs("reset_order=%s", order));
    idle_cycles = 6000;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    note($sformatf("Power-up from the start state, reset order %s", order));
    u_scoreboard.link_drop_allowed = 1;
    wait_ns(RESET_NS - PCLK_NS);

    case (order)
      "together": begin
        fork
          read_after_apb_reset();
          begin
            wait_until(RESET_NS);
            rst_core_n    = 1'b1;
            rst_lrx_n     = 1'b1;
            partner_rst_n = 1'b1;
            write_after_core_reset(0);
          end
        join
      end
      "core": begin
        wait_ns(PCLK_NS);
        rst_core_n    = 1'b1;
        rst_lrx_n     = 1'b1;
        partner_rst_n = 1'b1;
        write_after_core_reset(0);
        wait_until(3.0 * RESET_NS - PCLK_NS);
        read_after_apb_reset();
      end
      "apb": begin
        read_after_apb_reset();
        reg_expect(REG_STATUS, STATUS_RESET);
        reg_expect(REG_FAULT, 0, 1);
        reg_expect(REG_FAULT_INFO, 0, 1);
        wait_until(3.0 * RESET_NS);
        rst_core_n    = 1'b1;
        rst_lrx_n     = 1'b1;
        partner_rst_n = 1'b1;
        write_after_core_reset(0);
      end
      default: begin
        fail($sformatf("unknown reset order %s", order));
        return;
      end
    endcase
    check_reset_values();
    wait_link();
    wait_idle();
    reg_expect(REG_FAULT, 0);
    u_scoreboard.link_drop_allowed = 0;

    note($sformatf("Idle link for %0d cycles", idle_cycles));
    gate_share_begin();
    core_cycles(idle_cycles);
    gate_share_end("idle");
    reg_expect(REG_STATUS, STATUS_IDLE);
    traffic_and_wait();
    check_counts();
  endtask

  // ------------------------------------------------------------
  // Run 10: mixed stress with the partner ahead
  // ------------------------------------------------------------

  task automatic test_stress();
    int        beats;
    int        total;
    west_burst b;
    west_burst chunk[$];

    beats = 3000;
    void'($value$plusargs("beats=%d", beats));
    reset_pair();
    u_partner.lag_ns          = -1.0;
    u_partner.gap_percent     = 15;
    u_memory.aw_ready_percent = 60;
    u_memory.w_ready_percent  = 60;
    u_memory.latency_min      = 10;
    u_memory.latency_max      = 150;
    u_master.bready_percent   = 60;
    u_master.beat_gap_max     = 2;

    total = 0;
    while (total < beats) begin
      while (u_master.w_queue.size() > 16)
        core_cycles(16);
      chunk.delete();
      for (int i = 0; i < 6; i++) begin
        b = random_burst($urandom_range(0, MASTERS - 1), $urandom_range(0, 99) < 5 ? 5 : 0, 16);
        if ($urandom_range(0, 3) == 0) begin
          b.aw_after_w = 1;
          b.aw_gap     = $urandom_range(0, 6);
        end
        b.w_gap = $urandom_range(0, 99) < 20 ? $urandom_range(1, 8) : 0;
        chunk.push_back(b);
        total += int'(b.aw.len) + 1;
      end
      send(chunk, 1);
    end
    wait_idle(60000.0);
    u_master.beat_gap_max = 0;
    check_counts();
  endtask

  // ------------------------------------------------------------
  // Cause of a fault that no test asked for
  // ------------------------------------------------------------

  initial begin
    logic [31:0] cause;
    logic [31:0] info;
    bit          error;
    int          m;
    int          t;
    record_entry entry;
    forever begin
      wait (u_scoreboard.frozen && !u_scoreboard.fault_allowed);
      wait (rst_apb_n);
      repeat (4)
        @(posedge pclk);
      u_apb.read(REG_FAULT, cause, error);
      u_apb.read(REG_FAULT_INFO, info, error);
      note($sformatf("unexpected fault: FAULT 0x%02h FAULT_INFO 0x%08h", cause, info));
      m = int'(info[2:0]);
      t = int'(info[12:4]);
      if (info[31] && model.has_record(m, t)) begin
        entry = model.records[m][t];
        if (entry.sent) begin
          note($sformatf("partner record of master %0d tag %0d received %0d, equal to this SoC's in bits 199 to 0: %0d",
                         m, t, model.partner_raw[m].size() > t, model.partner_matched(m, t)));
          if (model.partner_raw[m].size() > t)
            note($sformatf("record sent at %0.1f ns, partner copy received at %0.1f ns",
                           entry.sent_time, model.partner_time[m][t]));
          note($sformatf("reading the log entry of master %0d tag %0d", m, t));
          readout(m, t);
        end
      end
      wait (!u_scoreboard.frozen);
    end
  end

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------

  string   test_name;
  int      seed;
  real     watchdog_us;

  initial begin
    rst_core_n    = 1'b0;
    rst_lrx_n     = 1'b0;
    rst_apb_n     = 1'b0;
    partner_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "workload")
      lrx_ppm = 100.0;
    if (test_name == "stress") begin
      lrx_ppm   = -150.0;
      lrx_phase = 0.71;
    end
    void'($value$plusargs("lrx_ppm=%f", lrx_ppm));
    void'($value$plusargs("lrx_phase=%f", lrx_phase));
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    u_scoreboard.period_ns = period_ns;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    note($sformatf("test %s, seed %0d, CLK_CORE %0.3f ns, CLK_LRX %0.1f ppm",
                   test_name, seed, period_ns, lrx_ppm));

    if (test_name == "link") begin
      test_link();
    end else if (test_name == "powerup") begin
      test_powerup();
    end else begin
      wait_ns(RESET_NS);
      case (test_name)
        "workload": test_workload();
        "latency":  test_latency();
        "bursts":   test_bursts();
        "order":    test_order();
        "faults":   test_faults();
        "timeout":  test_timeout();
        "apb":      test_apb();
        "resets":   test_resets();
        "stress":   test_stress();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
    end

    core_cycles(20);
    foreach (gate_lines[i])
      $display("%s", gate_lines[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
