diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -217,7 +217,7 @@
     logic         pslverr_q;
 
     logic [11:0]  address;
-    logic         setup;
+    logic         start;
     logic         core_register;
     logic         log_data_register;
     logic [2:0]   log_data_word;
@@ -245,7 +245,7 @@
     logic [255:0] readout_data_q;
 
     assign address           = {apb_paddr[11:2], 2'b00};
-    assign setup             = apb_psel & ~apb_penable;
+    assign start             = apb_psel & ~(apb_penable & pready_q);
     assign log_data_register = address[11:5] == ADDR_LOG_DATA0[11:5];
     assign log_data_word     = address[4:2];
     assign bank_valid        = 32'(apb_pwdata[11:8]) < LOG_BANKS;
@@ -352,7 +352,10 @@
 
             case (state_q)
                 ST_IDLE: begin
-                    if (setup & apb_pwrite) begin
+                    // A transfer starts on its setup phase, or on an access
+                    // phase still unanswered, whose setup phase the
+                    // synchronized APB reset hid.
+                    if (start & apb_pwrite) begin
                         case (address)
                             ADDR_TIMEOUT,
                             ADDR_PRESCALE:   state_q <= ST_CONFIG;
@@ -381,7 +384,7 @@
                                 pslverr_q <= ~log_data_register;
                             end
                         endcase
-                    end else if (setup) begin
+                    end else if (start) begin
                         if (core_register & core_up) begin
                             state_q <= ST_SNAPSHOT;
                         end else begin
diff --git a/tb/anchovy_wlb_tb.sv b/tb/anchovy_wlb_tb.sv
index b0192eb..0f29a57 100644
--- a/tb/anchovy_wlb_tb.sv
+++ b/tb/anchovy_wlb_tb.sv
@@ -238,10 +238,20 @@ module anchovy_wlb_tb #(
       #(t - $realtime);
   endtask
 
+  // PRESCALE as the APB side holds it. A write of TIMEOUT or PRESCALE
+  // copies both registers into the core, so a TIMEOUT write after an APB
+  // reset also gives the core the reset value of PRESCALE.
+  int prescale_register = PRESCALE_RESET;
+
+  always @(negedge rst_apb_n)
+    prescale_register = PRESCALE_RESET;
+
   task automatic reg_write(logic [11:0] addr, logic [31:0] value);
     u_apb.expect_write(addr, value, 0);
-    if (addr == REG_PRESCALE) begin
-      u_scoreboard.prescale    = int'(value[11:0]);
+    if (addr == REG_PRESCALE)
+      prescale_register = int'(value[11:0]);
+    if (addr == REG_PRESCALE || (addr == REG_TIMEOUT && u_scoreboard.prescale != prescale_register)) begin
+      u_scoreboard.prescale    = prescale_register;
       u_scoreboard.epoch_check = 0;
     end
   endtask
@@ -472,7 +482,7 @@ module anchovy_wlb_tb #(
   endtask
 
   // Releases the APB reset and reads with the setup phase on the fourth
-  // PCLK edge, the latest first usable cycle that the reset allows
+  // PCLK edge, the first one that is not taken up late
   task automatic read_after_apb_reset();
     @(posedge pclk);
     #(PCLK_NS / 4.0);
@@ -482,6 +492,151 @@ module anchovy_wlb_tb #(
     reg_expect(REG_ID, ID_VALUE);
   endtask
 
+  // ------------------------------------------------------------
+  // APB transfers from the first PCLK edge after an APB reset
+  // ------------------------------------------------------------
+
+  bit feed_traffic = 0;
+
+  // The input rises a quarter period after a PCLK edge, so that the edges
+  // after it are counted without a race. With traffic, records must keep
+  // leaving while the APB side is in reset.
+  task automatic apb_reset_pulse(bit traffic);
+    int records;
+    records   = u_scoreboard.records_seen;
+    rst_apb_n = 1'b0;
+    wait_ns(RESET_NS);
+    @(posedge pclk);
+    #(PCLK_NS / 4.0);
+    rst_apb_n = 1'b1;
+    if (traffic && u_scoreboard.records_seen == records)
+      fail("no record sent during the APB reset, so the traffic did not run across it");
+  endtask
+
+  // setup_on gives the edge after the APB reset for the setup phase, 0 the
+  // next cycle and -1 the cycle right after the previous transfer
+  task automatic early_transfer(int setup_on, bit write, logic [11:0] addr, logic [31:0] value,
+                                logic [31:0] mask = 32'hFFFF_FFFF, bit hold = 0);
+    logic [31:0] data;
+    bit          error;
+    string       where;
+    string       edge_text;
+    u_apb.transfer(write, addr, value, data, error, setup_on, hold);
+    edge_text = $sformatf("pready on edge %0d after the APB reset", u_apb.ready_edge);
+    if (hold) begin
+      where = "held across the APB reset";
+    end else if (setup_on < 0) begin
+      where = "right after an early transfer";
+    end else begin
+      where     = $sformatf("set up on edge %0d after the APB reset", u_apb.setup_edge);
+      edge_text = $sformatf("pready on edge %0d", u_apb.ready_edge);
+    end
+    if ((setup_on != 0 || hold) && u_apb.ready_edge > 0)
+      note($sformatf("APB %s 0x%03h %s, %s", u_apb.kind(write), addr, where, edge_text));
+    if (setup_on > 0 && u_apb.setup_edge != setup_on)
+      fail($sformatf("APB %s of 0x%03h set up on edge %0d after the APB reset, not %0d",
+                     u_apb.kind(write), addr, u_apb.setup_edge, setup_on));
+    if (hold && !u_apb.held_reset)
+      fail($sformatf("APB %s of 0x%03h completed before the APB reset it was to be held across",
+                     u_apb.kind(write), addr));
+    if (write && error)
+      fail($sformatf("APB write 0x%03h of 0x%08h %s gave error 1, expected 0", addr, value, where));
+    if (!write && ((data & mask) != (value & mask) || error))
+      fail($sformatf("APB read 0x%03h %s gave 0x%08h error %0d, expected 0x%08h error 0 (mask 0x%08h)",
+                     addr, where, data, error, value, mask));
+  endtask
+
+  // A read and a write set up on each of the first four edges after an
+  // APB reset, each register given a value other than its reset value
+  // first. The first two cases are followed at once by another transfer.
+  // PRESCALE is left alone under traffic, because a new time base would
+  // stop the epoch checks.
+  task automatic early_access_cases(bit traffic);
+    logic [31:0] running;
+    logic [31:0] running_mask;
+    running      = traffic ? 32'h6 : STATUS_IDLE;
+    running_mask = traffic ? 32'hF : 32'hFFFF_FFFF;
+
+    for (int k = 1; k <= 4; k++) begin
+      reg_write(REG_TIMEOUT, 32'h20 + k);
+      if (!traffic)
+        reg_write(REG_PRESCALE, 32'h100 + k);
+      apb_reset_pulse(traffic);
+      case (k)
+        1: begin
+          early_transfer(k, 0, REG_TIMEOUT, TIMEOUT_RESET);
+          early_transfer(-1, 0, REG_STATUS, running, running_mask);
+        end
+        2: begin
+          early_transfer(k, 0, REG_PRESCALE, PRESCALE_RESET);
+          early_transfer(-1, 0, REG_TIMEOUT, TIMEOUT_RESET);
+        end
+        3: early_transfer(k, 0, REG_ID, ID_VALUE);
+        default: early_transfer(k, 0, REG_STATUS, running, running_mask);
+      endcase
+      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
+      reg_expect(REG_PRESCALE, PRESCALE_RESET);
+
+      reg_write(REG_TIMEOUT, 32'h20 + k);
+      reg_write(REG_MASTER_SEL, 3);
+      apb_reset_pulse(traffic);
+      case (k)
+        1: begin
+          early_transfer(k, 1, REG_TIMEOUT, 32'h11);
+          early_transfer(-1, 0, REG_TIMEOUT, 32'h11);
+        end
+        2: begin
+          early_transfer(k, 1, REG_MASTER_SEL, 5);
+          early_transfer(-1, 0, REG_MASTER_SEL, 5);
+        end
+        3: early_transfer(k, 1, REG_TIMEOUT, 32'h13);
+        default: early_transfer(k, 1, REG_MASTER_SEL, 6);
+      endcase
+      if (k % 2 == 1) begin
+        reg_expect(REG_TIMEOUT, 32'h10 + k);
+        reg_expect(REG_MASTER_SEL, 0);
+      end else begin
+        reg_expect(REG_MASTER_SEL, 4 + k / 2);
+        reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
+      end
+    end
+
+    // Held in its access phase from just after the setup edge until the
+    // reset has ended
+    reg_write(REG_TIMEOUT, 32'h25);
+    fork
+      if (traffic)
+        early_transfer(0, 0, REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, 1);
+      else
+        early_transfer(0, 1, REG_TIMEOUT, 32'h2A, 32'hFFFF_FFFF, 1);
+      begin
+        @(posedge pclk iff apb_psel && !apb_penable);
+        #(PCLK_NS / 4.0);
+        apb_reset_pulse(traffic);
+      end
+    join
+    reg_expect(REG_TIMEOUT, traffic ? TIMEOUT_RESET : 32'h2A);
+
+    if (!traffic)
+      reg_write(REG_PRESCALE, PRESCALE_RESET);
+  endtask
+
+  // Writes keep flowing from all masters while the cases run
+  task automatic early_access_with_traffic();
+    feed_traffic = 1;
+    fork
+      while (feed_traffic) begin
+        if (u_master.w_queue.size() < 6)
+          random_traffic(4, 6, 1);
+        core_cycles(16);
+      end
+    join_none
+    early_access_cases(1);
+    feed_traffic = 0;
+    wait_idle();
+    check_counts();
+  endtask
+
   // ------------------------------------------------------------
   // Open share of the regional clock gates
   // ------------------------------------------------------------
@@ -873,11 +1028,111 @@ module anchovy_wlb_tb #(
     check_after_freeze();
   endtask
 
+  // Setup edges counted from the rise of fault. The core freezes at most
+  // four edges before it, so these are the first six edges after a freeze.
+  localparam int FREEZE_FIRST = -4;
+  localparam int FREEZE_LAST  = 1;
+
+  bit freeze_edge_met[FREEZE_LAST - FREEZE_FIRST + 1];
+
+  function automatic bit freeze_edges_done();
+    foreach (freeze_edge_met[i])
+      if (!freeze_edge_met[i])
+        return 0;
+    return 1;
+  endfunction
+
+  // LOG_ADDR writes of the master's first record follow each other, each
+  // refused one followed by a LOG_STATUS read, until one starts a readout.
+  // The pair is broken a given number of cycles into the chain, so that
+  // chains with successive delays place writes on every edge near the
+  // rise of fault. With cut the core reset input falls within a CLK_CORE
+  // cycle of the edge that completes the accepted write, before any PCLK
+  // edge at which the readout could show data valid.
+  task automatic log_writes_at_freeze(int delay, int master, bit cut);
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit          refused[$];
+    realtime     ready_time[$];
+    int          span[$];
+    realtime     begun;
+    bit          error;
+    bit          started;
+    int          ready_offset;
+    int          setup_offset;
+    string       edges;
+
+    begun   = $realtime;
+    started = 0;
+    fork
+      begin
+        repeat (delay)
+          @(negedge pclk);
+        u_partner.broken_pair = 1;
+      end
+    join_none
+
+    while (!started && refused.size() < 64) begin
+      fork
+        u_apb.transfer(1, REG_LOG_ADDR, log_address(master, 0), unused, error,
+                       refused.size() == 0 ? 0 : -1);
+        if (cut) begin
+          @(posedge pclk iff apb_penable && apb_pready);
+          if (!apb_pslverr) begin
+            @(negedge clk_core);
+            rst_core_n    = 1'b0;
+            partner_rst_n = 1'b0;
+          end
+        end
+      join
+      refused.push_back(error);
+      ready_time.push_back(u_apb.last_end - PCLK_NS / 2.0);
+      span.push_back(u_apb.ready_edge - u_apb.setup_edge);
+      if (!error) begin
+        started = 1;
+      end else begin
+        u_apb.transfer(0, REG_LOG_STATUS, '0, status, error, -1);
+        if (status != 0 || error)
+          fail($sformatf("LOG_STATUS 0x%08h error %0d after a LOG_ADDR write that got pslverr", status, error));
+      end
+    end
+    if (!started)
+      fail($sformatf("none of %0d LOG_ADDR writes after a broken pair started a readout", refused.size()));
+
+    // The rise of fault may follow the last write
+    for (int waits = 0; u_scoreboard.fault_time < begun && waits < 50; waits++)
+      @(posedge pclk);
+    if (u_scoreboard.fault_time < begun) begin
+      fail("no fault after a broken pair");
+      return;
+    end
+
+    // A write set up with fault low and completed with it high may go either way
+    edges = "";
+    foreach (refused[i]) begin
+      ready_offset = int'((ready_time[i] - u_scoreboard.fault_time) / PCLK_NS);
+      setup_offset = ready_offset - span[i];
+      edges = $sformatf("%s %0d", edges, setup_offset);
+      if (!refused[i])
+        edges = $sformatf("%s (started)", edges);
+      if (ready_offset < 0 && !refused[i])
+        fail($sformatf("LOG_ADDR write completed %0d edges before fault rose started a readout", -ready_offset));
+      if (setup_offset >= 0 && refused[i])
+        fail($sformatf("LOG_ADDR write set up %0d edges after fault rose got pslverr", setup_offset));
+      if (setup_offset >= FREEZE_FIRST && setup_offset <= FREEZE_LAST)
+        freeze_edge_met[setup_offset - FREEZE_FIRST] = 1;
+    end
+    note($sformatf("LOG_ADDR writes set up on edges%s from the rise of fault", edges));
+  endtask
+
   task automatic test_faults();
     west_burst   list[$];
     west_burst   b;
     partner_item item;
     realtime     start;
+    record_t     stored;
+    record_t     data;
+    logic [31:0] status;
 
     note("Exclusive bursts among ordinary traffic: SLVERR behind the earlier write");
     reset_pair();
@@ -945,12 +1200,49 @@ module anchovy_wlb_tb #(
     u_partner.bad_confirm = 1;
     expect_fault(CAUSE_LINK, start, start + 500.0);
 
-    note("fault case: broken pair");
-    reset_pair();
-    u_scoreboard.fault_allowed = 1;
-    start = $realtime;
-    u_partner.broken_pair = 1;
-    expect_fault(CAUSE_LINK, start, start + 500.0);
+    // The first freeze also keeps a completed readout over a core reset,
+    // and the second ends a readout with one
+    note("fault case: broken pair, with LOG_ADDR writes on each edge near the rise of fault");
+    freeze_edge_met = '{default: 0};
+    for (int shift = 0; shift < 8 && !freeze_edges_done(); shift++) begin
+      reset_pair();
+      send_one(single(shift, 8'h0B));
+      wait_idle();
+      u_scoreboard.fault_allowed = 1;
+      start = $realtime;
+      log_writes_at_freeze(8 + shift, shift, shift == 1);
+      case (shift)
+        0: begin
+          expect_fault(CAUSE_LINK, start, start + 500.0);
+          finish_readout(shift, 0);
+          stored = model.records[shift][0].seen;
+          core_reset_alone();
+          reg_read(REG_LOG_STATUS, status);
+          if (status != 32'h1)
+            fail($sformatf("LOG_STATUS 0x%08h after a core reset that followed a completed readout, expected 0x1", status));
+          read_log_data(data);
+          if (data != stored)
+            fail($sformatf("LOG_DATA changed over a core reset after a completed readout\n  read     %h\n  expected %h",
+                           data, stored));
+        end
+        1: begin
+          partner_stream.delete();
+          wait_ns(RESET_NS);
+          rst_core_n    = 1'b1;
+          partner_rst_n = 1'b1;
+          reg_read(REG_LOG_STATUS, status);
+          if (status != 0)
+            fail($sformatf("LOG_STATUS 0x%08h after a core reset during a readout, expected 0", status));
+          read_log_data(data);
+          if (data != '0)
+            fail($sformatf("LOG_DATA not zero after a core reset during a readout: %h", data));
+        end
+        default: finish_readout(shift, 0);
+      endcase
+    end
+    if (!freeze_edges_done())
+      fail($sformatf("no LOG_ADDR write set up on some edge from %0d to %0d after the rise of fault",
+                     FREEZE_FIRST, FREEZE_LAST));
 
     note("fault case: credit beyond 64");
     reset_pair();
@@ -1022,8 +1314,13 @@ module anchovy_wlb_tb #(
     realtime     first;
     west_burst   b;
 
-    note("1 us at the real time base, local record never confirmed");
+    note("1 us at the real time base, local record never confirmed, PRESCALE copied by a TIMEOUT write after an APB reset");
     reset_pair();
+    reg_write(REG_PRESCALE, 31);
+    apb_reset_pulse(0);
+    // First access on the fourth edge, not on one that is taken up late
+    repeat (3)
+      @(posedge pclk);
     reg_write(REG_TIMEOUT, 0);
     u_scoreboard.fault_allowed = 1;
     u_partner.conf_hold        = 1;
@@ -1035,8 +1332,12 @@ module anchovy_wlb_tb #(
     for (int k = 0; k < MASTERS; k++)
       hold_timeout(k, 1 + k % 2);
 
-    note("64 us at the reset value of TIMEOUT, with a 32-cycle microsecond");
+    note("64 us at the reset value of TIMEOUT, copied by a PRESCALE write after an APB reset, with a 32-cycle microsecond");
     reset_pair();
+    reg_write(REG_TIMEOUT, 0);
+    apb_reset_pulse(0);
+    repeat (3)
+      @(posedge pclk);
     reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
     reg_write(REG_PRESCALE, 31);
     core_cycles(4200);
@@ -1090,19 +1391,27 @@ module anchovy_wlb_tb #(
       reg_expect(REG_LOG_DATA0 + 12'(4 * i), 0);
   endtask
 
-  // Reads one stored record while frozen
-  task automatic readout(int master, int index);
+  function automatic logic [31:0] log_address(int master, int index);
+    return 32'((log_bank(master, index % MASTER_RECORDS) << 8) | log_row(master, index % MASTER_RECORDS));
+  endfunction
+
+  task automatic read_log_data(output record_t data);
     logic [31:0] value;
+    for (int i = 0; i < 8; i++) begin
+      reg_read(REG_LOG_DATA0 + 12'(4 * i), value);
+      data[32 * i +: 32] = value;
+    end
+  endtask
+
+  // Waits for data valid after a LOG_ADDR write and compares the record
+  task automatic finish_readout(int master, int index);
+    logic [31:0] value;
+    logic [31:0] address;
     record_t     stored;
     record_t     expected;
     int          polls;
-    int          bank;
-    int          row;
-    bank = log_bank(master, index % MASTER_RECORDS);
-    row  = log_row(master, index % MASTER_RECORDS);
-    u_apb.expect_write(REG_LOG_ADDR, (bank << 8) | row, 0);
-    reg_expect(REG_LOG_ADDR, (bank << 8) | row);
-    polls = 0;
+    address = log_address(master, index);
+    polls   = 0;
     do begin
       reg_read(REG_LOG_STATUS, value);
       if (value[31:2] != 0)
@@ -1110,15 +1419,19 @@ module anchovy_wlb_tb #(
       polls++;
     end while (!value[0] && polls < 64);
     if (value != 32'h1)
-      fail($sformatf("readout of bank %0d row %0d: LOG_STATUS 0x%08h", bank, row, value));
-    for (int i = 0; i < 8; i++) begin
-      reg_read(REG_LOG_DATA0 + 12'(4 * i), value);
-      stored[32 * i +: 32] = value;
-    end
+      fail($sformatf("readout of bank %0d row %0d: LOG_STATUS 0x%08h", address[11:8], address[7:0], value));
+    read_log_data(stored);
     expected = model.records[master][index].seen;
     if (stored != expected)
       fail($sformatf("log bank %0d row %0d (master %0d tag %0d)\n  read     %h\n  expected %h",
-                     bank, row, master, index % TAG_MODULO, stored, expected));
+                     address[11:8], address[7:0], master, index % TAG_MODULO, stored, expected));
+  endtask
+
+  // Reads one stored record while frozen
+  task automatic readout(int master, int index);
+    u_apb.expect_write(REG_LOG_ADDR, log_address(master, index), 0);
+    reg_expect(REG_LOG_ADDR, log_address(master, index));
+    finish_readout(master, index);
   endtask
 
   task automatic test_apb();
@@ -1229,6 +1542,9 @@ module anchovy_wlb_tb #(
     reg_expect(REG_FAULT, 0);
     reg_expect(REG_FAULT_INFO, 0);
     reg_expect(REG_STATUS, STATUS_IDLE);
+
+    note("Transfers set up on each of the first four PCLK edges after an APB reset, and one held across it");
+    early_access_cases(0);
   endtask
 
   // ------------------------------------------------------------
@@ -1300,6 +1616,9 @@ module anchovy_wlb_tb #(
     check_counts();
     u_scoreboard.link_drop_allowed = 0;
 
+    note("APB transfers set up on each of the first four PCLK edges after an APB reset, with traffic");
+    early_access_with_traffic();
+
     note("All resets together at the minimum length, one pair in the first cycle of the link receive side, one after the quiet time");
     @(negedge clk_core);
     u_scoreboard.link_drop_allowed = 1;
diff --git a/tb/apb_driver.sv b/tb/apb_driver.sv
index 2d7780f..df5d6a8 100644
--- a/tb/apb_driver.sv
+++ b/tb/apb_driver.sv
@@ -20,12 +20,29 @@ module apb_driver (
 
   import anchovy_wlb_tb_pkg::*;
 
-  localparam int WAIT_LIMIT = 64;
+  localparam int WAIT_LIMIT  = 64;
+  localparam int FIRST_TAKEN = 3;
 
   int accesses = 0;
   bit aborted  = 0;
   bit busy     = 0;
 
+  // Where the last transfer stood, in PCLK edges after rst_apb_n rose.
+  // ready_edge is 0 for a transfer that got no pready.
+  int      setup_edge = 0;
+  int      taken_edge = 0;
+  int      ready_edge = 0;
+  bit      held_reset = 0;
+  realtime last_end   = -1.0;
+
+  int rise_edges = 0;
+
+  always @(posedge pclk)
+    if (!rst_apb_n)
+      rise_edges = 0;
+    else if (rise_edges < 1_000_000)
+      rise_edges++;
+
   initial begin
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
@@ -34,46 +51,114 @@ module apb_driver (
     apb_pwdata  = '0;
   end
 
-  // One transfer, setup phase from the next falling edge
+  function automatic string kind(bit write);
+    string name;
+    name = "read";
+    if (write)
+      name = "write";
+    return name;
+  endfunction
+
+  // One transfer, setup phase from the next falling edge. With setup_on
+  // above zero the setup phase is placed on that rising edge after
+  // rst_apb_n rises, and below zero it follows the previous transfer
+  // without an idle cycle. With hold the transfer stays in its access
+  // phase through an APB reset instead of being abandoned.
   task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
-                          output logic [31:0] rdata, output bit slverr);
+                          output logic [31:0] rdata, output bit slverr,
+                          input int setup_on = 0, input bit hold = 0);
     int waits;
+    int edge_index;
+    bit answered;
     while (busy)
       @(negedge pclk);
     busy = 1;
-    @(negedge pclk);
+
+    // Place the setup phase
+    if (setup_on > 0) begin
+      if (rst_apb_n && rise_edges >= setup_on)
+        fail($sformatf("APB %s of 0x%03h asked for setup on edge %0d after the APB reset, already at edge %0d",
+                       kind(write), addr, setup_on, rise_edges));
+      do
+        @(negedge pclk);
+      while (!(rst_apb_n && rise_edges >= setup_on - 1));
+    end else if (setup_on < 0) begin
+      if ($realtime != last_end) begin
+        fail($sformatf("APB %s of 0x%03h could not follow the previous transfer at once", kind(write), addr));
+        @(negedge pclk);
+      end
+    end else begin
+      @(negedge pclk);
+    end
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite  = write;
     apb_paddr   = addr;
     apb_pwdata  = write ? wdata : $urandom();
+    edge_index  = rise_edges;
+
+    // A setup phase on the first or second edge is taken up at the third
+    @(posedge pclk);
+    edge_index = rst_apb_n ? edge_index + 1 : 0;
+    setup_edge = edge_index;
+    taken_edge = edge_index < FIRST_TAKEN ? FIRST_TAKEN : edge_index;
     @(negedge pclk);
     apb_penable = 1'b1;
-    waits       = 0;
-    aborted     = 0;
+
+    // Access phase
+    waits      = 0;
+    aborted    = 0;
+    held_reset = 0;
+    answered   = 0;
     forever begin
       @(posedge pclk);
       if (!rst_apb_n) begin
-        aborted = 1;
-        break;
+        if (!hold) begin
+          aborted = 1;
+          break;
+        end
+        edge_index = 0;
+        held_reset = 1;
+        taken_edge = FIRST_TAKEN;
+        waits      = 0;
+        if (apb_pready !== 1'b0 && !answered) begin
+          answered = 1;
+          fail($sformatf("APB %s of 0x%03h held across the APB reset was answered during the reset",
+                         kind(write), addr));
+        end
+        continue;
       end
+      edge_index++;
+      // The scoreboard judges pready on these edges
+      if (edge_index < FIRST_TAKEN)
+        continue;
       if (apb_pready)
         break;
-      waits++;
+      if (edge_index > taken_edge)
+        waits++;
       if (waits > WAIT_LIMIT) begin
-        fail($sformatf("APB %s of 0x%03h: pready low for more than %0d cycles",
-                       write ? "write" : "read", addr, WAIT_LIMIT));
+        if (held_reset)
+          fail($sformatf("APB %s of 0x%03h held across the APB reset: pready low for more than %0d cycles from edge %0d after it",
+                         kind(write), addr, WAIT_LIMIT, taken_edge));
+        else if (setup_edge != taken_edge)
+          fail($sformatf("APB %s of 0x%03h set up on edge %0d after the APB reset: pready low for more than %0d cycles from edge %0d",
+                         kind(write), addr, setup_edge, WAIT_LIMIT, taken_edge));
+        else
+          fail($sformatf("APB %s of 0x%03h: pready low for more than %0d cycles",
+                         kind(write), addr, WAIT_LIMIT));
         break;
       end
     end
-    rdata  = apb_prdata;
-    slverr = apb_pslverr;
+    ready_edge = aborted || waits > WAIT_LIMIT ? 0 : edge_index;
+    rdata      = apb_prdata;
+    slverr     = apb_pslverr;
     accesses++;
     @(negedge pclk);
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite  = 1'b0;
     apb_paddr   = 12'($urandom());
+    last_end    = $realtime;
     busy        = 0;
   endtask
 
diff --git a/tb/scoreboard.sv b/tb/scoreboard.sv
index 4eb4ceb..737c447 100644
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -245,6 +245,7 @@ module scoreboard #(
 
   int      pclk_fall_edges = 0;
   int      apb_fall_edges  = 0;
+  int      apb_rise_edges  = 3;
   realtime apb_fall        = 0.0;
 
   always @(negedge rst_apb_n)
@@ -271,13 +272,21 @@ module scoreboard #(
       end
     end
 
+    // The synchronized APB reset ends on the second edge after the input
+    // rises, so pready stays low up to that edge too
     if (!rst_apb_n) begin
       if ($realtime > apb_fall)
         apb_fall_edges++;
       if (apb_fall_edges >= 2 && apb_pready !== 1'b0)
         fail("apb_pready high during APB reset");
+      apb_rise_edges = apb_fall_edges >= 2 ? 0 : 3;
     end else begin
       apb_fall_edges = 0;
+      if (apb_rise_edges < 3) begin
+        apb_rise_edges++;
+        if (apb_rise_edges < 3 && apb_pready !== 1'b0)
+          fail($sformatf("apb_pready high on PCLK edge %0d after the APB reset rose", apb_rise_edges));
+      end
     end
   end
 
