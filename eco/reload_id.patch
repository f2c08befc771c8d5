diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 7e3c566..fc14218 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -77,7 +77,7 @@ module apb_regs #(
     localparam logic [11:0] ADDR_LOG_STATUS = 12'h044;
     localparam logic [11:0] ADDR_LOG_DATA0  = 12'h060;
 
-    localparam logic [31:0] ID_VALUE        = 32'h574C_4201;
+    localparam logic [31:0] ID_VALUE        = 32'h574C_4202;
     localparam logic [31:0] HWCFG_VALUE     = {8'd0, 8'd32, 8'd64, 4'd0, 4'(LOG_BANKS)};
     localparam logic [5:0]  TIMEOUT_RESET   = 6'h3F;
     localparam logic [11:0] PRESCALE_RESET  = 12'h429;
@@ -330,9 +330,12 @@ module apb_regs #(
 
             // Requests are raised a cycle after their data, and only once
             // the core is up and the previous handshake has returned to idle.
-            if (!core_up)
-                cfg_req_q <= 1'b0;
-            else if (cfg_req_q & cfg_ack_at_pclk)
+            // The copy stays pending while the core is in reset, so that
+            // the core takes both registers again once it is seen up.
+            if (!core_up) begin
+                cfg_req_q     <= 1'b0;
+                cfg_pending_q <= 1'b1;
+            end else if (cfg_req_q & cfg_ack_at_pclk)
                 cfg_req_q <= 1'b0;
             else if (cfg_pending_q & cfg_idle & (state_q != ST_CONFIG)) begin
                 cfg_req_q     <= 1'b1;
diff --git a/model/anchovy_wlb_model_pkg.sv b/model/anchovy_wlb_model_pkg.sv
index 8ae8ef2..908a920 100644
--- a/model/anchovy_wlb_model_pkg.sv
+++ b/model/anchovy_wlb_model_pkg.sv
@@ -685,4 +685,463 @@ package anchovy_wlb_model_pkg;
 
   endclass
 
+  // ------------------------------------------------------------
+  // Registers and the core's copy of the configuration
+  // ------------------------------------------------------------
+
+  localparam logic [31:0] ID_VALUE       = 32'h574C_4202;
+  localparam int          TIMEOUT_RESET  = 32'h3F;
+  localparam int          PRESCALE_RESET = 32'h429;
+
+  localparam logic [11:0] ADDR_ID        = 12'h000;
+  localparam logic [11:0] ADDR_TIMEOUT   = 12'h010;
+  localparam logic [11:0] ADDR_PRESCALE  = 12'h014;
+
+  // Reload timing in PCLK edges from the first edge that samples
+  // rst_core_n high, and in CLK_CORE cycles from the requesting edge
+  localparam int RELOAD_SEEN_EDGE    = 2;
+  localparam int RELOAD_REQUEST_EDGE = 3;
+  localparam int COPY_LAND_CYCLES    = 4;
+  localparam int COPY_ACK_EDGES      = 8;
+  localparam int RELOAD_COUNT_LIMIT  = 53;
+
+  // A rise of rst_core_n this close before a PCLK edge may be taken one
+  // edge later. The specification gives no figure, so the bench takes a
+  // margin well above any flop's setup time.
+  localparam real SYNC_SETUP_NS = 0.5;
+
+  typedef struct packed {
+    logic [5:0]  timeout;
+    logic [11:0] prescale;
+  } config_t;
+
+  localparam config_t CONFIG_RESET = {6'(TIMEOUT_RESET), 12'(PRESCALE_RESET)};
+
+  function automatic string config_text(config_t value);
+    return $sformatf("TIMEOUT 0x%02h PRESCALE 0x%03h", value.timeout, value.prescale);
+  endfunction
+
+  // The core's copy of TIMEOUT and PRESCALE. The model keeps every value
+  // that the core may hold, once copies have landed (outcomes) and while
+  // one is on its way (transient), and observations at the ports remove
+  // the values that they rule out.
+  class config_model;
+    config_t registers;
+    config_t outcomes[$];
+    config_t transient[$];
+    realtime pending_until;
+    bit      core_in_reset;
+    real     period_ns;
+    real     pclk_ns;
+    string   message;
+
+    // Reload after a core reset
+    realtime core_rise;
+    realtime last_edge;
+    bit      reload_due;
+    bit      reload_late;
+    int      reload_edges;
+    bit      write_on_edge;
+    realtime reload_landed;
+
+    // The bench's bound for the copy of a write, which the specification
+    // does not give: COPY_ACK_EDGES from the write, the bound of a copy's
+    // acknowledge from its request
+    real     write_copy_ns;
+
+    // Time base from the end of the last core reset
+    realtime base_start;
+    bit      base_running;
+    bit      base_lost;
+    int      epoch_checked;
+    int      epoch_failed;
+    realtime epoch_last;
+
+    // Timeout of one record, one window for each value it may see
+    config_t probe_values[$];
+    realtime probe_early[$];
+    realtime probe_late[$];
+
+    function new();
+      registers     = CONFIG_RESET;
+      outcomes.delete();
+      outcomes.push_back(CONFIG_RESET);
+      transient     = outcomes;
+      pending_until = 0.0;
+      core_in_reset = 1;
+      period_ns     = 0.938;
+      pclk_ns       = 10.0;
+      write_copy_ns = COPY_ACK_EDGES * 10.0;
+      last_edge     = -1.0;
+      reload_due    = 0;
+      reload_landed = 0.0;
+      base_running  = 0;
+      base_lost     = 0;
+    endfunction
+
+    function void set_clocks(real core_ns, real apb_ns);
+      period_ns     = core_ns;
+      pclk_ns       = apb_ns;
+      write_copy_ns = COPY_ACK_EDGES * apb_ns;
+    endfunction
+
+    function void add(ref config_t list[$], input config_t value);
+      foreach (list[i])
+        if (list[i] == value)
+          return;
+      list.push_back(value);
+    endfunction
+
+    function void settle(realtime now);
+      if (now >= pending_until)
+        transient = outcomes;
+    endfunction
+
+    function bit settled(realtime now);
+      settle(now);
+      return now >= pending_until && outcomes.size() == 1;
+    endfunction
+
+    function string outcome_text();
+      string text;
+      text = "";
+      foreach (outcomes[i])
+        text = {text, i > 0 ? " or " : "", config_text(outcomes[i])};
+      return text;
+    endfunction
+
+    // Both registers as they read, landing by the given time. A reload
+    // lands before the time base can reach its first tick, so the phase
+    // stays known. Any other change of PRESCALE leaves it unknown until
+    // the next core reset.
+    function void start_copy(realtime now, realtime lands, bit reload);
+      settle(now);
+      add(transient, registers);
+      outcomes.delete();
+      outcomes.push_back(registers);
+      if (lands > pending_until)
+        pending_until = lands;
+      if (reload) begin
+        reload_landed = lands;
+      end else if (base_running) begin
+        foreach (transient[i])
+          if (transient[i].prescale != registers.prescale)
+            base_lost = 1;
+      end
+    endfunction
+
+    // ----------------------------------------------------------
+    // Events at the ports
+    // ----------------------------------------------------------
+
+    // A write completing while the core is in reset, or before the
+    // reload is requested, is carried by the reload
+    function void register_write(logic [11:0] address, logic [31:0] data, realtime now);
+      settle(now);
+      if (address == ADDR_TIMEOUT)
+        registers.timeout = data[5:0];
+      else if (address == ADDR_PRESCALE)
+        registers.prescale = data[11:0];
+      else
+        return;
+      write_on_edge = 1;
+      if (!core_in_reset && !reload_due)
+        start_copy(now, now + write_copy_ns, 0);
+    endfunction
+
+    // Called on every rising PCLK edge after the transfer that completes
+    // on it
+    function void pclk_edge(realtime now, logic core_high, logic apb_high);
+      bit write_here;
+      write_here    = write_on_edge;
+      write_on_edge = 0;
+      last_edge     = now;
+      if (!reload_due || core_high !== 1'b1)
+        return;
+      reload_edges++;
+      if (reload_edges == 1 && now - core_rise < SYNC_SETUP_NS)
+        reload_late = 1;
+      if (reload_edges == RELOAD_SEEN_EDGE && apb_high !== 1'b1) begin
+        reload_due = 0;
+        return;
+      end
+      if (reload_edges < RELOAD_REQUEST_EDGE || (reload_edges == RELOAD_REQUEST_EDGE && write_here))
+        return;
+      reload_due = 0;
+      start_copy(now, now + (reload_late ? 2.0 * pclk_ns : 0.0) + COPY_LAND_CYCLES * period_ns, 1);
+    endfunction
+
+    // After the APB side has seen the core leave reset, the reload lands
+    // with the registers before the APB reset or not at all. A copy of a
+    // write on its way is taken the same way.
+    function void apb_reset_fall(realtime now);
+      settle(now);
+      if (reload_due && reload_edges >= RELOAD_SEEN_EDGE) begin
+        add(transient, registers);
+        outcomes   = transient;
+        reload_due = 0;
+        if (now + COPY_LAND_CYCLES * period_ns > pending_until)
+          pending_until = now + COPY_LAND_CYCLES * period_ns;
+      end else if (!core_in_reset && now < pending_until) begin
+        outcomes = transient;
+      end
+      registers = CONFIG_RESET;
+    endfunction
+
+    // A copy in flight is dropped
+    function void core_reset_fall(realtime now);
+      core_in_reset = 1;
+      reload_due    = 0;
+      reload_landed = 0.0;
+      base_running  = 0;
+      outcomes.delete();
+      outcomes.push_back(CONFIG_RESET);
+      transient     = outcomes;
+      pending_until = now;
+    endfunction
+
+    // A PCLK edge in the same step as the rise may have sampled it
+    function void core_reset_rise(realtime now);
+      settle(now);
+      core_in_reset = 0;
+      core_rise     = now;
+      reload_due    = 1;
+      reload_late   = 0;
+      reload_edges  = 0;
+      if (last_edge == now) begin
+        reload_edges = 1;
+        reload_late  = 1;
+      end
+    endfunction
+
+    function void time_base_start(realtime now);
+      base_start    = now;
+      base_running  = 1;
+      base_lost     = 0;
+      epoch_checked = 0;
+      epoch_failed  = 0;
+      epoch_last    = now;
+    endfunction
+
+    // ----------------------------------------------------------
+    // Checks of what the ports show
+    // ----------------------------------------------------------
+
+    function bit check_read(logic [11:0] address, logic [31:0] data, bit error);
+      logic [31:0] expected;
+      case (address)
+        ADDR_ID:       expected = ID_VALUE;
+        ADDR_TIMEOUT:  expected = 32'(registers.timeout);
+        ADDR_PRESCALE: expected = 32'(registers.prescale);
+        default:       return 1;
+      endcase
+      if (data === expected && error === 1'b0)
+        return 1;
+      message = $sformatf("APB read 0x%03h gave 0x%08h error %b, the registers hold 0x%08h",
+                          address, data, error, expected);
+      return 0;
+    endfunction
+
+    // First tick of the time base with a value. From PRESCALE 53 up it
+    // comes PRESCALE + 1 cycles after the start, since the reload lands
+    // before the count gets there. Below that it may come as soon as the
+    // reload lands.
+    function bit first_tick(config_t value, output real early, output real late);
+      real step;
+      step  = real'(int'(value.prescale) + 1) * period_ns;
+      early = base_start + step;
+      late  = early;
+      if (int'(value.prescale) >= RELOAD_COUNT_LIMIT)
+        return 1;
+      if (reload_landed == 0.0)
+        return 0;
+      early = base_start + real'(value.prescale) * period_ns;
+      if (reload_landed + period_ns > late)
+        late = reload_landed + period_ns;
+      return 1;
+    endfunction
+
+    // Microseconds counted by the time base at a flit time, from the
+    // latest tick that surely passed 16 cycles before it to the latest
+    // that may have passed at it
+    function bit epoch_bounds(config_t value, realtime now, output int low, output int high);
+      real first_early;
+      real first_late;
+      real step;
+      real early;
+      if (!base_running || base_lost || !first_tick(value, first_early, first_late))
+        return 0;
+      step  = real'(int'(value.prescale) + 1) * period_ns;
+      early = now - 16.0 * period_ns;
+      high  = now < first_early ? 0 : 1 + int'($floor((now - first_early) / step));
+      low   = early < first_late ? 0 : 1 + int'($floor((early - first_late) / step));
+      return 1;
+    endfunction
+
+    // Capture needs a credit, which the partner grants only after the
+    // quiet time, so no record leaves before the reload has landed
+    function bit check_record_time(realtime now);
+      if (!reload_due && (reload_landed == 0.0 || now >= reload_landed))
+        return 1;
+      message = $sformatf("record sent %0.1f ns after the core reset rose, inside the reload window",
+                          now - core_rise);
+      return 0;
+    endfunction
+
+    function bit check_epoch(int epoch, realtime now);
+      config_t kept[$];
+      string   ranges;
+      int      low;
+      int      high;
+      bit      known;
+      settle(now);
+      ranges = "";
+      known  = 1;
+      foreach (outcomes[i]) begin
+        if (!epoch_bounds(outcomes[i], now, low, high)) begin
+          known = 0;
+          break;
+        end
+        for (int e = low; e <= high; e++)
+          if (e % 128 == epoch) begin
+            kept.push_back(outcomes[i]);
+            break;
+          end
+        ranges = {ranges, $sformatf(" %0d to %0d with %s,", low % 128, high % 128, config_text(outcomes[i]))};
+      end
+      if (!known)
+        return 1;
+      epoch_checked++;
+      epoch_last = now;
+      // A time base at the wrong rate fails every later record, so it is
+      // reported once for each core reset
+      if (kept.size() == 0) begin
+        message   = $sformatf("epoch %0d, expected%s", epoch, ranges.substr(0, ranges.len() - 2));
+        base_lost = 1;
+        epoch_failed++;
+        return 0;
+      end
+      outcomes = kept;
+      settle(now);
+      return 1;
+    endfunction
+
+    function void window_of(config_t value, realtime sent, output realtime early, output realtime late);
+      real us_ns;
+      us_ns = real'(int'(value.prescale) + 1) * period_ns;
+      early = sent - 10.0 * period_ns + real'(int'(value.timeout) + 1) * us_ns;
+      late  = sent + real'(int'(value.timeout) + 2) * us_ns + 20.0 * period_ns + 5.0 * pclk_ns;
+    endfunction
+
+    // A record that will not be released, sent at the given time
+    function void expect_timeout(realtime sent);
+      realtime early;
+      realtime late;
+      realtime other_early;
+      realtime other_late;
+      settle(sent);
+      probe_values.delete();
+      probe_early.delete();
+      probe_late.delete();
+      foreach (outcomes[i]) begin
+        window_of(outcomes[i], sent, early, late);
+        // A value still on its way when the record was captured may act
+        // for part of its age
+        if (sent < pending_until) begin
+          foreach (transient[k]) begin
+            window_of(transient[k], sent, other_early, other_late);
+            if (other_early < early)
+              early = other_early;
+            if (other_late > late)
+              late = other_late;
+          end
+        end
+        probe_values.push_back(outcomes[i]);
+        probe_early.push_back(early);
+        probe_late.push_back(late);
+      end
+    endfunction
+
+    function string probe_text();
+      string text;
+      text = "";
+      foreach (probe_values[i])
+        text = {text, i > 0 ? " or " : "",
+                $sformatf("%0.1f to %0.1f ns with %s", probe_early[i], probe_late[i], config_text(probe_values[i]))};
+      return text;
+    endfunction
+
+    function void keep_probes(bit keep[$]);
+      config_t values[$];
+      realtime early[$];
+      realtime late[$];
+      foreach (probe_values[i])
+        if (keep[i]) begin
+          values.push_back(probe_values[i]);
+          early.push_back(probe_early[i]);
+          late.push_back(probe_late[i]);
+        end
+      probe_values = values;
+      probe_early  = early;
+      probe_late   = late;
+      outcomes     = values;
+      transient    = values;
+    endfunction
+
+    function void probe_span(output realtime early, output realtime late);
+      early = probe_early[0];
+      late  = probe_late[0];
+      foreach (probe_values[i]) begin
+        if (probe_early[i] < early)
+          early = probe_early[i];
+        if (probe_late[i] > late)
+          late = probe_late[i];
+      end
+    endfunction
+
+    // Latest time at which a fault of the probe is still due, counting
+    // only the values whose window opens before the limit
+    function realtime probe_deadline(realtime limit);
+      realtime deadline;
+      deadline = 0.0;
+      foreach (probe_values[i])
+        if (probe_early[i] < limit && probe_late[i] > deadline)
+          deadline = probe_late[i];
+      return deadline;
+    endfunction
+
+    function bit observe_fault(realtime when);
+      bit keep[$];
+      bit any;
+      any = 0;
+      foreach (probe_values[i]) begin
+        keep.push_back(when >= probe_early[i] && when <= probe_late[i]);
+        any |= keep[i];
+      end
+      if (!any) begin
+        message = $sformatf("timeout fault at %0.1f ns, expected %s", when, probe_text());
+        return 0;
+      end
+      keep_probes(keep);
+      return 1;
+    endfunction
+
+    function bit observe_no_fault(realtime reached);
+      bit keep[$];
+      bit any;
+      any = 0;
+      foreach (probe_values[i]) begin
+        keep.push_back(probe_late[i] >= reached);
+        any |= keep[i];
+      end
+      if (!any) begin
+        message = $sformatf("no timeout fault by %0.1f ns, expected %s", reached, probe_text());
+        return 0;
+      end
+      keep_probes(keep);
+      return 1;
+    endfunction
+
+  endclass
+
 endpackage
diff --git a/tb/anchovy_wlb_tb.sv b/tb/anchovy_wlb_tb.sv
index 0f29a57..024fcd4 100644
--- a/tb/anchovy_wlb_tb.sv
+++ b/tb/anchovy_wlb_tb.sv
@@ -30,12 +30,9 @@ module anchovy_wlb_tb #(
   localparam logic [11:0] REG_LOG_STATUS = 12'h044;
   localparam logic [11:0] REG_LOG_DATA0  = 12'h060;
 
-  localparam logic [31:0] ID_VALUE       = 32'h574C_4201;
   localparam logic [31:0] HWCFG_VALUE    = 32'h0020_4008;
   localparam logic [31:0] STATUS_IDLE    = 32'h0000_4006;
   localparam logic [31:0] STATUS_RESET   = 32'h0000_0008;
-  localparam int          PRESCALE_RESET = 32'h429;
-  localparam int          TIMEOUT_RESET  = 32'h3F;
 
   localparam int CAUSE_MISMATCH = 0;
   localparam int CAUSE_LINK     = 1;
@@ -2096,6 +2093,610 @@ module anchovy_wlb_tb #(
     check_counts();
   endtask
 
+  // ------------------------------------------------------------
+  // Run 7, second part: configuration reload after a core reset
+  // ------------------------------------------------------------
+
+  localparam int RESET_EDGES = 50;
+
+  longint pclk_count   = 0;
+  longint release_edge = 0;
+
+  always @(posedge pclk)
+    pclk_count++;
+
+  // The old tests keep their own view of PRESCALE in reg_write. The
+  // register model follows every write at the port, so these go direct,
+  // and only to a register that reads another value.
+  task automatic set_config(int timeout, int prescale);
+    if (int'(configuration.registers.timeout) != timeout)
+      u_apb.expect_write(REG_TIMEOUT, timeout, 0);
+    if (int'(configuration.registers.prescale) != prescale)
+      u_apb.expect_write(REG_PRESCALE, prescale, 0);
+  endtask
+
+  function automatic config_t config_of(int timeout, int prescale);
+    config_t value;
+    value.timeout  = 6'(timeout);
+    value.prescale = 12'(prescale);
+    return value;
+  endfunction
+
+  // The model must hold the value that the case expects, once every copy
+  // has landed
+  task automatic expect_outcome(config_t value, string where);
+    wait_until(configuration.pending_until + period_ns);
+    void'(configuration.settled($realtime));
+    if (configuration.outcomes.size() != 1 || configuration.outcomes[0] != value)
+      fail($sformatf("%s: the model gives the core %s, the case expects %s",
+                     where, configuration.outcome_text(), config_text(value)));
+  endtask
+
+  // Core reset of this SoC and the partner for 50 PCLK cycles, the
+  // minimum length. Both edges of the input come at the given fraction of
+  // a PCLK period after a rising edge, and release_edge is the rising
+  // edge before the input rises, so that edge 1 of the reload is
+  // release_edge + 1.
+  task automatic timed_core_reset(real phase);
+    u_scoreboard.fault_allowed     = 1;
+    u_scoreboard.link_drop_allowed = 1;
+    @(posedge pclk);
+    #(phase * PCLK_NS);
+    release_edge  = pclk_count + RESET_EDGES;
+    rst_core_n    = 1'b0;
+    partner_rst_n = 1'b0;
+    partner_stream.delete();
+    wait (pclk_count == release_edge);
+    #(phase * PCLK_NS);
+    rst_core_n    = 1'b1;
+    partner_rst_n = 1'b1;
+  endtask
+
+  // Waits for the given edge from release_edge plus an offset, which may
+  // be negative
+  task automatic wait_edge(int from_release, real offset_ns);
+    if (offset_ns < 0.0) begin
+      wait (pclk_count >= release_edge + from_release - 1);
+      #(PCLK_NS + offset_ns);
+    end else begin
+      wait (pclk_count >= release_edge + from_release);
+      #(offset_ns);
+    end
+  endtask
+
+  // A credit each way is enough for the next record, and the scoreboard
+  // checks the rest of the grant
+  task automatic after_core_reset(real limit_ns = 4000.0);
+    realtime start;
+    core_cycles(8);
+    u_scoreboard.fault_allowed = 0;
+    u_partner.conf_hold        = 0;
+    start = $realtime;
+    while (u_scoreboard.partner_credits_given == 0 || u_partner.credits == 0) begin
+      if ($realtime - start > limit_ns) begin
+        fail($sformatf("no credit within %0.0f ns of a core reset", limit_ns));
+        break;
+      end
+      core_cycles(4);
+    end
+    reg_expect(REG_FAULT, 0);
+    u_scoreboard.link_drop_allowed = 0;
+  endtask
+
+  task automatic start_traffic();
+    feed_traffic = 1;
+    fork
+      while (feed_traffic) begin
+        if (u_master.w_queue.size() < 6)
+          random_traffic(4, 6, 1);
+        core_cycles(16);
+      end
+    join_none
+  endtask
+
+  // Records flow past the first tick of the time base after the core
+  // reset, and for at least 600 ns
+  task automatic traffic_through_time_base();
+    real first_early;
+    real first_late;
+    real stop_at;
+    if (!configuration.first_tick(configuration.outcomes[0], first_early, first_late)) begin
+      fail("the model has no first tick for the time base");
+      return;
+    end
+    start_traffic();
+    stop_at = $realtime + 600.0;
+    if (first_late + 200.0 > stop_at)
+      stop_at = first_late + 200.0;
+    wait_until(stop_at);
+    feed_traffic = 0;
+    wait_idle();
+    if (configuration.epoch_failed > 0)
+      return;
+    if (configuration.epoch_checked == 0 || configuration.epoch_last < first_late)
+      fail($sformatf("epochs checked in %0d records up to %0.1f ns after the core reset, short of the first tick at %0.1f ns",
+                     configuration.epoch_checked, configuration.epoch_last - configuration.base_start,
+                     first_late - configuration.base_start));
+    else
+      note($sformatf("epochs of %0d records match the time base up to %0.1f ns after the core reset",
+                     configuration.epoch_checked, configuration.epoch_last - configuration.base_start));
+  endtask
+
+  // One write that is never confirmed, so that its record times out. A
+  // value of the model whose window opens within quiet_ns must give the
+  // fault in that window. When no fault comes, the values left are those
+  // that time out later, and the record is confirmed and released.
+  bit probe_ok;
+
+  task automatic probe_timeout(int master, real quiet_ns);
+    realtime sent;
+    realtime deadline;
+    realtime early;
+    realtime late;
+    config_t value;
+    int      tag;
+    probe_ok                   = 0;
+    u_scoreboard.fault_allowed = 1;
+    u_partner.conf_hold        = 1;
+    u_partner.conf_budget      = 0;
+    one_write(master, null, sent);
+    tag = model.records[master].size() - 1;
+    configuration.expect_timeout(sent);
+    deadline = configuration.probe_deadline(sent + quiet_ns);
+    if (deadline == 0.0)
+      deadline = sent + quiet_ns;
+    while (!u_scoreboard.frozen && $realtime < deadline + 2.0 * PCLK_NS)
+      #(PCLK_NS);
+
+    if (u_scoreboard.frozen) begin
+      if (!configuration.observe_fault(u_scoreboard.fault_time)) begin
+        fail(configuration.message);
+        return;
+      end
+      configuration.probe_span(early, late);
+      expect_fault(CAUSE_TIMEOUT, early, late, master, tag, 1 << CAUSE_LINK);
+      value = configuration.outcomes[0];
+      note($sformatf("timeout %0.1f ns after the record, %0.3f us of %0d cycles, with %s",
+                     u_scoreboard.fault_time - sent,
+                     (u_scoreboard.fault_time - sent) / (real'(int'(value.prescale) + 1) * period_ns),
+                     int'(value.prescale) + 1, configuration.outcome_text()));
+      probe_ok = 1;
+    end else begin
+      if (!configuration.observe_no_fault($realtime)) begin
+        fail(configuration.message);
+        return;
+      end
+      note($sformatf("no timeout within %0.1f ns of the record, with %s",
+                     $realtime - sent, configuration.outcome_text()));
+      u_partner.conf_hold = 0;
+      wait_idle();
+      u_scoreboard.fault_allowed = 0;
+      probe_ok = 1;
+    end
+  endtask
+
+  // PCLK edges from setup to pready of a TIMEOUT write, a PRESCALE read
+  // and the ID read that follows it at once, away from any reset and with
+  // no copy on its way
+  int write_span   = 0;
+  int read_span    = 0;
+  int id_read_span = 0;
+
+  task automatic measure_spans();
+    logic [31:0] data;
+    bit          error;
+    repeat (2 * COPY_ACK_EDGES)
+      @(posedge pclk);
+    u_apb.transfer(1, REG_TIMEOUT, 32'(configuration.registers.timeout), data, error);
+    write_span = u_apb.ready_edge - u_apb.setup_edge;
+    repeat (2 * COPY_ACK_EDGES)
+      @(posedge pclk);
+    u_apb.transfer(0, REG_PRESCALE, 0, data, error);
+    read_span = u_apb.ready_edge - u_apb.setup_edge;
+    u_apb.transfer(0, REG_ID, 0, data, error, -1);
+    id_read_span = u_apb.ready_edge - u_apb.setup_edge;
+    note($sformatf("away from the reload a write takes %0d cycles and reads %0d and %0d", write_span, read_span, id_read_span));
+  endtask
+
+  string done_edges;
+
+  // A write of TIMEOUT (kind 0) or PRESCALE (kind 1), or a read of
+  // PRESCALE followed at once by ID (kind 2), set up on the given PCLK
+  // edge, counted from release_edge
+  task automatic transfer_near_release(int kind, int setup_on);
+    logic [31:0] data;
+    bit          error;
+    int          span;
+    int          done_edge;
+    int          limit;
+    wait (!rst_core_n);
+    wait (pclk_count >= release_edge + setup_on - 1);
+    case (kind)
+      0:       u_apb.transfer(1, REG_TIMEOUT, 1, data, error);
+      1:       u_apb.transfer(1, REG_PRESCALE, 127, data, error);
+      default: u_apb.transfer(0, REG_PRESCALE, 0, data, error);
+    endcase
+    done_edge  = int'(pclk_count - release_edge);
+    span       = u_apb.ready_edge - u_apb.setup_edge;
+    done_edges = {done_edges, $sformatf(" %0d", done_edge)};
+    if (done_edge - span != setup_on)
+      fail($sformatf("transfer set up on edge %0d from the core reset rise, %0d wanted", done_edge - span, setup_on));
+    if (error)
+      fail($sformatf("transfer set up on edge %0d from the core reset rise gave pslverr", setup_on));
+
+    // A write in the core reset completes at once. One that starts while
+    // the reload's copy is on its way waits at most for the copy's
+    // acknowledge.
+    limit = RELOAD_REQUEST_EDGE + COPY_ACK_EDGES;
+    if (setup_on + 1 > limit)
+      limit = setup_on + 1;
+    if (kind < 2 && done_edge <= 0 && span != write_span)
+      fail($sformatf("write set up on edge %0d in the core reset took %0d cycles, %0d away from the reload",
+                     setup_on, span, write_span));
+    if (kind < 2 && done_edge > limit)
+      fail($sformatf("write set up on edge %0d completed on edge %0d, after edge %0d", setup_on, done_edge, limit));
+
+    // Reads keep their timing
+    if (kind == 2) begin
+      if (span != read_span)
+        fail($sformatf("PRESCALE read set up on edge %0d took %0d cycles, %0d away from the reload",
+                       setup_on, span, read_span));
+      u_apb.transfer(0, REG_ID, 0, data, error, -1);
+      span = u_apb.ready_edge - u_apb.setup_edge;
+      if (data != ID_VALUE || error)
+        fail($sformatf("ID read right after edge %0d from the core reset rise gave 0x%08h error %0d",
+                       setup_on, data, error));
+      if (span != id_read_span)
+        fail($sformatf("ID read right after edge %0d took %0d cycles, %0d away from the reload",
+                       setup_on, span, id_read_span));
+    end
+  endtask
+
+  // Outcomes of the APB reset points
+  localparam int KEEPS_RESET    = 0;
+  localparam int KEEPS_RELOADED = 1;
+  localparam int KEEPS_EITHER   = 2;
+
+  task automatic test_reload();
+    string   names[3];
+    int      before_timeout[3];
+    int      after_timeout[3];
+    int      after_prescale[3];
+    string   orders[5];
+    int      apb_edges[$];
+    real     apb_offsets[$];
+    int      apb_keeps[$];
+    string   keep_names[3];
+    config_t reloaded;
+    bit      done;
+    bit      write_done;
+    realtime write_end;
+    int      offsets;
+    int      count;
+    real     longest_wait;
+
+    names          = '{"TIMEOUT write", "PRESCALE write", "PRESCALE and ID read"};
+    before_timeout = '{7, 3, 3};
+    after_timeout  = '{1, 3, 3};
+    after_prescale = '{63, 127, 63};
+    orders         = '{"together", "APB first, APB released first", "APB first, core released first",
+                       "core first, core released first", "core first, APB released first"};
+    keep_names     = '{"reset values", "reloaded values", "either value"};
+
+    note("ID and the registers over a core reset");
+    reset_pair();
+    reg_expect(REG_ID, ID_VALUE);
+    set_config(5, 32'h4AF);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    rst_lrx_n  = 1'b0;
+    wait_ns(100.0);
+    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_TIMEOUT, 5);
+    reg_expect(REG_PRESCALE, 32'h4AF);
+    reg_expect(REG_STATUS, STATUS_RESET);
+    wait_ns(RESET_NS - 100.0);
+    rst_core_n = 1'b1;
+    rst_lrx_n  = 1'b1;
+    reg_expect(REG_ID, ID_VALUE);
+    reset_pair();
+
+    note("Core reset alone in mid-traffic at the minimum length, with PRESCALE 0x4AF and TIMEOUT 1 before it");
+    set_config(1, 32'h4AF);
+    start_traffic();
+    core_cycles(600);
+    feed_traffic = 0;
+    timed_core_reset(0.25);
+    write_after_core_reset(2);
+    after_core_reset();
+    reg_expect(REG_TIMEOUT, 1);
+    reg_expect(REG_PRESCALE, 32'h4AF);
+    expect_outcome(config_of(1, 32'h4AF), "reload in mid-traffic");
+    traffic_through_time_base();
+    probe_timeout(3, 10000.0);
+
+    // TIMEOUT 11 keeps the windows of 1,200 and 1,066-cycle microseconds
+    // apart
+    note("PRESCALE 0x4AF and TIMEOUT 11, then a core reset alone and no write after it");
+    set_config(11, 32'h4AF);
+    timed_core_reset(0.5);
+    after_core_reset();
+    expect_outcome(config_of(11, 32'h4AF), "timeout after a core reset");
+    traffic_through_time_base();
+    probe_timeout(5, 20000.0);
+
+    // Below PRESCALE 53 the first tick comes when the reload lands, so
+    // the epochs show the end of the window
+    note("PRESCALE 31, then a core reset alone: the first tick follows the reload");
+    set_config(TIMEOUT_RESET, 31);
+    timed_core_reset(0.25);
+    after_core_reset();
+    expect_outcome(config_of(TIMEOUT_RESET, 31), "reload of PRESCALE 31");
+    traffic_through_time_base();
+
+    set_config(before_timeout[0], 63);
+    measure_spans();
+
+    // Setup edges are counted from the PCLK edge before the input rises,
+    // which it follows by a quarter period, or by three quarters for the
+    // PRESCALE writes
+    for (int kind = 0; kind < 3; kind++) begin
+      note($sformatf("%s set up on each PCLK edge from 3 before to 8 after the core reset rises", names[kind]));
+      done_edges = "";
+      for (int setup_on = -3; setup_on <= 8; setup_on++) begin
+        set_config(before_timeout[kind], 63);
+        fork
+          timed_core_reset(kind == 1 ? 0.75 : 0.25);
+          transfer_near_release(kind, setup_on);
+        join
+        after_core_reset();
+        expect_outcome(config_of(after_timeout[kind], after_prescale[kind]),
+                       $sformatf("%s on edge %0d", names[kind], setup_on));
+        probe_timeout(setup_on & 7, 10000.0);
+      end
+      note($sformatf("%s completed on edges%s", names[kind], done_edges));
+    end
+
+    // Every second cycle until the write completes, then every fourth. A
+    // write waiting for its copy's acknowledge completes in the core reset.
+    note("Core reset in every second core cycle of a TIMEOUT write, and after it up to 24 cycles");
+    done         = 0;
+    offsets      = 0;
+    count        = 0;
+    longest_wait = 0.0;
+    while (!done) begin
+      set_config(7, 63);
+      write_done = 0;
+      fork
+        begin
+          u_apb.expect_write(REG_TIMEOUT, 1, 0);
+          write_done = 1;
+          write_end  = $realtime;
+        end
+        begin
+          @(posedge pclk iff apb_psel && apb_penable);
+          core_cycles(offsets);
+          @(negedge clk_core);
+          done = write_done && $realtime > write_end + 24.0 * period_ns;
+          u_scoreboard.fault_allowed     = 1;
+          u_scoreboard.link_drop_allowed = 1;
+          core_reset_alone();
+          if (!write_done)
+            fail($sformatf("TIMEOUT write still waiting when a core reset %0d cycles into it ended", offsets));
+        end
+      join
+      if (write_end > u_scoreboard.core_fall && write_end - u_scoreboard.core_fall > longest_wait)
+        longest_wait = write_end - u_scoreboard.core_fall;
+      after_core_reset();
+      expect_outcome(config_of(1, 63), $sformatf("core reset %0d cycles into a TIMEOUT write", offsets));
+      probe_timeout(offsets % MASTERS, 10000.0);
+      count++;
+      offsets += write_end < u_scoreboard.core_fall ? 4 : 2;
+    end
+    note($sformatf("%0d core resets from 0 to %0d core cycles after the access phase of the write, the write completing up to %0.1f ns into the reset",
+                   count, offsets, longest_wait));
+
+    note("A second core reset set on each PCLK edge from 1 to 8 after the first one rises");
+    for (int setup_on = 1; setup_on <= 8; setup_on++) begin
+      set_config(1, 63);
+      timed_core_reset(0.25);
+      wait (pclk_count >= release_edge + setup_on - 1);
+      timed_core_reset(0.25);
+      after_core_reset();
+      expect_outcome(config_of(1, 63), $sformatf("second core reset on edge %0d", setup_on));
+      probe_timeout(setup_on - 1, 10000.0);
+    end
+
+    // A stale TIMEOUT 0 of 64-cycle microseconds would time out within
+    // 200 ns, and a stale PRESCALE 63 shows in the epochs
+    note("APB and core resets at the minimum length, together and in either order");
+    foreach (orders[k]) begin
+      set_config(0, 63);
+      expect_outcome(config_of(0, 63), "write before the resets");
+      note($sformatf("resets %s", orders[k]));
+      resets_in_order(k);
+      after_core_reset();
+      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
+      reg_expect(REG_PRESCALE, PRESCALE_RESET);
+      expect_outcome(CONFIG_RESET, $sformatf("resets %s", orders[k]));
+      traffic_through_time_base();
+      probe_timeout(k, 400.0);
+    end
+
+    // Points from edge 0, the PCLK edge before the core reset input rises.
+    // An APB reset before edge 2 stops the reload. One after the copy has
+    // landed, 4 core cycles after edge 3, leaves it. In between either
+    // value may be left, and the probe tells which one the design kept.
+    // The last point runs traffic, which needs longer microseconds.
+    note("APB reset near the end of a core reset, from edge -1 to 8 and once 1.2 us after it");
+    apb_edges   = '{-1, 0, 1, 2, 2, 3, 3, 4, 6, 8, 120};
+    apb_offsets = '{5.0, 5.0, 5.0, -0.2, 5.0, 0.2, COPY_LAND_CYCLES * period_ns + 0.05, 5.0, 5.0, 5.0, 5.0};
+    apb_keeps   = '{KEEPS_RESET, KEEPS_RESET, KEEPS_RESET, KEEPS_RESET, KEEPS_EITHER, KEEPS_EITHER,
+                    KEEPS_RELOADED, KEEPS_RELOADED, KEEPS_RELOADED, KEEPS_RELOADED, KEEPS_RELOADED};
+    foreach (apb_edges[k]) begin
+      reloaded = config_of(0, apb_edges[k] > 100 ? 32'h4AF : 63);
+      set_config(0, int'(reloaded.prescale));
+      expect_outcome(reloaded, "write before the resets");
+      fork
+        timed_core_reset(0.25);
+        begin
+          wait (!rst_core_n);
+          wait_edge(apb_edges[k], apb_offsets[k]);
+          rst_apb_n = 1'b0;
+          wait_ns(RESET_NS);
+          rst_apb_n = 1'b1;
+        end
+      join
+      after_core_reset();
+      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
+      reg_expect(REG_PRESCALE, PRESCALE_RESET);
+      case (apb_keeps[k])
+        KEEPS_RESET:    expect_outcome(CONFIG_RESET, $sformatf("APB reset %0.2f ns after edge %0d", apb_offsets[k], apb_edges[k]));
+        KEEPS_RELOADED: expect_outcome(reloaded, $sformatf("APB reset %0.2f ns after edge %0d", apb_offsets[k], apb_edges[k]));
+        default: begin
+          wait_until(configuration.pending_until + period_ns);
+          if (configuration.outcomes.size() != 2)
+            fail($sformatf("APB reset %0.2f ns after edge %0d: the model gives the core %s, the case expects either value",
+                           apb_offsets[k], apb_edges[k], configuration.outcome_text()));
+        end
+      endcase
+      if (apb_edges[k] > 100)
+        traffic_through_time_base();
+      probe_timeout(k % MASTERS, apb_edges[k] > 100 ? 2500.0 : 400.0);
+      if (probe_ok)
+        note($sformatf("APB reset %0.2f ns after edge %0d (%s allowed): the design kept %s",
+                       apb_offsets[k], apb_edges[k], keep_names[apb_keeps[k]], configuration.outcome_text()));
+    end
+
+    reset_pair();
+    traffic_and_wait();
+    check_counts();
+  endtask
+
+  // Case k of the orders in test_reload, each reset held for 500 ns or
+  // more, the second one falling 100 ns after the first
+  task automatic resets_in_order(int k);
+    u_scoreboard.fault_allowed     = 1;
+    u_scoreboard.link_drop_allowed = 1;
+    @(negedge clk_core);
+    partner_stream.delete();
+    case (k)
+      0: begin
+        rst_core_n    = 1'b0;
+        partner_rst_n = 1'b0;
+        rst_apb_n     = 1'b0;
+        wait_ns(RESET_NS);
+        rst_core_n    = 1'b1;
+        partner_rst_n = 1'b1;
+        rst_apb_n     = 1'b1;
+      end
+      1, 2: begin
+        rst_apb_n = 1'b0;
+        wait_ns(100.0);
+        rst_core_n    = 1'b0;
+        partner_rst_n = 1'b0;
+        if (k == 1) begin
+          wait_ns(RESET_NS - 100.0);
+          rst_apb_n = 1'b1;
+          wait_ns(100.0);
+          rst_core_n    = 1'b1;
+          partner_rst_n = 1'b1;
+        end else begin
+          wait_ns(RESET_NS);
+          rst_core_n    = 1'b1;
+          partner_rst_n = 1'b1;
+          wait_ns(100.0);
+          rst_apb_n = 1'b1;
+        end
+      end
+      default: begin
+        rst_core_n    = 1'b0;
+        partner_rst_n = 1'b0;
+        wait_ns(100.0);
+        rst_apb_n = 1'b0;
+        if (k == 3) begin
+          wait_ns(RESET_NS - 100.0);
+          rst_core_n    = 1'b1;
+          partner_rst_n = 1'b1;
+          wait_ns(100.0);
+          rst_apb_n = 1'b1;
+        end else begin
+          wait_ns(RESET_NS);
+          rst_apb_n = 1'b1;
+          wait_ns(100.0);
+          rst_core_n    = 1'b1;
+          partner_rst_n = 1'b1;
+        end
+      end
+    endcase
+  endtask
+
+  // ------------------------------------------------------------
+  // Run 10, second part: west responses held back by the masters
+  // ------------------------------------------------------------
+
+  // With s_axi_bready low every release waits for its west B after its
+  // memory B, so more bursts than may be outstanding fill what the design
+  // keeps of them. Capture and sending must go on meanwhile. Once bready
+  // rises, every burst gets its response in the order of its ID.
+  task automatic held_responses(int latency_min, int latency_max, int bready_after);
+    west_burst list[$];
+    int        releases;
+    int        last;
+    int        steady;
+    realtime   start;
+
+    u_master.bready_percent = 0;
+    u_memory.latency_min    = latency_min;
+    u_memory.latency_max    = latency_max;
+    releases = u_scoreboard.releases_seen;
+    for (int i = 0; i < 40; i++)
+      list.push_back(single(i % MASTERS, 8'(i / MASTERS)));
+    for (int i = 0; i < 4; i++)
+      list.push_back(incr(2 * i + 1, 4));
+    send(list, 1);
+
+    // Releases stop and memory has answered every one of them
+    start  = $realtime;
+    steady = 0;
+    while (steady < 200 && $realtime < start + 20000.0) begin
+      last = u_scoreboard.releases_seen;
+      core_cycles(1);
+      if (u_scoreboard.releases_seen == last && model.outstanding == 0 && !u_scoreboard.rel_aw_busy)
+        steady++;
+      else
+        steady = 0;
+    end
+    releases = u_scoreboard.releases_seen - releases;
+    note($sformatf("%0d releases answered by memory while s_axi_bready was low", releases));
+    if (steady < 200)
+      fail("releases did not settle with s_axi_bready low");
+    if (releases < RELEASE_LIMIT)
+      fail($sformatf("only %0d releases with s_axi_bready low, fewer than the %0d that may be outstanding",
+                     releases, RELEASE_LIMIT));
+    if (!u_master.quiet() || model.tx_master.size() != 0)
+      fail($sformatf("capture stopped while the west responses were held: %0d bursts not accepted, %0d records not sent",
+                     u_master.aw_queue.size(), model.tx_master.size()));
+
+    u_master.bready_percent = bready_after;
+    wait_idle();
+    u_master.bready_percent = 100;
+  endtask
+
+  task automatic test_responses();
+    reset_pair();
+    note("West B held with every memory B in, then s_axi_bready high");
+    held_responses(4, 12, 100);
+    check_counts();
+    note("The same with memory B late and s_axi_bready at 30% afterwards");
+    held_responses(60, 300, 30);
+    check_counts();
+    note("Held again behind traffic of every master");
+    random_traffic(24, 4, 1);
+    held_responses(8, 40, 100);
+    check_counts();
+  endtask
+
   // ------------------------------------------------------------
   // Cause of a fault that no test asked for
   // ------------------------------------------------------------
@@ -2161,9 +2762,11 @@ module anchovy_wlb_tb #(
     end
     void'($value$plusargs("lrx_ppm=%f", lrx_ppm));
     void'($value$plusargs("lrx_phase=%f", lrx_phase));
+    void'($value$plusargs("error_limit=%d", error_limit));
     watchdog_us = 400.0;
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
-    u_scoreboard.period_ns = period_ns;
+    u_scoreboard.period_ns  = period_ns;
+    configuration.set_clocks(period_ns, PCLK_NS);
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -2182,16 +2785,24 @@ module anchovy_wlb_tb #(
     end else begin
       wait_ns(RESET_NS);
       case (test_name)
-        "workload": test_workload();
-        "latency":  test_latency();
-        "bursts":   test_bursts();
-        "order":    test_order();
-        "faults":   test_faults();
-        "timeout":  test_timeout();
-        "apb":      test_apb();
-        "resets":   test_resets();
-        "stress":   test_stress();
-        default:    fail($sformatf("unknown test %s", test_name));
+        "workload":  test_workload();
+        "latency":   test_latency();
+        "bursts":    test_bursts();
+        "order":     test_order();
+        "faults":    test_faults();
+        "timeout":   test_timeout();
+        "apb", "reload": begin
+          if (test_name == "apb")
+            test_apb();
+          test_reload();
+        end
+        "resets":    test_resets();
+        "stress", "responses": begin
+          if (test_name == "stress")
+            test_stress();
+          test_responses();
+        end
+        default:     fail($sformatf("unknown test %s", test_name));
       endcase
     end
 
diff --git a/tb/anchovy_wlb_tb_pkg.sv b/tb/anchovy_wlb_tb_pkg.sv
index 932e855..fd96b65 100644
--- a/tb/anchovy_wlb_tb_pkg.sv
+++ b/tb/anchovy_wlb_tb_pkg.sv
@@ -80,6 +80,9 @@ package anchovy_wlb_tb_pkg;
   // Reference model of this SoC, shared by the scoreboard and the partner
   write_model model = new;
 
+  // Registers and the core's configuration, kept over core resets
+  config_model configuration = new;
+
   // ------------------------------------------------------------
   // Open share of the regional clock gates
   // ------------------------------------------------------------
diff --git a/tb/scoreboard.sv b/tb/scoreboard.sv
index 737c447..17f5746 100644
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -63,7 +63,14 @@ module scoreboard #(
   input  logic          phy_rx_valid,
   input  logic          phy_rx_sof,
 
+  input  logic          apb_psel,
+  input  logic          apb_penable,
+  input  logic          apb_pwrite,
+  input  logic [11:0]   apb_paddr,
+  input  logic [31:0]   apb_pwdata,
+  input  logic [31:0]   apb_prdata,
   input  logic          apb_pready,
+  input  logic          apb_pslverr,
   input  logic          fault
 );
 
@@ -234,10 +241,13 @@ module scoreboard #(
   always @(negedge rst_core_n) begin
     core_fall = $realtime;
     clear_core_state();
+    configuration.core_reset_fall($realtime);
   end
 
-  always @(posedge rst_core_n)
+  always @(posedge rst_core_n) begin
     core_rise = $realtime;
+    configuration.core_reset_rise($realtime);
+  end
 
   // ------------------------------------------------------------
   // Fault line and APB reset, on PCLK
@@ -248,8 +258,10 @@ module scoreboard #(
   int      apb_rise_edges  = 3;
   realtime apb_fall        = 0.0;
 
-  always @(negedge rst_apb_n)
+  always @(negedge rst_apb_n) begin
     apb_fall = $realtime;
+    configuration.apb_reset_fall($realtime);
+  end
 
   always @(posedge pclk) begin
     if (!rst_core_n) begin
@@ -290,6 +302,22 @@ module scoreboard #(
     end
   end
 
+  // ------------------------------------------------------------
+  // APB transfers, against the register model
+  // ------------------------------------------------------------
+
+  always @(posedge pclk) begin
+    logic [11:0] address;
+    if (rst_apb_n && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+      address = apb_paddr & 12'hFFC;
+      if (apb_pwrite && !apb_pslverr)
+        configuration.register_write(address, apb_pwdata, $realtime);
+      else if (!apb_pwrite && !configuration.check_read(address, apb_prdata, apb_pslverr))
+        fail(configuration.message);
+    end
+    configuration.pclk_edge($realtime, rst_core_n, rst_apb_n);
+  end
+
   // ------------------------------------------------------------
   // West port, on CLK_CORE
   // ------------------------------------------------------------
@@ -435,10 +463,6 @@ module scoreboard #(
     record_t r;
     int      m;
     int      index;
-    int      epoch_low;
-    int      epoch_high;
-    int      epoch;
-    real     us_ns;
 
     h = a[143:128];
     r = {a[127:0], b[127:0]};
@@ -516,31 +540,19 @@ module scoreboard #(
         fail(model.message);
         return;
       end
+      if (m >= 0 && !configuration.check_record_time($realtime))
+        fail($sformatf("record master %0d tag %0d: %s", m, index % TAG_MODULO, configuration.message));
       // The time base starts when the reset synchronizer releases, a few
       // cycles after the input rises, and the record was built up to three
       // cycles before its flit.
-      if (epoch_check && m >= 0) begin
-        us_ns      = real'(prescale + 1) * period_ns;
-        epoch_high = int'($floor(($realtime - reset_end) / us_ns));
-        epoch_low  = int'($floor(($realtime - reset_end - 16.0 * period_ns) / us_ns));
-        epoch      = rec_epoch(r);
-        if (!epoch_in_range(epoch, epoch_low, epoch_high))
-          fail($sformatf("record master %0d tag %0d has epoch %0d, expected %0d to %0d",
-                         m, index % TAG_MODULO, epoch, epoch_low % 128, epoch_high % 128));
-      end
+      if (epoch_check && m >= 0 && !configuration.check_epoch(rec_epoch(r), $realtime))
+        fail($sformatf("record master %0d tag %0d has %s", m, index % TAG_MODULO, configuration.message));
       latency_sample(m, index);
     end else if (r != '0) begin
       fail("record bits not zero in a pair without a record");
     end
   endtask
 
-  function automatic bit epoch_in_range(int epoch, int low, int high);
-    for (int e = low; e <= high; e++)
-      if (((e % 128) + 128) % 128 == epoch)
-        return 1;
-    return 0;
-  endfunction
-
   function automatic void latency_sample(int m, int index);
     int serial;
     int latency;
@@ -707,8 +719,10 @@ module scoreboard #(
         fall_edges++;
       rise_edges = 0;
     end else begin
-      if (rise_edges == 0)
+      if (rise_edges == 0) begin
         reset_end = $realtime;
+        configuration.time_base_start(reset_end);
+      end
       core_ran = 1;
       if ($realtime > core_rise)
         rise_edges++;
diff --git a/tests/test_mode_tb.sv b/tests/test_mode_tb.sv
--- a/tests/test_mode_tb.sv
+++ b/tests/test_mode_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] REG_ID      = 12'h000;
   localparam logic [11:0] REG_TIMEOUT = 12'h010;
   localparam logic [11:0] REG_FAULT   = 12'h024;
-  localparam logic [31:0] ID_VALUE    = 32'h574C_4201;
+  localparam logic [31:0] ID_VALUE    = 32'h574C_4202;
 
   // ------------------------------------------------------------
   // Ports
