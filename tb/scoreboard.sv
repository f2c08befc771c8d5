// ==============================================================
// scoreboard.sv
// Port monitors and checks against the reference model
// ==============================================================

`timescale 1ns/1ps

module scoreboard #(
  parameter int RESET_GRACE = 2
) (
  input  logic          clk_core,
  input  logic          clk_lrx,
  input  logic          pclk,
  input  logic          rst_core_n,
  input  logic          rst_lrx_n,
  input  logic          rst_apb_n,

  input  logic [7:0]    s_axi_awid,
  input  logic [39:0]   s_axi_awaddr,
  input  logic [7:0]    s_axi_awlen,
  input  logic [2:0]    s_axi_awsize,
  input  logic [1:0]    s_axi_awburst,
  input  logic          s_axi_awlock,
  input  logic [3:0]    s_axi_awcache,
  input  logic [2:0]    s_axi_awprot,
  input  logic [3:0]    s_axi_awqos,
  input  logic          s_axi_awvalid,
  input  logic          s_axi_awready,
  input  logic [127:0]  s_axi_wdata,
  input  logic [15:0]   s_axi_wstrb,
  input  logic          s_axi_wvalid,
  input  logic          s_axi_wready,
  input  logic [7:0]    s_axi_bid,
  input  logic [1:0]    s_axi_bresp,
  input  logic          s_axi_bvalid,
  input  logic          s_axi_bready,

  input  logic [7:0]    m_axi_awid,
  input  logic [39:0]   m_axi_awaddr,
  input  logic [7:0]    m_axi_awlen,
  input  logic [2:0]    m_axi_awsize,
  input  logic [1:0]    m_axi_awburst,
  input  logic          m_axi_awlock,
  input  logic [3:0]    m_axi_awcache,
  input  logic [2:0]    m_axi_awprot,
  input  logic [3:0]    m_axi_awqos,
  input  logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  input  logic [127:0]  m_axi_wdata,
  input  logic [15:0]   m_axi_wstrb,
  input  logic          m_axi_wlast,
  input  logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [7:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  input  logic          m_axi_bready,

  input  logic [143:0]  phy_tx_data,
  input  logic          phy_tx_valid,
  input  logic          phy_tx_sof,
  input  logic [143:0]  phy_rx_data,
  input  logic          phy_rx_valid,
  input  logic          phy_rx_sof,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [31:0]   apb_prdata,
  input  logic          apb_pready,
  input  logic          apb_pslverr,
  input  logic          fault
);

  import anchovy_wlb_model_pkg::*;
  import anchovy_wlb_tb_pkg::*;

  // ------------------------------------------------------------
  // Controls from the test
  // ------------------------------------------------------------

  bit  fault_allowed    = 0;
  bit  link_drop_allowed = 0;
  bit  latency_check    = 0;
  bit  measure          = 0;
  bit  epoch_check      = 1;
  real period_ns        = 0.938;
  int  prescale         = 32'h429;

  // ------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------

  int     beats_measured   = 0;
  longint first_beat_edge  = -1;
  longint last_beat_edge   = -1;
  int     worst_latency    = 0;
  int     latency_samples  = 0;
  int     records_seen     = 0;
  int     releases_seen    = 0;
  int     west_responses   = 0;
  int     memory_responses = 0;
  int     confirms_seen    = 0;
  int     credits_seen     = 0;
  int     pairs_seen       = 0;
  int     rx_pairs_taken   = 0;
  int     rx_crc_errors    = 0;
  int     rx_broken_pairs  = 0;

  // ------------------------------------------------------------
  // Core reset tracking
  // ------------------------------------------------------------

  longint  core_edge    = 0;
  int      rise_edges   = 0;
  int      fall_edges   = 0;
  realtime core_fall    = 0.0;
  realtime core_rise    = 0.0;
  realtime reset_end    = 0.0;

  // Pairs received in this time after a core reset are dropped
  localparam int QUIET_CYCLES = 256;
  bit      frozen       = 0;
  bit      tx_last_first = 0;
  bit      core_ran      = 0;
  realtime fault_time   = 0.0;

  // Port may be used: the synchronized reset has ended
  function automatic bit usable();
    return rst_core_n && rise_edges >= 5;
  endfunction

  // Registered outputs can only fall on the first edge after a reset falls,
  // so they are judged from the second edge on.
  function automatic bit held_in_reset();
    return !rst_core_n && fall_edges >= RESET_GRACE;
  endfunction

  // Every per-reset state of this SoC
  bit      hold_full;
  int      hold_serial;
  longint  hold_edge;
  bit      hold_waits_address;
  longint  hold_address_edge;
  longint  consumed_edge[$];
  int      consumed_serial[$];
  int      aw_count;
  longint  aw_change_edge;
  int      beats_accepted;
  longint  present_edge[int];
  bit      tx_started;
  bit      tx_expect_sof;
  flit_t   tx_first;
  bit      tx_link_up;
  bit      tx_link_up_ever;
  int      grant_run;
  int      credit_grants;
  int      dut_conf_next[MASTERS];
  int      dut_records_sent;
  bit      rel_aw_busy;
  bit      rel_w_busy;
  logic [7:0]   rel_awid;
  logic [39:0]  rel_awaddr;
  logic [2:0]   rel_awsize;
  logic [3:0]   rel_awcache;
  logic [2:0]   rel_awprot;
  logic [3:0]   rel_awqos;
  logic [127:0] rel_wdata;
  logic [15:0]  rel_wstrb;
  int      outstanding;
  bit      ready_released;
  bit      wready_reported;
  bit      awready_reported;
  bit      west_b_waiting;
  logic [7:0] west_bid;
  logic [1:0] west_bresp;

  // Link receive side, from the partner's pairs
  int      rx_rise_edges;
  bit      rx_have_first;
  flit_t   rx_first;
  bit      rx_first_sure;
  bit      partner_link_up;
  int      partner_credits_given;
  int      partner_records_given;
  int      rx_good_pairs;
  realtime first_good_pair_time;
  bit      link_deadline_armed;
  bit      link_restarted;

  function automatic void clear_core_state();
    model.reset();
    hold_full            = 0;
    hold_serial          = 0;
    hold_edge            = 0;
    hold_waits_address   = 0;
    hold_address_edge    = 0;
    consumed_edge.delete();
    consumed_serial.delete();
    aw_count             = 0;
    aw_change_edge       = 0;
    beats_accepted       = 0;
    present_edge.delete();
    tx_started           = 0;
    tx_expect_sof        = 1;
    tx_link_up           = 0;
    tx_link_up_ever      = 0;
    rel_aw_busy          = 0;
    rel_w_busy           = 0;
    outstanding          = 0;
    ready_released       = 0;
    wready_reported      = 0;
    awready_reported     = 0;
    west_b_waiting       = 0;
    dut_records_sent     = 0;
    clear_link_state();
    partner_link_up      = 0;
    rx_good_pairs        = 0;
    first_good_pair_time = 0.0;
    link_deadline_armed  = 0;
    link_restarted       = 0;
  endfunction

  // State after reset of the link, also entered when the partner's link up
  // falls before this SoC has captured anything
  function automatic void clear_link_state();
    grant_run             = 0;
    credit_grants         = 0;
    partner_credits_given = 0;
    partner_records_given = 0;
    for (int m = 0; m < MASTERS; m++)
      dut_conf_next[m] = 0;
    model.clear_partner();
  endfunction

  initial
    clear_core_state();

  always @(negedge rst_core_n) begin
    core_fall = $realtime;
    clear_core_state();
    configuration.core_reset_fall($realtime);
  end

  always @(posedge rst_core_n) begin
    core_rise = $realtime;
    configuration.core_reset_rise($realtime);
  end

  // ------------------------------------------------------------
  // Fault line and APB reset, on PCLK
  // ------------------------------------------------------------

  int      pclk_fall_edges = 0;
  int      apb_fall_edges  = 0;
  int      apb_rise_edges  = 3;
  realtime apb_fall        = 0.0;

  always @(negedge rst_apb_n) begin
    apb_fall = $realtime;
    configuration.apb_reset_fall($realtime);
  end

  always @(posedge pclk) begin
    if (!rst_core_n) begin
      if ($realtime > core_fall)
        pclk_fall_edges++;
      frozen = 0;
      if (pclk_fall_edges >= 4 && fault !== 1'b0)
        fail("fault not low during core reset");
    end else begin
      pclk_fall_edges = 0;
      if (fault === 1'b1 && !frozen) begin
        frozen     = 1;
        fault_time = $realtime;
        if (!fault_allowed)
          fail("unexpected fault");
      end else if (frozen && fault !== 1'b1) begin
        fail("fault fell without a core reset");
      end else if (!frozen && fault !== 1'b0 && rise_edges > 8) begin
        fail($sformatf("fault is %b", fault));
      end
    end

    // The synchronized APB reset ends on the second edge after the input
    // rises, so pready stays low up to that edge too
    if (!rst_apb_n) begin
      if ($realtime > apb_fall)
        apb_fall_edges++;
      if (apb_fall_edges >= 2 && apb_pready !== 1'b0)
        fail("apb_pready high during APB reset");
      apb_rise_edges = apb_fall_edges >= 2 ? 0 : 3;
    end else begin
      apb_fall_edges = 0;
      if (apb_rise_edges < 3) begin
        apb_rise_edges++;
        if (apb_rise_edges < 3 && apb_pready !== 1'b0)
          fail($sformatf("apb_pready high on PCLK edge %0d after the APB reset rose", apb_rise_edges));
      end
    end
  end

  // ------------------------------------------------------------
  // APB transfers, against the register model
  // ------------------------------------------------------------

  always @(posedge pclk) begin
    logic [11:0] address;
    if (rst_apb_n && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      address = apb_paddr & 12'hFFC;
      if (apb_pwrite && !apb_pslverr)
        configuration.register_write(address, apb_pwdata, $realtime);
      else if (!apb_pwrite && !configuration.check_read(address, apb_prdata, apb_pslverr))
        fail(configuration.message);
    end
    configuration.pclk_edge($realtime, rst_core_n, rst_apb_n);
  end

  // ------------------------------------------------------------
  // West port, on CLK_CORE
  // ------------------------------------------------------------

  function automatic realtime now();
    return $realtime;
  endfunction

  task automatic west_checks();
    bit aw_hs;
    bit w_hs;
    bit present;
    int next_serial;

    aw_hs = s_axi_awvalid && s_axi_awready;
    w_hs  = s_axi_wvalid && s_axi_wready;

    // Holding register, as far as the ports show it
    if (hold_full && s_axi_wready) begin
      if (core_edge == hold_edge + 1)
        fail("s_axi_wready high in the cycle after a beat was taken");
      else if (hold_waits_address || core_edge <= hold_address_edge + 1)
        fail("held beat left the holding register before its address was queued");
      hold_full = 0;
      consumed_edge.push_back(core_edge);
      consumed_serial.push_back(hold_serial);
      if (model.beat_is_last(hold_serial)) begin
        aw_count--;
        aw_change_edge = core_edge;
      end
    end else if (!hold_full && !s_axi_wready && usable() && !fault_allowed && !frozen &&
                 core_edge > hold_edge + 1) begin
      if (!wready_reported)
        fail("s_axi_wready low with the holding register empty");
      wready_reported = 1;
    end
    if (s_axi_wready)
      wready_reported = 0;

    // Address queue
    if (aw_hs) begin
      if (aw_count >= QUEUE_BURSTS)
        fail($sformatf("address accepted with %0d bursts queued", aw_count));
      aw_count++;
      aw_change_edge = core_edge;
    end else if (usable() && !fault_allowed && !frozen && aw_count < QUEUE_BURSTS &&
                 core_edge > aw_change_edge + 2 && !s_axi_awready) begin
      if (!awready_reported)
        fail($sformatf("s_axi_awready low with %0d bursts queued", aw_count));
      awready_reported = 1;
    end
    if (s_axi_awready)
      awready_reported = 0;

    // Presentation of the next beat, for the latency figure
    next_serial = beats_accepted;
    if (s_axi_wvalid && !present_edge.exists(next_serial)) begin
      present = model.beat_has_address() ||
                (s_axi_awvalid && model.early_data.size() == 0 &&
                 model.next_beat_burst() == model.bursts.size());
      if (present)
        present_edge[next_serial] = core_edge;
    end
    if (hold_full && hold_waits_address && s_axi_awvalid && !present_edge.exists(hold_serial))
      present_edge[hold_serial] = core_edge;

    if (aw_hs) begin
      aw_t aw;
      aw.id    = s_axi_awid;
      aw.addr  = s_axi_awaddr;
      aw.len   = s_axi_awlen;
      aw.size  = s_axi_awsize;
      aw.burst = s_axi_awburst;
      aw.lock  = s_axi_awlock;
      aw.cache = s_axi_awcache;
      aw.prot  = s_axi_awprot;
      aw.qos   = s_axi_awqos;
      model.take_address(aw);
      if (hold_full && hold_waits_address && model.beat_has_address_of(hold_serial)) begin
        hold_waits_address = 0;
        hold_address_edge  = core_edge;
      end
    end

    if (w_hs) begin
      if (hold_full)
        fail("beat accepted while the holding register is full");
      model.take_beat(s_axi_wdata, s_axi_wstrb);
      hold_full          = 1;
      hold_serial        = beats_accepted;
      hold_edge          = core_edge;
      hold_waits_address = !model.beat_has_address_of(beats_accepted);
      hold_address_edge  = 0;
      beats_accepted++;
      if (measure) begin
        if (first_beat_edge < 0)
          first_beat_edge = core_edge;
        last_beat_edge = core_edge;
        beats_measured++;
      end
    end

    // A beat that became a record is sent within the pipeline latency
    while (consumed_edge.size() > 0 && core_edge > consumed_edge[0] + 6) begin
      if (!frozen && !fault_allowed && model.record_of_beat_pending(consumed_serial[0]))
        fail($sformatf("beat %0d left the holding register but its record was not sent",
                       consumed_serial[0]));
      void'(consumed_edge.pop_front());
      void'(consumed_serial.pop_front());
    end

    if (frozen && (s_axi_awready || s_axi_wready))
      fail("west port ready while frozen");
  endtask

  // ------------------------------------------------------------
  // West responses
  // ------------------------------------------------------------

  task automatic west_response_checks();
    if (west_b_waiting) begin
      if (!s_axi_bvalid || s_axi_bid != west_bid || s_axi_bresp != west_bresp)
        fail("west B response changed before it was taken");
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (!model.check_west_response(s_axi_bid, s_axi_bresp, now()))
        fail(model.message);
      west_responses++;
      west_b_waiting = 0;
    end else begin
      west_b_waiting = s_axi_bvalid;
      west_bid       = s_axi_bid;
      west_bresp     = s_axi_bresp;
    end
  endtask

  // ------------------------------------------------------------
  // PHY transmit
  // ------------------------------------------------------------

  task automatic check_tx_pair(flit_t a, flit_t b);
    header_t h;
    record_t r;
    int      m;
    int      index;

    h = a[143:128];
    r = {a[127:0], b[127:0]};
    pairs_seen++;
    if (!pair_crc_good(a, b)) begin
      fail($sformatf("pair with a bad CRC: header %h CRC %h", h, b[143:128]));
      return;
    end

    // Link up
    if (h[H_LINK_UP]) begin
      if (rx_good_pairs == 0)
        fail("link up sent before a good pair was received");
      if (frozen)
        fail("link up sent while frozen");
      tx_link_up_ever = 1;
    end else if (tx_link_up && !fault_allowed && !link_drop_allowed) begin
      fail("link up fell");
    end
    tx_link_up = h[H_LINK_UP];
    if (link_deadline_armed && !h[H_LINK_UP] && !fault_allowed && !frozen &&
        $realtime > first_good_pair_time + 80.0 * period_ns) begin
      fail("link up not sent within 80 cycles of a good pair");
      link_deadline_armed = 0;
    end
    if (h[H_LINK_UP])
      link_deadline_armed = 0;

    // Credits. After a restart of the link state the design sees the
    // partner's link up some cycles after this monitor, so grants near the
    // restart cannot be placed on either side of it.
    if (h[H_CREDIT]) begin
      credits_seen++;
      if (!partner_link_up && !link_restarted)
        fail("credit granted before the partner's link up was seen");
      if (credit_grants >= HOLD_ENTRIES + partner_records_given && !link_restarted)
        fail($sformatf("credit %0d granted with only %0d partner records received",
                       credit_grants + 1, partner_records_given));
      credit_grants++;
      if (grant_run < HOLD_ENTRIES)
        grant_run++;
    end else if (grant_run > 0 && grant_run < HOLD_ENTRIES && !fault_allowed && !frozen && !link_restarted) begin
      fail($sformatf("initial credit grant stopped after %0d credits", grant_run));
      grant_run = HOLD_ENTRIES;
    end

    // Confirmations
    if (h[H_CONFIRM]) begin
      m     = int'(h[H_CONF_MAST +: 3]);
      index = dut_conf_next[m];
      confirms_seen++;
      if (int'(h[H_CONF_TAG +: 9]) != index % TAG_MODULO)
        fail($sformatf("confirmation master %0d tag %0d, expected tag %0d",
                       m, h[H_CONF_TAG +: 9], index % TAG_MODULO));
      else if (!model.has_record(m, index))
        fail($sformatf("confirmation master %0d tag %0d before this SoC took the beat", m, index % TAG_MODULO));
      else if (!model.partner_matched(m, index))
        fail($sformatf("confirmation master %0d tag %0d without a matching partner record",
                       m, index % TAG_MODULO));
      dut_conf_next[m]++;
    end else if (h[H_CONF_MAST +: 3] != 0 || h[H_CONF_TAG +: 9] != 0) begin
      fail($sformatf("confirmation fields not zero without a confirmation: header %h", h));
    end

    // Record
    if (h[H_RECORD]) begin
      if (frozen)
        fail("record sent while frozen");
      if (dut_records_sent >= partner_credits_given)
        fail($sformatf("record sent without a credit (%0d credits received, %0d records sent)",
                       partner_credits_given, dut_records_sent));
      dut_records_sent++;
      records_seen++;
      if (!model.check_sent(r, $realtime, m, index)) begin
        fail(model.message);
        return;
      end
      if (m >= 0 && !configuration.check_record_time($realtime))
        fail($sformatf("record master %0d tag %0d: %s", m, index % TAG_MODULO, configuration.message));
      // The time base starts when the reset synchronizer releases, a few
      // cycles after the input rises, and the record was built up to three
      // cycles before its flit.
      if (epoch_check && m >= 0 && !configuration.check_epoch(rec_epoch(r), $realtime))
        fail($sformatf("record master %0d tag %0d has %s", m, index % TAG_MODULO, configuration.message));
      latency_sample(m, index);
    end else if (r != '0) begin
      fail("record bits not zero in a pair without a record");
    end
  endtask

  function automatic void latency_sample(int m, int index);
    int serial;
    int latency;
    serial = model.records[m][index].beat_serial;
    if (!present_edge.exists(serial))
      return;
    latency = int'(core_edge - present_edge[serial]) - 1;
    if (latency_check) begin
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency < 4 || latency > 5)
        fail($sformatf("record master %0d tag %0d left %0d cycles after its beat was presented",
                       m, index % TAG_MODULO, latency));
    end
    present_edge.delete(serial);
  endfunction

  task automatic tx_checks();
    bit after_first;

    // The framer takes the reset through a register of its own, so a pair
    // may still start one edge after the reset falls, and every pair that
    // has started is completed by its flit B. One more edge is allowed
    // for that flit alone. Before the first reset has ended the state is
    // unknown, so any flit B may close a pair that the power-up state
    // opened.
    after_first   = tx_last_first || !core_ran;
    tx_last_first = phy_tx_valid === 1'b1 && phy_tx_sof === 1'b1;
    if (!rst_core_n && fall_edges == RESET_GRACE + 1 && after_first) begin
      if (phy_tx_valid === 1'b1 && phy_tx_sof !== 1'b0)
        fail("phy_tx_sof high on the flit that completes a pair in core reset");
      return;
    end
    if (!rst_core_n && fall_edges > RESET_GRACE) begin
      if (phy_tx_valid !== 1'b0)
        fail($sformatf("phy_tx_valid high during core reset (edge %0d after it fell)", fall_edges));
      return;
    end
    if (!rst_core_n)
      return;
    if (!tx_started) begin
      if (phy_tx_valid === 1'b1) begin
        tx_started    = 1;
        tx_expect_sof = 1;
      end else if (rise_edges > 8) begin
        fail("no flit pairs 8 cycles after core reset");
        tx_started = 1;
      end
    end
    if (!tx_started)
      return;
    if (phy_tx_valid !== 1'b1) begin
      fail("phy_tx_valid low between pairs");
      return;
    end
    if (phy_tx_sof !== tx_expect_sof) begin
      fail($sformatf("phy_tx_sof is %b, expected %b", phy_tx_sof, tx_expect_sof));
      tx_expect_sof = !phy_tx_sof;
      if (!phy_tx_sof)
        return;
    end
    if (tx_expect_sof)
      tx_first = phy_tx_data;
    else
      check_tx_pair(tx_first, phy_tx_data);
    tx_expect_sof = !tx_expect_sof;
  endtask

  // ------------------------------------------------------------
  // East port
  // ------------------------------------------------------------

  task automatic east_checks();
    if (held_in_reset()) begin
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
        fail($sformatf("east port active during core reset: awvalid %b wvalid %b bready %b",
                       m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0)
        fail($sformatf("west port active during core reset: awready %b wready %b bvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid));
      return;
    end
    if (!rst_core_n)
      return;
    if (usable() && m_axi_bready !== 1'b1)
      fail("m_axi_bready low out of reset");

    // The synchronized core reset ends for every port in the same cycle,
    // and from that cycle the empty address queue, the empty holding
    // register and the B channel are all ready. So the three rise together.
    if (!ready_released &&
        (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || m_axi_bready === 1'b1)) begin
      ready_released = 1;
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || m_axi_bready !== 1'b1)
        fail($sformatf("ready outputs left core reset apart: awready %b wready %b bready %b",
                       s_axi_awready, s_axi_wready, m_axi_bready));
    end

    // Address and data rise together and each falls after its handshake
    if (rel_aw_busy) begin
      if (!m_axi_awvalid || m_axi_awid != rel_awid || m_axi_awaddr != rel_awaddr ||
          m_axi_awsize != rel_awsize || m_axi_awcache != rel_awcache ||
          m_axi_awprot != rel_awprot || m_axi_awqos != rel_awqos)
        fail("release address changed before it was taken");
    end else if (m_axi_awvalid) begin
      if (rel_w_busy || !m_axi_wvalid)
        fail("m_axi_awvalid rose without m_axi_wvalid");
      else begin
        if (frozen)
          fail("release started while frozen");
        releases_seen++;
        if (!model.check_release(m_axi_awid, m_axi_awaddr, m_axi_awsize, m_axi_wdata, m_axi_wstrb,
                                 m_axi_awcache, m_axi_awprot, m_axi_awqos, now()))
          fail(model.message);
      end
      rel_aw_busy = 1;
      rel_awid    = m_axi_awid;
      rel_awaddr  = m_axi_awaddr;
      rel_awsize  = m_axi_awsize;
      rel_awcache = m_axi_awcache;
      rel_awprot  = m_axi_awprot;
      rel_awqos   = m_axi_awqos;
      if (m_axi_wvalid && !rel_w_busy) begin
        rel_w_busy = 1;
        rel_wdata  = m_axi_wdata;
        rel_wstrb  = m_axi_wstrb;
      end
    end else if (m_axi_wvalid && !rel_w_busy) begin
      fail("m_axi_wvalid rose without m_axi_awvalid");
    end
    if (rel_w_busy && (!m_axi_wvalid || m_axi_wdata != rel_wdata || m_axi_wstrb != rel_wstrb))
      fail("release data changed before it was taken");
    if (m_axi_awvalid && (m_axi_awlen != 0 || m_axi_awburst != BURST_INCR || m_axi_awlock != 0))
      fail($sformatf("release with awlen %0d awburst %0d awlock %0d", m_axi_awlen, m_axi_awburst, m_axi_awlock));
    if (m_axi_wvalid && m_axi_wlast !== 1'b1)
      fail("release without m_axi_wlast");

    if (m_axi_awvalid && m_axi_awready) begin
      rel_aw_busy = 0;
      outstanding++;
      if (outstanding > RELEASE_LIMIT)
        fail($sformatf("%0d releases outstanding", outstanding));
    end
    if (m_axi_wvalid && m_axi_wready)
      rel_w_busy = 0;

    // Memory responses
    if (m_axi_bvalid && m_axi_bready) begin
      memory_responses++;
      outstanding--;
      if (!model.check_memory_response(m_axi_bid, m_axi_bresp))
        fail(model.message);
    end
  endtask

  // ------------------------------------------------------------
  // CLK_CORE sampling
  // ------------------------------------------------------------

  // An edge in the same time step as a reset change counts on neither side
  always @(posedge clk_core) begin
    core_edge++;
    if (!rst_core_n) begin
      if ($realtime > core_fall)
        fall_edges++;
      rise_edges = 0;
    end else begin
      if (rise_edges == 0) begin
        reset_end = $realtime;
        configuration.time_base_start(reset_end);
      end
      core_ran = 1;
      if ($realtime > core_rise)
        rise_edges++;
      fall_edges = 0;
    end
    tx_checks();
    east_checks();
    if (rst_core_n) begin
      west_checks();
      west_response_checks();
    end
  end

  // ------------------------------------------------------------
  // PHY receive, on CLK_LRX
  // ------------------------------------------------------------

  task automatic take_rx_pair(flit_t a, flit_t b);
    header_t h;
    record_t r;
    h = a[143:128];
    r = {a[127:0], b[127:0]};
    if (!pair_crc_good(a, b)) begin
      rx_crc_errors++;
      return;
    end
    // Pairs of the quiet time after a core reset are dropped unread
    if (!rst_core_n || $realtime < reset_end + QUIET_CYCLES * period_ns)
      return;
    rx_pairs_taken++;
    rx_good_pairs++;
    if (rx_good_pairs == 1) begin
      first_good_pair_time = $realtime;
      link_deadline_armed  = 1;
    end
    if (h[H_LINK_UP]) begin
      partner_link_up = 1;
    end else if (partner_link_up) begin
      partner_link_up = 0;
      if (dut_records_sent == 0 && !hold_full) begin
        clear_link_state();
        link_restarted = 1;
      end
    end
    if (h[H_CREDIT])
      partner_credits_given++;
    if (h[H_CONFIRM])
      model.partner_confirm(int'(h[H_CONF_MAST +: 3]), $realtime);
    if (h[H_RECORD]) begin
      partner_records_given++;
      model.partner_record(rec_master(r), r, $realtime);
    end
  endtask

  always @(posedge clk_lrx) begin
    if (!rst_core_n || !rst_lrx_n) begin
      rx_rise_edges = 0;
      rx_have_first = 0;
    end else begin
      rx_rise_edges++;
      if (phy_rx_valid && phy_rx_sof) begin
        if (rx_have_first)
          rx_broken_pairs++;
        rx_have_first = 1;
        rx_first      = phy_rx_data;
        rx_first_sure = rx_rise_edges > 0;
      end else if (phy_rx_valid && rx_have_first) begin
        rx_have_first = 0;
        if (rx_first_sure)
          take_rx_pair(rx_first, phy_rx_data);
      end else if (rx_have_first) begin
        rx_have_first = 0;
        rx_broken_pairs++;
      end
    end
  end

endmodule
