// ==============================================================
// partner_model.sv
// Partner SoC of the lockstep pair, at the PHY
// ==============================================================

`timescale 1ns/1ps

module partner_model (
  input  logic         clk_core,
  input  logic         clk_lrx,
  input  logic         reset_n,
  input  logic [143:0] phy_tx_data,
  input  logic         phy_tx_valid,
  input  logic         phy_tx_sof,
  output logic [143:0] phy_rx_data,
  output logic         phy_rx_valid,
  output logic         phy_rx_sof
);

  import anchovy_wlb_model_pkg::*;
  import anchovy_wlb_tb_pkg::*;

  // ------------------------------------------------------------
  // Controls
  // ------------------------------------------------------------

  real lag_ns        = 20.0;
  int  gap_percent   = 0;
  bit  conf_hold     = 0;
  int  conf_budget   = 0;
  int  pair_budget   = -1;
  bit  extra_credit  = 0;
  bit  bad_confirm   = 0;
  bit  broken_pair   = 0;
  bit  ignore_credits = 0;

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------

  bit      frozen            = 0;
  bit      rx_good           = 0;
  bit      dut_link_up       = 0;
  bit      captured_any      = 0;
  bit      granting          = 0;
  int      credits           = 0;
  int      grants_left       = 0;
  int      granted_total     = 0;
  int      dut_records       = 0;
  int      own_total         = 0;
  int      pairs_sent        = 0;
  int      records_sent      = 0;
  int      confirms_sent     = 0;
  int      link_losses       = 0;
  realtime reset_time        = 0.0;
  int      own_sent  [MASTERS];
  int      dut_next  [MASTERS];
  int      conf_next [MASTERS];
  int      conf_sent [MASTERS];
  record_t own_records [MASTERS][$];
  record_t held_record [MASTERS][$];
  int      held_index  [MASTERS][$];
  int      conf_master_q[$];
  int      conf_index_q[$];
  realtime dut_record_time[$];

  function automatic int held_total();
    int n;
    n = 0;
    for (int m = 0; m < MASTERS; m++)
      n += held_record[m].size();
    return n;
  endfunction

  // State after a reset, or after the link is lost with nothing captured
  function automatic void restart_link();
    granting      = 0;
    credits       = 0;
    grants_left   = 0;
    granted_total = 0;
    dut_records   = 0;
    for (int m = 0; m < MASTERS; m++) begin
      dut_next[m]  = 0;
      conf_next[m] = 0;
      held_record[m].delete();
      held_index[m].delete();
    end
    conf_master_q.delete();
    conf_index_q.delete();
    dut_record_time.delete();
  endfunction

  function automatic void restart_all();
    restart_link();
    frozen       = 0;
    rx_good      = 0;
    dut_link_up  = 0;
    captured_any = 0;
    own_total    = 0;
    reset_time   = $realtime;
    for (int m = 0; m < MASTERS; m++) begin
      own_sent[m]  = 0;
      conf_sent[m] = 0;
      own_records[m].delete();
    end
  endfunction

  initial
    restart_all();

  // Idle partner: no stream left, nothing waiting in either direction
  function automatic bit quiet();
    return partner_stream.size() == 0 && held_total() == 0 && conf_master_q.size() == 0;
  endfunction

  // ------------------------------------------------------------
  // Compare of this SoC's records against our own
  // ------------------------------------------------------------

  function automatic void compare_held();
    record_t theirs;
    int      index;
    for (int m = 0; m < MASTERS; m++) begin
      while (held_record[m].size() > 0 && held_index[m][0] < own_sent[m]) begin
        theirs = held_record[m].pop_front();
        index  = held_index[m].pop_front();
        if ((theirs & COMPARED_MASK) != (own_records[m][index] & COMPARED_MASK))
          fail($sformatf("partner: record master %0d tag %0d differs from the partner's own",
                         m, index % TAG_MODULO));
        else begin
          conf_master_q.push_back(m);
          conf_index_q.push_back(index);
        end
        grants_left++;
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Receive, on the transmit clock of this SoC
  // ------------------------------------------------------------

  flit_t rx_first;
  bit    rx_have_first = 0;

  task automatic take_pair(flit_t a, flit_t b);
    header_t h;
    record_t r;
    int      m;
    int      t;

    if (!pair_crc_good(a, b)) begin
      fail("partner: pair from this SoC has a bad CRC");
      return;
    end
    h       = a[143:128];
    r       = {a[127:0], b[127:0]};
    rx_good = 1;

    if (h[H_LINK_UP]) begin
      dut_link_up = 1;
      if (!granting && !frozen) begin
        granting    = 1;
        grants_left = grants_left + HOLD_ENTRIES;
      end
    end else if (dut_link_up) begin
      dut_link_up = 0;
      link_losses++;
      if (captured_any)
        frozen = 1;
      else
        restart_link();
    end
    if (frozen)
      return;

    if (h[H_CREDIT]) begin
      credits++;
      if (credits > HOLD_ENTRIES)
        fail($sformatf("partner: credits held reached %0d", credits));
    end

    if (h[H_CONFIRM]) begin
      m = int'(h[H_CONF_MAST +: 3]);
      t = int'(h[H_CONF_TAG +: 9]);
      if (t != conf_next[m] % TAG_MODULO)
        fail($sformatf("partner: confirmation master %0d tag %0d, expected tag %0d",
                       m, t, conf_next[m] % TAG_MODULO));
      else if (conf_next[m] >= own_sent[m])
        fail($sformatf("partner: confirmation master %0d tag %0d of a record not yet sent", m, t));
      conf_next[m]++;
    end

    if (h[H_RECORD]) begin
      m = rec_master(r);
      t = rec_tag(r);
      dut_records++;
      dut_record_time.push_back($realtime);
      if (dut_records > granted_total)
        fail($sformatf("partner: record master %0d tag %0d sent without a credit", m, t));
      if (t != dut_next[m] % TAG_MODULO)
        fail($sformatf("partner: record master %0d tag %0d, expected tag %0d",
                       m, t, dut_next[m] % TAG_MODULO));
      held_record[m].push_back(r);
      held_index[m].push_back(dut_next[m]);
      dut_next[m]++;
    end
    compare_held();
  endtask

  always @(posedge clk_core) begin
    if (!reset_n) begin
      rx_have_first <= 0;
    end else if (phy_tx_valid && phy_tx_sof) begin
      rx_first      <= phy_tx_data;
      rx_have_first <= 1;
    end else if (phy_tx_valid && rx_have_first) begin
      rx_have_first <= 0;
      take_pair(rx_first, phy_tx_data);
    end else begin
      rx_have_first <= 0;
    end
  end

  // ------------------------------------------------------------
  // Transmit, on the recovered clock
  // ------------------------------------------------------------

  function automatic bit record_ready();
    partner_item item;
    if (frozen || partner_stream.size() == 0)
      return 0;
    if (credits == 0 && !ignore_credits)
      return 0;
    item = partner_stream[0];
    if ($realtime < item.not_before)
      return 0;
    if (lag_ns >= 0.0) begin
      if (dut_record_time.size() <= own_total)
        return 0;
      if ($realtime < dut_record_time[own_total] + lag_ns)
        return 0;
    end
    return 1;
  endfunction

  task automatic build_pair(output flit_t a, output flit_t b);
    partner_item item;
    record_t     r;
    record_t     clean;
    bit          has_record;
    bit          credit;
    bit          confirm;
    int          conf_master;
    int          conf_tag;
    int          m;
    int          epoch;
    header_t     h;

    has_record  = 0;
    credit      = 0;
    confirm     = 0;
    conf_master = 0;
    conf_tag    = 0;
    r           = '0;

    if (record_ready()) begin
      item  = partner_stream.pop_front();
      m     = master_of(item.aw.id);
      epoch = int'(($realtime - reset_time) / 1000.0);
      clean = build_record(item.aw, item.beat, item.data, item.strb,
                           own_sent[m] % TAG_MODULO, epoch % 128);
      r     = clean;
      if (item.mismatch) begin
        r                  = clean;
        r[F_DATA + 5]      = ~r[F_DATA + 5];
        r                  = secded_encode(r);
      end
      if (item.tag_skip != 0) begin
        r[F_TAG +: 9] = 9'((own_sent[m] + item.tag_skip) % TAG_MODULO);
        r             = secded_encode(r);
      end
      if (item.flip_a >= 0)
        r[item.flip_a] = ~r[item.flip_a];
      if (item.flip_b >= 0)
        r[item.flip_b] = ~r[item.flip_b];
      own_records[m].push_back(clean);
      own_sent[m]++;
      own_total++;
      if (!ignore_credits)
        credits--;
      captured_any = 1;
      has_record   = 1;
      records_sent++;
    end

    if (!frozen && grants_left > 0) begin
      credit = 1;
      grants_left--;
      granted_total++;
    end
    if (!frozen && extra_credit && !credit) begin
      credit        = 1;
      extra_credit  = 0;
    end

    if (!frozen && bad_confirm) begin
      confirm     = 1;
      conf_master = 0;
      conf_tag    = (conf_sent[0] + 3) % TAG_MODULO;
      bad_confirm = 0;
    end else if (!frozen && conf_master_q.size() > 0 && (!conf_hold || conf_budget > 0)) begin
      confirm     = 1;
      conf_master = conf_master_q.pop_front();
      conf_tag    = conf_index_q.pop_front() % TAG_MODULO;
      conf_sent[conf_master]++;
      confirms_sent++;
      if (conf_hold)
        conf_budget--;
    end

    h = make_header(has_record, credit, rx_good && !frozen, confirm, conf_master, conf_tag);
    a = flit_a(h, r);
    b = flit_b(h, r);
    if (has_record && item.crc_error)
      b[128] = ~b[128];
  endtask

  flit_t tx_a;
  flit_t tx_b;
  bit    was_reset = 1;

  initial begin
    phy_rx_data  = '0;
    phy_rx_valid = 1'b0;
    phy_rx_sof   = 1'b0;
    forever begin
      @(negedge clk_lrx);
      if (!reset_n) begin
        if (!was_reset)
          restart_all();
        was_reset    = 1;
        phy_rx_valid = 1'b0;
        phy_rx_sof   = 1'b0;
        phy_rx_data  = '0;
        continue;
      end
      if (was_reset) begin
        restart_all();
        was_reset = 0;
      end

      if (pair_budget == 0 || (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)) begin
        phy_rx_valid = 1'b0;
        phy_rx_sof   = 1'b0;
        phy_rx_data  = '0;
        continue;
      end

      build_pair(tx_a, tx_b);
      phy_rx_data  = tx_a;
      phy_rx_valid = 1'b1;
      phy_rx_sof   = 1'b1;
      @(negedge clk_lrx);
      phy_rx_sof   = 1'b0;
      if (broken_pair) begin
        broken_pair  = 0;
        phy_rx_valid = 1'b0;
        phy_rx_data  = '0;
      end else begin
        phy_rx_data  = tx_b;
      end
      pairs_sent++;
      if (pair_budget > 0)
        pair_budget--;
    end
  end

endmodule
