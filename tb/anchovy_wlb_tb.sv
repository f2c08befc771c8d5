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

  localparam logic [31:0] HWCFG_VALUE    = 32'h0020_4000 | 32'(LOG_BANKS);
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_4006;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_0008;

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

  // PRESCALE as the APB side holds it. A write of TIMEOUT or PRESCALE
  // copies both registers into the core, so a TIMEOUT write after an APB
  // reset also gives the core the reset value of PRESCALE.
  int prescale_register = PRESCALE_RESET;

  always @(negedge rst_apb_n)
    prescale_register = PRESCALE_RESET;

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    u_apb.expect_write(addr, value, 0);
    if (addr == REG_PRESCALE)
      prescale_register = int'(value[11:0]);
    if (addr == REG_PRESCALE || (addr == REG_TIMEOUT && u_scoreboard.prescale != prescale_register)) begin
      u_scoreboard.prescale    = prescale_register;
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

  // Faults that no test asked for, counted once their cause has been read
  int unexpected_faults = 0;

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
  // PCLK edge, the first one that is not taken up late
  task automatic read_after_apb_reset();
    @(posedge pclk);
    #(PCLK_NS / 4.0);
    rst_apb_n = 1'b1;
    repeat (3)
      @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // ------------------------------------------------------------
  // APB transfers from the first PCLK edge after an APB reset
  // ------------------------------------------------------------

  bit feed_traffic = 0;

  // The input rises a quarter period after a PCLK edge, so that the edges
  // after it are counted without a race. With traffic, records must keep
  // leaving while the APB side is in reset.
  task automatic apb_reset_pulse(bit traffic);
    int records;
    records   = u_scoreboard.records_seen;
    rst_apb_n = 1'b0;
    wait_ns(RESET_NS);
    @(posedge pclk);
    #(PCLK_NS / 4.0);
    rst_apb_n = 1'b1;
    if (traffic && u_scoreboard.records_seen == records)
      fail("no record sent during the APB reset, so the traffic did not run across it");
  endtask

  // setup_on gives the edge after the APB reset for the setup phase, 0 the
  // next cycle and -1 the cycle right after the previous transfer
  task automatic early_transfer(int setup_on, bit write, logic [11:0] addr, logic [31:0] value,
                                logic [31:0] mask = 32'hFFFF_FFFF, bit hold = 0);
    logic [31:0] data;
    bit          error;
    string       where;
    string       edge_text;
    u_apb.transfer(write, addr, value, data, error, setup_on, hold);
    edge_text = $sformatf("pready on edge %0d after the APB reset", u_apb.ready_edge);
    if (hold) begin
      where = "held across the APB reset";
    end else if (setup_on < 0) begin
      where = "right after an early transfer";
    end else begin
      where     = $sformatf("set up on edge %0d after the APB reset", u_apb.setup_edge);
      edge_text = $sformatf("pready on edge %0d", u_apb.ready_edge);
    end
    if ((setup_on != 0 || hold) && u_apb.ready_edge > 0)
      note($sformatf("APB %s 0x%03h %s, %s", u_apb.kind(write), addr, where, edge_text));
    if (setup_on > 0 && u_apb.setup_edge != setup_on)
      fail($sformatf("APB %s of 0x%03h set up on edge %0d after the APB reset, not %0d",
                     u_apb.kind(write), addr, u_apb.setup_edge, setup_on));
    if (hold && !u_apb.held_reset)
      fail($sformatf("APB %s of 0x%03h completed before the APB reset it was to be held across",
                     u_apb.kind(write), addr));
    if (write && error)
      fail($sformatf("APB write 0x%03h of 0x%08h %s gave error 1, expected 0", addr, value, where));
    if (!write && ((data & mask) != (value & mask) || error))
      fail($sformatf("APB read 0x%03h %s gave 0x%08h error %0d, expected 0x%08h error 0 (mask 0x%08h)",
                     addr, where, data, error, value, mask));
  endtask

  // A read and a write set up on each of the first four edges after an
  // APB reset, each register given a value other than its reset value
  // first. The first two cases are followed at once by another transfer.
  // PRESCALE is left alone under traffic, because a new time base would
  // stop the epoch checks.
  task automatic early_access_cases(bit traffic);
    logic [31:0] running;
    logic [31:0] running_mask;
    running      = traffic ? 32'h6 : STATUS_IDLE;
    running_mask = traffic ? 32'hF : 32'hFFFF_FFFF;

    for (int k = 1; k <= 4; k++) begin
      reg_write(REG_TIMEOUT, 32'h20 + k);
      if (!traffic)
        reg_write(REG_PRESCALE, 32'h100 + k);
      apb_reset_pulse(traffic);
      case (k)
        1: begin
          early_transfer(k, 0, REG_TIMEOUT, TIMEOUT_RESET);
          early_transfer(-1, 0, REG_STATUS, running, running_mask);
        end
        2: begin
          early_transfer(k, 0, REG_PRESCALE, PRESCALE_RESET);
          early_transfer(-1, 0, REG_TIMEOUT, TIMEOUT_RESET);
        end
        3: early_transfer(k, 0, REG_ID, ID_VALUE);
        default: early_transfer(k, 0, REG_STATUS, running, running_mask);
      endcase
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
      reg_expect(REG_PRESCALE, PRESCALE_RESET);

      reg_write(REG_TIMEOUT, 32'h20 + k);
      reg_write(REG_MASTER_SEL, 3);
      apb_reset_pulse(traffic);
      case (k)
        1: begin
          early_transfer(k, 1, REG_TIMEOUT, 32'h11);
          early_transfer(-1, 0, REG_TIMEOUT, 32'h11);
        end
        2: begin
          early_transfer(k, 1, REG_MASTER_SEL, 5);
          early_transfer(-1, 0, REG_MASTER_SEL, 5);
        end
        3: early_transfer(k, 1, REG_TIMEOUT, 32'h13);
        default: early_transfer(k, 1, REG_MASTER_SEL, 6);
      endcase
      if (k % 2 == 1) begin
        reg_expect(REG_TIMEOUT, 32'h10 + k);
        reg_expect(REG_MASTER_SEL, 0);
      end else begin
        reg_expect(REG_MASTER_SEL, 4 + k / 2);
        reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
      end
    end

    // Held in its access phase from just after the setup edge until the
    // reset has ended
    reg_write(REG_TIMEOUT, 32'h25);
    fork
      if (traffic)
        early_transfer(0, 0, REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, 1);
      else
        early_transfer(0, 1, REG_TIMEOUT, 32'h2A, 32'hFFFF_FFFF, 1);
      begin
        @(posedge pclk iff apb_psel && !apb_penable);
        #(PCLK_NS / 4.0);
        apb_reset_pulse(traffic);
      end
    join
    reg_expect(REG_TIMEOUT, traffic ? TIMEOUT_RESET : 32'h2A);

    if (!traffic)
      reg_write(REG_PRESCALE, PRESCALE_RESET);
  endtask

  // Writes keep flowing from all masters while the cases run
  task automatic early_access_with_traffic();
    feed_traffic = 1;
    fork
      while (feed_traffic) begin
        if (u_master.w_queue.size() < 6)
          random_traffic(4, 6, 1);
        core_cycles(16);
      end
    join_none
    early_access_cases(1);
    feed_traffic = 0;
    wait_idle();
    check_counts();
  endtask

  // ------------------------------------------------------------
  // Open share of the regional clock gates
  // ------------------------------------------------------------

  // One bank gate for each pair of banks
  string gate_order[$];
  string gate_lines[$];

  initial begin
    gate_order.push_back("u_capture_gate");
    for (int pair = 0; pair < (LOG_BANKS + 1) / 2; pair++)
      gate_order.push_back($sformatf("g_bank_gate[%0d].u_bank_gate", pair));
    gate_order.push_back("u_link_gate");
    gate_order.push_back("u_retire_gate");
  end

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

  // Records of one master in INCR bursts of up to 16 beats
  task automatic master_records(int master, int count);
    west_burst list[$];
    int        beats;
    while (count > 0) begin
      beats = count > 16 ? 16 : count;
      list.push_back(incr(master, beats));
      count -= beats;
    end
    send(list);
  endtask

  function automatic int records_sent(int master);
    int sent;
    sent = 0;
    foreach (model.records[master][i])
      if (model.records[master][i].sent)
        sent++;
    return sent;
  endfunction

  // Waits on the model are polled on the clock. The sign-off's simulator
  // evaluates the condition of every wait statement at each time step,
  // whether or not its task is running, and one that reads the model's
  // queues costs a third of the workload run.
  task automatic wait_sent(int master, int count, real limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (records_sent(master) < count) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d records of master %0d sent after %0.0f ns, %0d expected",
                       records_sent(master), master, limit_ns, count));
        return;
      end
      core_cycles(8);
    end
  endtask

  // While the partner holds its confirmations nothing is released, so a
  // master's records stop at its share of the log. They go on once
  // releases return space.
  task automatic fill_share(int master);
    west_burst list[$];
    int        base;
    int        sent;
    base = records_sent(master);
    u_partner.conf_hold   = 1;
    u_partner.conf_budget = 0;
    for (int i = 0; i < MASTER_RECORDS + 8; i++)
      list.push_back(single(master, 8'(i % 4)));
    send(list);
    wait_sent(master, base + MASTER_RECORDS);
    core_cycles(400);
    sent = records_sent(master) - base;
    note($sformatf("master %0d: %0d records sent with its confirmations held, %0d beats waiting",
                   master, sent, u_master.w_queue.size()));
    if (sent != MASTER_RECORDS)
      fail($sformatf("master %0d sent %0d records with none released, its share of the log is %0d",
                     master, sent, MASTER_RECORDS));
    if (model.release_next[master] != base)
      fail($sformatf("master %0d released a record while the partner held its confirmations", master));
    if (s_axi_wready !== 1'b0)
      fail($sformatf("s_axi_wready high with the beat of master %0d waiting for log space", master));
    u_partner.conf_hold = 0;
    wait_idle();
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

    note($sformatf("Master 3 fills its %0d records of the log while the partner holds its confirmations",
                   MASTER_RECORDS));
    fill_share(3);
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
          // The scoreboard takes the beat on a rising edge
          do
            @(negedge clk_core);
          while (model.records_total() == 0);
          first_local = $realtime - period_ns / 2.0;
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
    while (!(model.records[master].size() > previous && model.records[master][previous].sent))
      @(posedge clk_core);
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

  // A partner record with only bit 255 inverted and a CRC over the
  // altered record is a single error in the parity bit. It must be
  // matched, confirmed and released like any other single error.
  task automatic parity_bit_case();
    west_burst   list[$];
    partner_item items[$];
    realtime     start;
    logic [31:0] cause;
    logic [31:0] info;
    int          reported;

    note("Partner record with only the overall parity bit inverted: matched and released");
    reset_pair();
    for (int i = 0; i < 10; i++)
      list.push_back(single((i + 1) % MASTERS, 8'h0C));
    foreach (list[i]) begin
      u_master.push(list[i]);
      partner_items(list[i], items);
    end
    items[5].flip_a = F_PARITY;
    foreach (items[i])
      partner_stream.push_back(items[i]);

    reported = unexpected_faults;
    start    = $realtime;
    while (!all_done() && !u_scoreboard.frozen && $realtime < start + 20000.0)
      core_cycles(8);

    // Let the report of the unexpected fault finish its APB transfers
    // before the reads and the next core reset
    if (u_scoreboard.frozen) begin
      while (unexpected_faults == reported && $realtime < start + 40000.0)
        @(posedge pclk);
      reg_read(REG_FAULT, cause);
      reg_read(REG_FAULT_INFO, info);
      fail($sformatf("partner record master 6 tag 0 with bit 255 inverted froze the block: FAULT 0x%02h FAULT_INFO 0x%08h, expected no fault",
                     cause, info));
      return;
    end
    wait_idle();
    if (!model.records[6][0].released)
      fail("record master 6 tag 0 not released after its partner copy with bit 255 inverted");
    reg_expect(REG_FAULT, 0);
    check_counts();
  endtask

  // Setup edges counted from the rise of fault. The core freezes at most
  // four edges before it, so these are the first six edges after a freeze.
  localparam int FREEZE_FIRST = -4;
  localparam int FREEZE_LAST  = 1;

  bit freeze_edge_met[FREEZE_LAST - FREEZE_FIRST + 1];

  function automatic bit freeze_edges_done();
    foreach (freeze_edge_met[i])
      if (!freeze_edge_met[i])
        return 0;
    return 1;
  endfunction

  // LOG_ADDR writes of the master's first record follow each other, each
  // refused one followed by a LOG_STATUS read, until one starts a readout.
  // The pair is broken a given number of cycles into the chain, so that
  // chains with successive delays place writes on every edge near the
  // rise of fault. With cut the core reset input falls within a CLK_CORE
  // cycle of the edge that completes the accepted write, before any PCLK
  // edge at which the readout could show data valid.
  task automatic log_writes_at_freeze(int delay, int master, bit cut);
    logic [31:0] status;
    logic [31:0] unused;
    bit          refused[$];
    realtime     ready_time[$];
    int          span[$];
    realtime     begun;
    bit          error;
    bit          started;
    int          ready_offset;
    int          setup_offset;
    string       edges;

    begun   = $realtime;
    started = 0;
    fork
      begin
        repeat (delay)
          @(negedge pclk);
        u_partner.broken_pair = 1;
      end
    join_none

    while (!started && refused.size() < 64) begin
      fork
        u_apb.transfer(1, REG_LOG_ADDR, log_address(master, 0), unused, error,
                       refused.size() == 0 ? 0 : -1);
        if (cut) begin
          @(posedge pclk iff apb_penable && apb_pready);
          if (!apb_pslverr) begin
            @(negedge clk_core);
            rst_core_n    = 1'b0;
            partner_rst_n = 1'b0;
          end
        end
      join
      refused.push_back(error);
      ready_time.push_back(u_apb.last_end - PCLK_NS / 2.0);
      span.push_back(u_apb.ready_edge - u_apb.setup_edge);
      if (!error) begin
        started = 1;
      end else begin
        u_apb.transfer(0, REG_LOG_STATUS, '0, status, error, -1);
        if (status != 0 || error)
          fail($sformatf("LOG_STATUS 0x%08h error %0d after a LOG_ADDR write that got pslverr", status, error));
      end
    end
    if (!started)
      fail($sformatf("none of %0d LOG_ADDR writes after a broken pair started a readout", refused.size()));

    // The rise of fault may follow the last write
    for (int waits = 0; u_scoreboard.fault_time < begun && waits < 50; waits++)
      @(posedge pclk);
    if (u_scoreboard.fault_time < begun) begin
      fail("no fault after a broken pair");
      return;
    end

    // A write set up with fault low and completed with it high may go either way
    edges = "";
    foreach (refused[i]) begin
      ready_offset = int'((ready_time[i] - u_scoreboard.fault_time) / PCLK_NS);
      setup_offset = ready_offset - span[i];
      edges = $sformatf("%s %0d", edges, setup_offset);
      if (!refused[i])
        edges = $sformatf("%s (started)", edges);
      if (ready_offset < 0 && !refused[i])
        fail($sformatf("LOG_ADDR write completed %0d edges before fault rose started a readout", -ready_offset));
      if (setup_offset >= 0 && refused[i])
        fail($sformatf("LOG_ADDR write set up %0d edges after fault rose got pslverr", setup_offset));
      if (setup_offset >= FREEZE_FIRST && setup_offset <= FREEZE_LAST)
        freeze_edge_met[setup_offset - FREEZE_FIRST] = 1;
    end
    note($sformatf("LOG_ADDR writes set up on edges%s from the rise of fault", edges));
  endtask

  task automatic test_faults();
    west_burst   list[$];
    west_burst   b;
    partner_item item;
    realtime     start;
    record_t     stored;
    record_t     data;
    logic [31:0] status;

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

    parity_bit_case();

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

    // The first freeze also keeps a completed readout over a core reset,
    // and the second ends a readout with one
    note("fault case: broken pair, with LOG_ADDR writes on each edge near the rise of fault");
    freeze_edge_met = '{default: 0};
    for (int shift = 0; shift < 8 && !freeze_edges_done(); shift++) begin
      reset_pair();
      send_one(single(shift, 8'h0B));
      wait_idle();
      u_scoreboard.fault_allowed = 1;
      start = $realtime;
      log_writes_at_freeze(8 + shift, shift, shift == 1);
      case (shift)
        0: begin
          expect_fault(CAUSE_LINK, start, start + 500.0);
          finish_readout(shift, 0);
          stored = model.records[shift][0].seen;
          core_reset_alone();
          reg_read(REG_LOG_STATUS, status);
          if (status != 32'h1)
            fail($sformatf("LOG_STATUS 0x%08h after a core reset that followed a completed readout, expected 0x1", status));
          read_log_data(data);
          if (data != stored)
            fail($sformatf("LOG_DATA changed over a core reset after a completed readout\n  read     %h\n  expected %h",
                           data, stored));
        end
        1: begin
          partner_stream.delete();
          wait_ns(RESET_NS);
          rst_core_n    = 1'b1;
          partner_rst_n = 1'b1;
          reg_read(REG_LOG_STATUS, status);
          if (status != 0)
            fail($sformatf("LOG_STATUS 0x%08h after a core reset during a readout, expected 0", status));
          read_log_data(data);
          if (data != '0)
            fail($sformatf("LOG_DATA not zero after a core reset during a readout: %h", data));
        end
        default: finish_readout(shift, 0);
      endcase
    end
    if (!freeze_edges_done())
      fail($sformatf("no LOG_ADDR write set up on some edge from %0d to %0d after the rise of fault",
                     FREEZE_FIRST, FREEZE_LAST));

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

  // Capture must stop within this many CLK_CORE cycles after the end of
  // the timeout window
  localparam int TIMEOUT_STOP_CYCLES = 70;

  // Time of the last beat taken on the west port. A process forked in a
  // task would keep Verilator from inlining the bench into its root, and
  // the sign-off compiles only the root's long processes without
  // optimisation, so the edge is watched here instead.
  realtime beat_time = 0.0;

  always @(posedge clk_core)
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      beat_time = $realtime;

  // TIMEOUT of the cases with microseconds of 1 to 3 cycles
  localparam int SHORT_TIMEOUT = 30;

  // PRESCALE is set before a core reset, so that the reload starts the
  // time base with it. A local record is captured between its beat's
  // handshake (first) and its flit (last), and a partner record arrives
  // with its flit B. On the idle block s_axi_awready falls only at the
  // freeze, so its fall marks the stop of capture.
  task automatic short_us_timeout(int prescale, bit local_record);
    west_burst   b;
    partner_item items[$];
    realtime     first;
    realtime     last;
    realtime     stop;
    realtime     early;
    realtime     late;
    real         us;
    int          tag;
    int          previous;

    set_config(SHORT_TIMEOUT, prescale);
    reset_pair(0);
    us  = real'(prescale + 1) * period_ns;
    tag = 0;
    u_scoreboard.fault_allowed = 1;
    if (local_record) begin
      u_partner.conf_hold   = 1;
      u_partner.conf_budget = 0;
      one_write(7, null, last);
      first = beat_time;
      tag   = model.records[7].size() - 1;
    end else begin
      u_partner.lag_ns = -1.0;
      previous = u_scoreboard.partner_records_given;
      b = single(7, 8'h02);
      partner_items(b, items);
      partner_stream.push_back(items[0]);
      wait (u_scoreboard.partner_records_given > previous);
      first = $realtime;
      last  = first;
    end
    early = first + real'(SHORT_TIMEOUT + 1) * us;
    late  = last + real'(SHORT_TIMEOUT + 2) * us + TIMEOUT_STOP_CYCLES * period_ns;

    // Stop of capture
    stop = 0.0;
    while (stop == 0.0 && $realtime < late + 20.0 * period_ns) begin
      @(posedge clk_core);
      if (s_axi_awready !== 1'b1)
        stop = $realtime;
    end
    if (stop == 0.0) begin
      fail($sformatf("PRESCALE %0d, %s record of master 7: capture still running %0.0f cycles after %s, timeout %0d us",
                     prescale, local_record ? "local" : "partner", ($realtime - first) / period_ns,
                     local_record ? "the beat" : "its arrival", SHORT_TIMEOUT + 1));
      return;
    end
    note($sformatf("PRESCALE %0d, %s record of master 7: capture stopped %0.0f cycles after %s, %0.0f after the end of its window",
                   prescale, local_record ? "local" : "partner", (stop - first) / period_ns,
                   local_record ? "the beat" : "its arrival",
                   (stop - first) / period_ns - real'((SHORT_TIMEOUT + 2) * (prescale + 1))));
    if (stop < early || stop > late)
      fail($sformatf("PRESCALE %0d, %s record of master 7: capture stopped at %0.1f ns, expected between %0.1f and %0.1f ns",
                     prescale, local_record ? "local" : "partner", stop, early, late));
    expect_fault(CAUSE_TIMEOUT, early, late + 5.0 * PCLK_NS, 7, tag, 1 << CAUSE_LINK);
  endtask

  // Sustained single-beat writes of all eight masters with a short
  // microsecond. Section 4.1 gives the sustained rate of one beat per two
  // cycles with no condition on PRESCALE, and section 6.1 raises the
  // timeout only for a record not released within T. The partner model
  // sends its copy of each record and its confirmation SUSTAINED_LAG
  // cycles after this SoC's record reaches it, the round trip of a link
  // of 30 cycles each way.
  localparam int SUSTAINED_PRESCALE = 19;
  localparam int SUSTAINED_TIMEOUT  = 63;
  localparam int SUSTAINED_RECORDS  = 8000;
  localparam int SUSTAINED_LAG      = 60;

  // Oldest unreleased record of any master, from its flit to this cycle.
  // The limit is a quarter of the 1,280 cycles of the timeout. While
  // releases keep pace with capture the oldest record stays below about
  // 200 cycles in this run at both bank counts. A release rate below the
  // capture rate makes the age grow without end, and it then passes the
  // limit within about 1,000 records, long before the timeout.
  localparam int SUSTAINED_AGE_LIMIT = 320;

  task automatic sustained_short_us();
    west_burst list[$];
    int        pushed;
    int        index;
    int        age;
    int        worst;
    real       cycles_per_beat;

    set_config(SUSTAINED_TIMEOUT, SUSTAINED_PRESCALE);
    reset_pair(0);
    u_partner.lag_ns          = real'(SUSTAINED_LAG) * period_ns;
    u_memory.aw_ready_percent = 90;
    u_memory.w_ready_percent  = 90;
    u_memory.latency_min      = 2;
    u_memory.latency_max      = 12;
    u_scoreboard.measure      = 1;
    u_scoreboard.first_beat_edge = -1;
    u_scoreboard.beats_measured  = 0;

    pushed = 0;
    worst  = 0;
    while (pushed < SUSTAINED_RECORDS || !u_master.quiet()) begin
      if (pushed < SUSTAINED_RECORDS && u_master.w_queue.size() < 8) begin
        list.delete();
        for (int i = 0; i < 8; i++)
          list.push_back(random_burst($urandom_range(0, MASTERS - 1), 4, 1, 4));
        send(list);
        pushed += 8;
      end
      @(posedge clk_core);
      for (int m = 0; m < MASTERS; m++) begin
        index = model.release_next[m];
        if (index < model.records[m].size() && model.records[m][index].sent) begin
          age = int'(($realtime - model.records[m][index].sent_time) / period_ns);
          if (age > worst)
            worst = age;
        end
      end
      if (worst > SUSTAINED_AGE_LIMIT || u_scoreboard.frozen)
        break;
    end
    u_scoreboard.measure = 0;

    cycles_per_beat = real'(u_scoreboard.last_beat_edge - u_scoreboard.first_beat_edge) /
                      real'(u_scoreboard.beats_measured - 1);
    note($sformatf("PRESCALE %0d, TIMEOUT %0d: %0d beats at %0.3f cycles per beat, oldest unreleased record %0d cycles after its flit at worst",
                   SUSTAINED_PRESCALE, SUSTAINED_TIMEOUT, u_scoreboard.beats_measured,
                   cycles_per_beat, worst));
    if (worst > SUSTAINED_AGE_LIMIT)
      fail($sformatf("PRESCALE %0d: a record waited %0d cycles for its release after %0d beats, releases fall behind capture",
                     SUSTAINED_PRESCALE, worst, u_scoreboard.beats_measured));
    if (u_scoreboard.beats_measured < SUSTAINED_RECORDS)
      fail($sformatf("PRESCALE %0d: %0d of %0d beats taken", SUSTAINED_PRESCALE,
                     u_scoreboard.beats_measured, SUSTAINED_RECORDS));
    if (cycles_per_beat > 2.02)
      fail($sformatf("PRESCALE %0d: sustained rate %0.3f cycles per beat, specified 2",
                     SUSTAINED_PRESCALE, cycles_per_beat));
    wait_idle();
    check_counts();
  endtask

  task automatic test_timeout();
    realtime     sent;
    realtime     first;
    west_burst   b;

    note("1 us at the real time base, local record never confirmed, PRESCALE copied by a TIMEOUT write after an APB reset");
    reset_pair();
    reg_write(REG_PRESCALE, 31);
    apb_reset_pulse(0);
    // First access on the fourth edge, not on one that is taken up late
    repeat (3)
      @(posedge pclk);
    reg_write(REG_TIMEOUT, 0);
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    one_write(3, null, sent);
    expect_fault(CAUSE_TIMEOUT, sent - 10.0 * period_ns + us_ns(),
                 sent + 2.0 * us_ns() + 5.0 * PCLK_NS, 3, 0, 1 << CAUSE_LINK);

    note("Partner record that this SoC never captures, for every master, 1 or 2 us");
    for (int k = 0; k < MASTERS; k++)
      hold_timeout(k, 1 + k % 2);

    note("64 us at the reset value of TIMEOUT, copied by a PRESCALE write after an APB reset, with a 32-cycle microsecond");
    reset_pair();
    reg_write(REG_TIMEOUT, 0);
    apb_reset_pulse(0);
    repeat (3)
      @(posedge pclk);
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
    while (!(model.records[1].size() == 3 && model.records[1][2].sent))
      @(posedge clk_core);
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

    note("PRESCALE 19, TIMEOUT 63: sustained single-beat writes of all masters, no timeout");
    sustained_short_us();

    note("PRESCALE 0, 1 and 2: a local record never confirmed and a partner record never matched, master 7");
    for (int prescale = 0; prescale <= 2; prescale++) begin
      short_us_timeout(prescale, 1);
      short_us_timeout(prescale, 0);
    end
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

  task automatic read_log_data(output record_t data);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_LOG_DATA0 + 12'(4 * i), value);
      data[32 * i +: 32] = value;
    end
  endtask

  // Waits for data valid after a LOG_ADDR write and compares the data
  // with the last record that the model placed at that bank and row. A
  // place with nothing written since the core reset may hold anything.
  task automatic finish_readout_at(logic [31:0] address);
    logic [31:0] value;
    record_t     stored;
    record_t     expected;
    record_t     mask;
    bit          exact;
    int          index;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_LOG_STATUS, value);
      if (value[31:2] != 0)
        fail($sformatf("LOG_STATUS 0x%08h", value));
      polls++;
    end while (!value[0] && polls < 64);
    if (value != 32'h1)
      fail($sformatf("readout of bank %0d row %0d: LOG_STATUS 0x%08h", address[11:8], address[7:0], value));
    read_log_data(stored);
    if (!model.record_at(int'(address[11:8]), int'(address[7:0]), index, expected, exact))
      return;
    mask = exact ? '1 : ~(EPOCH_MASK | CODE_MASK);
    if ((stored & mask) != (expected & mask))
      fail($sformatf("log bank %0d row %0d (master %0d tag %0d)\n  read     %h\n  expected %h",
                     address[11:8], address[7:0], address[7:0] / 32, index % TAG_MODULO,
                     stored & mask, expected & mask));
  endtask

  task automatic finish_readout(int master, int index);
    finish_readout_at(log_address(master, index));
  endtask

  // Reads one place of the log while frozen
  task automatic readout_at(logic [31:0] address);
    u_apb.expect_write(REG_LOG_ADDR, address, 0);
    reg_expect(REG_LOG_ADDR, address);
    finish_readout_at(address);
  endtask

  task automatic readout(int master, int index);
    readout_at(log_address(master, index));
  endtask

  task automatic test_apb();
    logic [11:0] unlisted[$];
    bit          error;
    realtime     sent;
    partner_item item;
    int          held_first;
    logic [31:0] address;
    record_t     kept;
    record_t     data;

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

    // The held records start six before the first end of the master's
    // share that lies past its 512th record, so they pass the wrap from
    // the last bank to bank 0 and the return to the master's first row
    held_first = (TAG_MODULO + MASTER_RECORDS - 1) / MASTER_RECORDS * MASTER_RECORDS - 6;
    note($sformatf("Master 4 up to record %0d, then 16 records held unreleased", held_first));
    master_records(4, held_first - model.records[4].size());
    wait_idle();
    u_partner.conf_hold   = 1;
    u_partner.conf_budget = 0;
    master_records(4, 16);
    wait_sent(4, held_first + 16);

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
    for (int i = held_first; i < held_first + 16; i++) begin
      if (model.records[4][i].released)
        fail($sformatf("record %0d of master 4 released while the partner held its confirmations", i));
      readout(4, i);
    end

    note($sformatf("LOG_ADDR with bank numbers %0d to 15, rows of master 5 and the last row", LOG_BANKS));
    address = log_address(4, held_first + 15);
    readout_at(address);
    read_log_data(kept);
    for (int bank = LOG_BANKS; bank < 16; bank++) begin
      u_apb.expect_write(REG_LOG_ADDR, (bank << 8) | 3, 1);
      reg_expect(REG_LOG_ADDR, address);
      reg_expect(REG_LOG_STATUS, 32'h1);
    end
    read_log_data(data);
    if (data != kept)
      fail($sformatf("LOG_DATA changed after refused LOG_ADDR writes\n  read     %h\n  expected %h", data, kept));
    for (int bank = 0; bank < LOG_BANKS; bank++)
      readout_at((bank << 8) | (5 * 32 + bank));
    readout_at(((LOG_BANKS - 1) << 8) | 255);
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

    note("Transfers set up on each of the first four PCLK edges after an APB reset, and one held across it");
    early_access_cases(0);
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

    note("APB transfers set up on each of the first four PCLK edges after an APB reset, with traffic");
    early_access_with_traffic();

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
  // Runs 11 and 12: power-up from a random state, then an idle link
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
  // Run 7, second part: configuration reload after a core reset
  // ------------------------------------------------------------

  localparam int RESET_EDGES = 50;

  longint pclk_count   = 0;
  longint release_edge = 0;

  always @(posedge pclk)
    pclk_count++;

  // The old tests keep their own view of PRESCALE in reg_write. The
  // register model follows every write at the port, so these go direct,
  // and only to a register that reads another value.
  task automatic set_config(int timeout, int prescale);
    if (int'(configuration.registers.timeout) != timeout)
      u_apb.expect_write(REG_TIMEOUT, timeout, 0);
    if (int'(configuration.registers.prescale) != prescale)
      u_apb.expect_write(REG_PRESCALE, prescale, 0);
  endtask

  function automatic config_t config_of(int timeout, int prescale);
    config_t value;
    value.timeout  = 6'(timeout);
    value.prescale = 12'(prescale);
    return value;
  endfunction

  // The model must hold the value that the case expects, once every copy
  // has landed
  task automatic expect_outcome(config_t value, string where);
    wait_until(configuration.pending_until + period_ns);
    void'(configuration.settled($realtime));
    if (configuration.outcomes.size() != 1 || configuration.outcomes[0] != value)
      fail($sformatf("%s: the model gives the core %s, the case expects %s",
                     where, configuration.outcome_text(), config_text(value)));
  endtask

  // Core reset of this SoC and the partner for 50 PCLK cycles, the
  // minimum length. Both edges of the input come at the given fraction of
  // a PCLK period after a rising edge, and release_edge is the rising
  // edge before the input rises, so that edge 1 of the reload is
  // release_edge + 1.
  task automatic timed_core_reset(real phase);
    u_scoreboard.fault_allowed     = 1;
    u_scoreboard.link_drop_allowed = 1;
    @(posedge pclk);
    #(phase * PCLK_NS);
    release_edge  = pclk_count + RESET_EDGES;
    rst_core_n    = 1'b0;
    partner_rst_n = 1'b0;
    partner_stream.delete();
    wait (pclk_count == release_edge);
    #(phase * PCLK_NS);
    rst_core_n    = 1'b1;
    partner_rst_n = 1'b1;
  endtask

  // Waits for the given edge from release_edge plus an offset, which may
  // be negative
  task automatic wait_edge(int from_release, real offset_ns);
    if (offset_ns < 0.0) begin
      wait (pclk_count >= release_edge + from_release - 1);
      #(PCLK_NS + offset_ns);
    end else begin
      wait (pclk_count >= release_edge + from_release);
      #(offset_ns);
    end
  endtask

  // A credit each way is enough for the next record, and the scoreboard
  // checks the rest of the grant
  task automatic after_core_reset(real limit_ns = 4000.0);
    realtime start;
    core_cycles(8);
    u_scoreboard.fault_allowed = 0;
    u_partner.conf_hold        = 0;
    start = $realtime;
    while (u_scoreboard.partner_credits_given == 0 || u_partner.credits == 0) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("no credit within %0.0f ns of a core reset", limit_ns));
        break;
      end
      core_cycles(4);
    end
    reg_expect(REG_FAULT, 0);
    u_scoreboard.link_drop_allowed = 0;
  endtask

  task automatic start_traffic();
    feed_traffic = 1;
    fork
      while (feed_traffic) begin
        if (u_master.w_queue.size() < 6)
          random_traffic(4, 6, 1);
        core_cycles(16);
      end
    join_none
  endtask

  // Records flow past the first tick of the time base after the core
  // reset, and for at least 600 ns
  task automatic traffic_through_time_base();
    real first_early;
    real first_late;
    real stop_at;
    if (!configuration.first_tick(configuration.outcomes[0], first_early, first_late)) begin
      fail("the model has no first tick for the time base");
      return;
    end
    start_traffic();
    stop_at = $realtime + 600.0;
    if (first_late + 200.0 > stop_at)
      stop_at = first_late + 200.0;
    wait_until(stop_at);
    feed_traffic = 0;
    wait_idle();
    if (configuration.epoch_failed > 0)
      return;
    if (configuration.epoch_checked == 0 || configuration.epoch_last < first_late)
      fail($sformatf("epochs checked in %0d records up to %0.1f ns after the core reset, short of the first tick at %0.1f ns",
                     configuration.epoch_checked, configuration.epoch_last - configuration.base_start,
                     first_late - configuration.base_start));
    else
      note($sformatf("epochs of %0d records match the time base up to %0.1f ns after the core reset",
                     configuration.epoch_checked, configuration.epoch_last - configuration.base_start));
  endtask

  // One write that is never confirmed, so that its record times out. A
  // value of the model whose window opens within quiet_ns must give the
  // fault in that window. When no fault comes, the values left are those
  // that time out later, and the record is confirmed and released.
  bit probe_ok;

  task automatic probe_timeout(int master, real quiet_ns);
    realtime sent;
    realtime deadline;
    realtime early;
    realtime late;
    config_t value;
    int      tag;
    probe_ok                   = 0;
    u_scoreboard.fault_allowed = 1;
    u_partner.conf_hold        = 1;
    u_partner.conf_budget      = 0;
    one_write(master, null, sent);
    tag = model.records[master].size() - 1;
    configuration.expect_timeout(sent);
    deadline = configuration.probe_deadline(sent + quiet_ns);
    if (deadline == 0.0)
      deadline = sent + quiet_ns;
    while (!u_scoreboard.frozen && $realtime < deadline + 2.0 * PCLK_NS)
      #(PCLK_NS);

    if (u_scoreboard.frozen) begin
      if (!configuration.observe_fault(u_scoreboard.fault_time)) begin
        fail(configuration.message);
        return;
      end
      configuration.probe_span(early, late);
      expect_fault(CAUSE_TIMEOUT, early, late, master, tag, 1 << CAUSE_LINK);
      value = configuration.outcomes[0];
      note($sformatf("timeout %0.1f ns after the record, %0.3f us of %0d cycles, with %s",
                     u_scoreboard.fault_time - sent,
                     (u_scoreboard.fault_time - sent) / (real'(int'(value.prescale) + 1) * period_ns),
                     int'(value.prescale) + 1, configuration.outcome_text()));
      probe_ok = 1;
    end else begin
      if (!configuration.observe_no_fault($realtime)) begin
        fail(configuration.message);
        return;
      end
      note($sformatf("no timeout within %0.1f ns of the record, with %s",
                     $realtime - sent, configuration.outcome_text()));
      u_partner.conf_hold = 0;
      wait_idle();
      u_scoreboard.fault_allowed = 0;
      probe_ok = 1;
    end
  endtask

  // PCLK edges from setup to pready of a TIMEOUT write, a PRESCALE read
  // and the ID read that follows it at once, away from any reset and with
  // no copy on its way
  int write_span   = 0;
  int read_span    = 0;
  int id_read_span = 0;

  task automatic measure_spans();
    logic [31:0] data;
    bit          error;
    repeat (2 * COPY_ACK_EDGES)
      @(posedge pclk);
    u_apb.transfer(1, REG_TIMEOUT, 32'(configuration.registers.timeout), data, error);
    write_span = u_apb.ready_edge - u_apb.setup_edge;
    repeat (2 * COPY_ACK_EDGES)
      @(posedge pclk);
    u_apb.transfer(0, REG_PRESCALE, 0, data, error);
    read_span = u_apb.ready_edge - u_apb.setup_edge;
    u_apb.transfer(0, REG_ID, 0, data, error, -1);
    id_read_span = u_apb.ready_edge - u_apb.setup_edge;
    note($sformatf("away from the reload a write takes %0d cycles and reads %0d and %0d", write_span, read_span, id_read_span));
  endtask

  string done_edges;

  // A write of TIMEOUT (kind 0) or PRESCALE (kind 1), or a read of
  // PRESCALE followed at once by ID (kind 2), set up on the given PCLK
  // edge, counted from release_edge
  task automatic transfer_near_release(int kind, int setup_on);
    logic [31:0] data;
    bit          error;
    int          span;
    int          done_edge;
    int          limit;
    wait (!rst_core_n);
    wait (pclk_count >= release_edge + setup_on - 1);
    case (kind)
      0:       u_apb.transfer(1, REG_TIMEOUT, 1, data, error);
      1:       u_apb.transfer(1, REG_PRESCALE, 127, data, error);
      default: u_apb.transfer(0, REG_PRESCALE, 0, data, error);
    endcase
    done_edge  = int'(pclk_count - release_edge);
    span       = u_apb.ready_edge - u_apb.setup_edge;
    done_edges = {done_edges, $sformatf(" %0d", done_edge)};
    if (done_edge - span != setup_on)
      fail($sformatf("transfer set up on edge %0d from the core reset rise, %0d wanted", done_edge - span, setup_on));
    if (error)
      fail($sformatf("transfer set up on edge %0d from the core reset rise gave pslverr", setup_on));

    // A write in the core reset completes at once. One that starts while
    // the reload's copy is on its way waits at most for the copy's
    // acknowledge.
    limit = RELOAD_REQUEST_EDGE + COPY_ACK_EDGES;
    if (setup_on + 1 > limit)
      limit = setup_on + 1;
    if (kind < 2 && done_edge <= 0 && span != write_span)
      fail($sformatf("write set up on edge %0d in the core reset took %0d cycles, %0d away from the reload",
                     setup_on, span, write_span));
    if (kind < 2 && done_edge > limit)
      fail($sformatf("write set up on edge %0d completed on edge %0d, after edge %0d", setup_on, done_edge, limit));

    // Reads keep their timing
    if (kind == 2) begin
      if (span != read_span)
        fail($sformatf("PRESCALE read set up on edge %0d took %0d cycles, %0d away from the reload",
                       setup_on, span, read_span));
      u_apb.transfer(0, REG_ID, 0, data, error, -1);
      span = u_apb.ready_edge - u_apb.setup_edge;
      if (data != ID_VALUE || error)
        fail($sformatf("ID read right after edge %0d from the core reset rise gave 0x%08h error %0d",
                       setup_on, data, error));
      if (span != id_read_span)
        fail($sformatf("ID read right after edge %0d took %0d cycles, %0d away from the reload",
                       setup_on, span, id_read_span));
    end
  endtask

  // Outcomes of the APB reset points
  localparam int KEEPS_RESET    = 0;
  localparam int KEEPS_RELOADED = 1;
  localparam int KEEPS_EITHER   = 2;

  task automatic test_reload();
    string   names[3];
    int      before_timeout[3];
    int      after_timeout[3];
    int      after_prescale[3];
    string   orders[5];
    int      apb_edges[$];
    real     apb_offsets[$];
    int      apb_keeps[$];
    string   keep_names[3];
    config_t reloaded;
    bit      done;
    bit      write_done;
    realtime write_end;
    int      offsets;
    int      count;
    real     longest_wait;

    names          = '{"TIMEOUT write", "PRESCALE write", "PRESCALE and ID read"};
    before_timeout = '{7, 3, 3};
    after_timeout  = '{1, 3, 3};
    after_prescale = '{63, 127, 63};
    orders         = '{"together", "APB first, APB released first", "APB first, core released first",
                       "core first, core released first", "core first, APB released first"};
    keep_names     = '{"reset values", "reloaded values", "either value"};

    note("ID and the registers over a core reset");
    reset_pair();
    reg_expect(REG_ID, ID_VALUE);
    set_config(5, 32'h4AF);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_lrx_n  = 1'b0;
    wait_ns(100.0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TIMEOUT, 5);
    reg_expect(REG_PRESCALE, 32'h4AF);
    reg_expect(REG_STATUS, STATUS_RESET);
    wait_ns(RESET_NS - 100.0);
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    reset_pair();

    note("Core reset alone in mid-traffic at the minimum length, with PRESCALE 0x4AF and TIMEOUT 1 before it");
    set_config(1, 32'h4AF);
    start_traffic();
    core_cycles(600);
    feed_traffic = 0;
    timed_core_reset(0.25);
    write_after_core_reset(2);
    after_core_reset();
    reg_expect(REG_TIMEOUT, 1);
    reg_expect(REG_PRESCALE, 32'h4AF);
    expect_outcome(config_of(1, 32'h4AF), "reload in mid-traffic");
    traffic_through_time_base();
    probe_timeout(3, 10000.0);

    // TIMEOUT 11 keeps the windows of 1,200 and 1,066-cycle microseconds
    // apart
    note("PRESCALE 0x4AF and TIMEOUT 11, then a core reset alone and no write after it");
    set_config(11, 32'h4AF);
    timed_core_reset(0.5);
    after_core_reset();
    expect_outcome(config_of(11, 32'h4AF), "timeout after a core reset");
    traffic_through_time_base();
    probe_timeout(5, 20000.0);

    // Below PRESCALE 53 the first tick comes when the reload lands, so
    // the epochs show the end of the window
    note("PRESCALE 31, then a core reset alone: the first tick follows the reload");
    set_config(TIMEOUT_RESET, 31);
    timed_core_reset(0.25);
    after_core_reset();
    expect_outcome(config_of(TIMEOUT_RESET, 31), "reload of PRESCALE 31");
    traffic_through_time_base();

    set_config(before_timeout[0], 63);
    measure_spans();

    // Setup edges are counted from the PCLK edge before the input rises,
    // which it follows by a quarter period, or by three quarters for the
    // PRESCALE writes
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s set up on each PCLK edge from 3 before to 8 after the core reset rises", names[kind]));
      done_edges = "";
      for (int setup_on = -3; setup_on <= 8; setup_on++) begin
        set_config(before_timeout[kind], 63);
        fork
          timed_core_reset(kind == 1 ? 0.75 : 0.25);
          transfer_near_release(kind, setup_on);
        join
        after_core_reset();
        expect_outcome(config_of(after_timeout[kind], after_prescale[kind]),
                       $sformatf("%s on edge %0d", names[kind], setup_on));
        probe_timeout(setup_on & 7, 10000.0);
      end
      note($sformatf("%s completed on edges%s", names[kind], done_edges));
    end

    // Every second cycle until the write completes, then every fourth. A
    // write waiting for its copy's acknowledge completes in the core reset.
    note("Core reset in every second core cycle of a TIMEOUT write, and after it up to 24 cycles");
    done         = 0;
    offsets      = 0;
    count        = 0;
    longest_wait = 0.0;
    while (!done) begin
      set_config(7, 63);
      write_done = 0;
      fork
        begin
          u_apb.expect_write(REG_TIMEOUT, 1, 0);
          write_done = 1;
          write_end  = $realtime;
        end
        begin
          @(posedge pclk iff apb_psel && apb_penable);
          core_cycles(offsets);
          @(negedge clk_core);
          done = write_done && $realtime > write_end + 24.0 * period_ns;
          u_scoreboard.fault_allowed     = 1;
          u_scoreboard.link_drop_allowed = 1;
          core_reset_alone();
          if (!write_done)
            fail($sformatf("TIMEOUT write still waiting when a core reset %0d cycles into it ended", offsets));
        end
      join
      if (write_end > u_scoreboard.core_fall && write_end - u_scoreboard.core_fall > longest_wait)
        longest_wait = write_end - u_scoreboard.core_fall;
      after_core_reset();
      expect_outcome(config_of(1, 63), $sformatf("core reset %0d cycles into a TIMEOUT write", offsets));
      probe_timeout(offsets % MASTERS, 10000.0);
      count++;
      offsets += write_end < u_scoreboard.core_fall ? 4 : 2;
    end
    note($sformatf("%0d core resets from 0 to %0d core cycles after the access phase of the write, the write completing up to %0.1f ns into the reset",
                   count, offsets, longest_wait));

    note("A second core reset set on each PCLK edge from 1 to 8 after the first one rises");
    for (int setup_on = 1; setup_on <= 8; setup_on++) begin
      set_config(1, 63);
      timed_core_reset(0.25);
      wait (pclk_count >= release_edge + setup_on - 1);
      timed_core_reset(0.25);
      after_core_reset();
      expect_outcome(config_of(1, 63), $sformatf("second core reset on edge %0d", setup_on));
      probe_timeout(setup_on - 1, 10000.0);
    end

    // A stale TIMEOUT 0 of 64-cycle microseconds would time out within
    // 200 ns, and a stale PRESCALE 63 shows in the epochs
    note("APB and core resets at the minimum length, together and in either order");
    foreach (orders[k]) begin
      set_config(0, 63);
      expect_outcome(config_of(0, 63), "write before the resets");
      note($sformatf("resets %s", orders[k]));
      resets_in_order(k);
      after_core_reset();
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
      reg_expect(REG_PRESCALE, PRESCALE_RESET);
      expect_outcome(CONFIG_RESET, $sformatf("resets %s", orders[k]));
      traffic_through_time_base();
      probe_timeout(k, 400.0);
    end

    // Points from edge 0, the PCLK edge before the core reset input rises.
    // An APB reset before edge 2 stops the reload. One after the copy has
    // landed, 4 core cycles after edge 3, leaves it. In between either
    // value may be left, and the probe tells which one the design kept.
    // The last point runs traffic, which needs longer microseconds.
    note("APB reset near the end of a core reset, from edge -1 to 8 and once 1.2 us after it");
    apb_edges   = '{-1, 0, 1, 2, 2, 3, 3, 4, 6, 8, 120};
    apb_offsets = '{5.0, 5.0, 5.0, -0.2, 5.0, 0.2, COPY_LAND_CYCLES * period_ns + 0.05, 5.0, 5.0, 5.0, 5.0};
    apb_keeps   = '{KEEPS_RESET, KEEPS_RESET, KEEPS_RESET, KEEPS_RESET, KEEPS_EITHER, KEEPS_EITHER,
                    KEEPS_RELOADED, KEEPS_RELOADED, KEEPS_RELOADED, KEEPS_RELOADED, KEEPS_RELOADED};
    foreach (apb_edges[k]) begin
      reloaded = config_of(0, apb_edges[k] > 100 ? 32'h4AF : 63);
      set_config(0, int'(reloaded.prescale));
      expect_outcome(reloaded, "write before the resets");
      fork
        timed_core_reset(0.25);
        begin
          wait (!rst_core_n);
          wait_edge(apb_edges[k], apb_offsets[k]);
          rst_apb_n = 1'b0;
          wait_ns(RESET_NS);
          rst_apb_n = 1'b1;
        end
      join
      after_core_reset();
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
      reg_expect(REG_PRESCALE, PRESCALE_RESET);
      case (apb_keeps[k])
        KEEPS_RESET:    expect_outcome(CONFIG_RESET, $sformatf("APB reset %0.2f ns after edge %0d", apb_offsets[k], apb_edges[k]));
        KEEPS_RELOADED: expect_outcome(reloaded, $sformatf("APB reset %0.2f ns after edge %0d", apb_offsets[k], apb_edges[k]));
        default: begin
          wait_until(configuration.pending_until + period_ns);
          if (configuration.outcomes.size() != 2)
            fail($sformatf("APB reset %0.2f ns after edge %0d: the model gives the core %s, the case expects either value",
                           apb_offsets[k], apb_edges[k], configuration.outcome_text()));
        end
      endcase
      if (apb_edges[k] > 100)
        traffic_through_time_base();
      probe_timeout(k % MASTERS, apb_edges[k] > 100 ? 2500.0 : 400.0);
      if (probe_ok)
        note($sformatf("APB reset %0.2f ns after edge %0d (%s allowed): the design kept %s",
                       apb_offsets[k], apb_edges[k], keep_names[apb_keeps[k]], configuration.outcome_text()));
    end

    reset_pair();
    traffic_and_wait();
    check_counts();
  endtask

  // Case k of the orders in test_reload, each reset held for 500 ns or
  // more, the second one falling 100 ns after the first
  task automatic resets_in_order(int k);
    u_scoreboard.fault_allowed     = 1;
    u_scoreboard.link_drop_allowed = 1;
    @(negedge clk_core);
    partner_stream.delete();
    case (k)
      0: begin
        rst_core_n    = 1'b0;
        partner_rst_n = 1'b0;
        rst_apb_n     = 1'b0;
        wait_ns(RESET_NS);
        rst_core_n    = 1'b1;
        partner_rst_n = 1'b1;
        rst_apb_n     = 1'b1;
      end
      1, 2: begin
        rst_apb_n = 1'b0;
        wait_ns(100.0);
        rst_core_n    = 1'b0;
        partner_rst_n = 1'b0;
        if (k == 1) begin
          wait_ns(RESET_NS - 100.0);
          rst_apb_n = 1'b1;
          wait_ns(100.0);
          rst_core_n    = 1'b1;
          partner_rst_n = 1'b1;
        end else begin
          wait_ns(RESET_NS);
          rst_core_n    = 1'b1;
          partner_rst_n = 1'b1;
          wait_ns(100.0);
          rst_apb_n = 1'b1;
        end
      end
      default: begin
        rst_core_n    = 1'b0;
        partner_rst_n = 1'b0;
        wait_ns(100.0);
        rst_apb_n = 1'b0;
        if (k == 3) begin
          wait_ns(RESET_NS - 100.0);
          rst_core_n    = 1'b1;
          partner_rst_n = 1'b1;
          wait_ns(100.0);
          rst_apb_n = 1'b1;
        end else begin
          wait_ns(RESET_NS);
          rst_apb_n = 1'b1;
          wait_ns(100.0);
          rst_core_n    = 1'b1;
          partner_rst_n = 1'b1;
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------
  // Run 10, second part: west responses held back by the masters
  // ------------------------------------------------------------

  // With s_axi_bready low every release waits for its west B after its
  // memory B, so more bursts than may be outstanding fill what the design
  // keeps of them. Capture and sending must go on meanwhile. Once bready
  // rises, every burst gets its response in the order of its ID.
  task automatic held_responses(int latency_min, int latency_max, int bready_after);
    west_burst list[$];
    int        releases;
    int        last;
    int        steady;
    realtime   start;

    u_master.bready_percent = 0;
    u_memory.latency_min    = latency_min;
    u_memory.latency_max    = latency_max;
    releases = u_scoreboard.releases_seen;
    for (int i = 0; i < 40; i++)
      list.push_back(single(i % MASTERS, 8'(i / MASTERS)));
    for (int i = 0; i < 4; i++)
      list.push_back(incr(2 * i + 1, 4));
    send(list, 1);

    // Releases stop and memory has answered every one of them
    start  = $realtime;
    steady = 0;
    while (steady < 200 && $realtime < start + 20000.0) begin
      last = u_scoreboard.releases_seen;
      core_cycles(1);
      if (u_scoreboard.releases_seen == last && model.outstanding == 0 && !u_scoreboard.rel_aw_busy)
        steady++;
      else
        steady = 0;
    end
    releases = u_scoreboard.releases_seen - releases;
    note($sformatf("%0d releases answered by memory while s_axi_bready was low", releases));
    if (steady < 200)
      fail("releases did not settle with s_axi_bready low");
    if (releases < RELEASE_LIMIT)
      fail($sformatf("only %0d releases with s_axi_bready low, fewer than the %0d that may be outstanding",
                     releases, RELEASE_LIMIT));
    if (!u_master.quiet() || model.tx_master.size() != 0)
      fail($sformatf("capture stopped while the west responses were held: %0d bursts not accepted, %0d records not sent",
                     u_master.aw_queue.size(), model.tx_master.size()));

    u_master.bready_percent = bready_after;
    wait_idle();
    u_master.bready_percent = 100;
  endtask

  task automatic test_responses();
    reset_pair();
    note("West B held with every memory B in, then s_axi_bready high");
    held_responses(4, 12, 100);
    check_counts();
    note("The same with memory B late and s_axi_bready at 30% afterwards");
    held_responses(60, 300, 30);
    check_counts();
    note("Held again behind traffic of every master");
    random_traffic(24, 4, 1);
    held_responses(8, 40, 100);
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
      unexpected_faults++;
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
    void'($value$plusargs("error_limit=%d", error_limit));
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    u_scoreboard.period_ns  = period_ns;
    configuration.set_clocks(period_ns, PCLK_NS);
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
        "workload":  test_workload();
        "latency":   test_latency();
        "bursts":    test_bursts();
        "order":     test_order();
        "faults":    test_faults();
        "timeout":   test_timeout();
        "apb", "reload": begin
          if (test_name == "apb")
            test_apb();
          test_reload();
        end
        "resets":    test_resets();
        "stress", "responses": begin
          if (test_name == "stress")
            test_stress();
          test_responses();
        end
        default:     fail($sformatf("unknown test %s", test_name));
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
