// ==============================================================
// apb_driver.sv
// APB3 requester for the register checks
// ==============================================================

`timescale 1ns/1ps

module apb_driver (
  input  logic          pclk,
  input  logic          rst_apb_n,
  output logic          apb_psel,
  output logic          apb_penable,
  output logic          apb_pwrite,
  output logic [11:0]   apb_paddr,
  output logic [31:0]   apb_pwdata,
  input  logic [31:0]   apb_prdata,
  input  logic          apb_pready,
  input  logic          apb_pslverr
);

  import anchovy_wlb_tb_pkg::*;

  localparam int WAIT_LIMIT  = 64;
  localparam int FIRST_TAKEN = 3;

  int accesses = 0;
  bit aborted  = 0;
  bit busy     = 0;

  // Where the last transfer stood, in PCLK edges after rst_apb_n rose.
  // ready_edge is 0 for a transfer that got no pready.
  int      setup_edge = 0;
  int      taken_edge = 0;
  int      ready_edge = 0;
  bit      held_reset = 0;
  realtime last_end   = -1.0;

  int rise_edges = 0;

  always @(posedge pclk)
    if (!rst_apb_n)
      rise_edges = 0;
    else if (rise_edges < 1_000_000)
      rise_edges++;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  function automatic string kind(bit write);
    string name;
    name = "read";
    if (write)
      name = "write";
    return name;
  endfunction

  // One transfer, setup phase from the next falling edge. With setup_on
  // above zero the setup phase is placed on that rising edge after
  // rst_apb_n rises, and below zero it follows the previous transfer
  // without an idle cycle. With hold the transfer stays in its access
  // phase through an APB reset instead of being abandoned.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr,
                          input int setup_on = 0, input bit hold = 0);
    int waits;
    int edge_index;
    bit answered;
    while (busy)
      @(negedge pclk);
    busy = 1;

    // Place the setup phase
    if (setup_on > 0) begin
      if (rst_apb_n && rise_edges >= setup_on)
        fail($sformatf("APB %s of 0x%03h asked for setup on edge %0d after the APB reset, already at edge %0d",
                       kind(write), addr, setup_on, rise_edges));
      do
        @(negedge pclk);
      while (!(rst_apb_n && rise_edges >= setup_on - 1));
    end else if (setup_on < 0) begin
      if ($realtime != last_end) begin
        fail($sformatf("APB %s of 0x%03h could not follow the previous transfer at once", kind(write), addr));
        @(negedge pclk);
      end
    end else begin
      @(negedge pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : $urandom();
    edge_index  = rise_edges;

    // A setup phase on the first or second edge is taken up at the third
    @(posedge pclk);
    edge_index = rst_apb_n ? edge_index + 1 : 0;
    setup_edge = edge_index;
    taken_edge = edge_index < FIRST_TAKEN ? FIRST_TAKEN : edge_index;
    @(negedge pclk);
    apb_penable = 1'b1;

    // Access phase
    waits      = 0;
    aborted    = 0;
    held_reset = 0;
    answered   = 0;
    forever begin
      @(posedge pclk);
      if (!rst_apb_n) begin
        if (!hold) begin
          aborted = 1;
          break;
        end
        edge_index = 0;
        held_reset = 1;
        taken_edge = FIRST_TAKEN;
        waits      = 0;
        if (apb_pready !== 1'b0 && !answered) begin
          answered = 1;
          fail($sformatf("APB %s of 0x%03h held across the APB reset was answered during the reset",
                         kind(write), addr));
        end
        continue;
      end
      edge_index++;
      // The scoreboard judges pready on these edges
      if (edge_index < FIRST_TAKEN)
        continue;
      if (apb_pready)
        break;
      if (edge_index > taken_edge)
        waits++;
      if (waits > WAIT_LIMIT) begin
        if (held_reset)
          fail($sformatf("APB %s of 0x%03h held across the APB reset: pready low for more than %0d cycles from edge %0d after it",
                         kind(write), addr, WAIT_LIMIT, taken_edge));
        else if (setup_edge != taken_edge)
          fail($sformatf("APB %s of 0x%03h set up on edge %0d after the APB reset: pready low for more than %0d cycles from edge %0d",
                         kind(write), addr, setup_edge, WAIT_LIMIT, taken_edge));
        else
          fail($sformatf("APB %s of 0x%03h: pready low for more than %0d cycles",
                         kind(write), addr, WAIT_LIMIT));
        break;
      end
    end
    ready_edge = aborted || waits > WAIT_LIMIT ? 0 : edge_index;
    rdata      = apb_prdata;
    slverr     = apb_pslverr;
    accesses++;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'($urandom());
    last_end    = $realtime;
    busy        = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr);
    transfer(0, addr, '0, rdata, slverr);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit slverr);
    logic [31:0] unused;
    transfer(1, addr, wdata, unused, slverr);
  endtask

  // Read with the expected value and error
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected,
                             input bit expected_error, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit          error;
    read(addr, value, error);
    if (aborted)
      return;
    if ((value & mask) != (expected & mask) || error != expected_error)
      fail($sformatf("APB read 0x%03h gave 0x%08h error %0d, expected 0x%08h error %0d (mask 0x%08h)",
                     addr, value, error, expected, expected_error, mask));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata,
                              input bit expected_error);
    bit error;
    write(addr, wdata, error);
    if (aborted)
      return;
    if (error != expected_error)
      fail($sformatf("APB write 0x%03h of 0x%08h gave error %0d, expected %0d",
                     addr, wdata, error, expected_error));
  endtask

endmodule
