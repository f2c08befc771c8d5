// ==============================================================
// anchovy_wlb_tb_pkg.sv
// Shared testbench items, model instance and reporting
// ==============================================================

`timescale 1ns/1ps

package anchovy_wlb_tb_pkg;

  import anchovy_wlb_model_pkg::*;

  // ------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------

  int errors      = 0;
  int error_limit = 20;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ------------------------------------------------------------
  // West burst, as the AXI master plays it
  // ------------------------------------------------------------

  class west_burst;
    aw_t          aw;
    logic [127:0] data[$];
    logic [15:0]  strb[$];
    int           serial;
    int           aw_gap;
    int           w_gap;
    bit           aw_after_w;
  endclass

  // ------------------------------------------------------------
  // Partner record, in the partner's own order
  // ------------------------------------------------------------

  class partner_item;
    aw_t          aw;
    int           beat;
    logic [127:0] data;
    logic [15:0]  strb;
    int           flip_a;
    int           flip_b;
    bit           mismatch;
    bit           crc_error;
    int           tag_skip;
    realtime      not_before;

    function new();
      flip_a     = -1;
      flip_b     = -1;
      mismatch   = 0;
      crc_error  = 0;
      tag_skip   = 0;
      not_before = 0.0;
    endfunction
  endclass

  // ------------------------------------------------------------
  // Queues between the test, the drivers and the partner
  // ------------------------------------------------------------

  west_burst   west_program[$];
  partner_item partner_stream[$];
  int          west_serial = 0;

  // Reference model of this SoC, shared by the scoreboard and the partner
  write_model model = new;

  // Registers and the core's configuration, kept over core resets
  config_model configuration = new;

  // ------------------------------------------------------------
  // Open share of the regional clock gates
  // ------------------------------------------------------------

  class gate_meter;
    string  name;
    longint cycles;
    longint open;
  endclass

  gate_meter gate_meters[$];
  bit        gate_window = 0;

  // ------------------------------------------------------------
  // Random bursts
  // ------------------------------------------------------------

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // kind: 0 any, 1 INCR, 2 WRAP, 3 FIXED, 4 single beat, 5 exclusive
  function automatic west_burst random_burst(int master, int kind, int max_beats, int size = -1);
    west_burst   b;
    int          beats;
    int          bytes;
    logic [39:0] page;
    logic [39:0] offset;

    b            = new;
    b.aw         = '0;
    b.aw.id      = {3'(master), 5'($urandom_range(0, 31))};
    b.aw.size    = 3'(size >= 0 ? size : $urandom_range(0, 4));
    b.aw.cache   = 4'($urandom());
    b.aw.prot    = 3'($urandom());
    b.aw.qos     = 4'($urandom());
    b.aw_gap     = 0;
    b.w_gap      = 0;
    b.aw_after_w = 0;
    if (kind == 0)
      kind = $urandom_range(1, 4);
    bytes = 1 << b.aw.size;
    page  = {8'($urandom()), 20'($urandom()), 12'd0};

    case (kind)
      1: begin
        beats       = $urandom_range(1, max_beats);
        b.aw.burst  = BURST_INCR;
        offset      = 40'($urandom_range(0, 4096 - beats * bytes));
        b.aw.addr   = page + offset;
      end
      2: begin
        beats       = 2 << $urandom_range(0, 3);
        if (beats > max_beats)
          beats = 2;
        b.aw.burst  = BURST_WRAP;
        offset      = 40'($urandom_range(0, 4095)) & ~40'(bytes - 1);
        b.aw.addr   = page + offset;
      end
      3: begin
        beats       = $urandom_range(1, max_beats < 16 ? max_beats : 16);
        b.aw.burst  = BURST_FIXED;
        b.aw.addr   = page + 40'($urandom_range(0, 4095 - bytes));
      end
      4: begin
        beats       = 1;
        b.aw.burst  = BURST_INCR;
        b.aw.addr   = page + 40'($urandom_range(0, 4095));
      end
      default: begin
        beats       = 1 << $urandom_range(0, 2);
        b.aw.size   = 3'($urandom_range(0, 3));
        bytes       = 1 << b.aw.size;
        b.aw.burst  = BURST_INCR;
        b.aw.lock   = 1'b1;
        b.aw.addr   = page + (40'($urandom_range(0, 4095)) & ~40'(beats * bytes - 1));
      end
    endcase

    b.aw.len = 8'(beats - 1);
    for (int i = 0; i < beats; i++) begin
      b.data.push_back(random_data());
      b.strb.push_back(16'($urandom()));
    end
    return b;
  endfunction

endpackage
