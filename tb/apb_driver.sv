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

  localparam int WAIT_LIMIT = 64;

  int accesses = 0;
  bit aborted  = 0;
  bit busy     = 0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // One transfer, setup phase from the next falling edge
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr);
    int waits;
    while (busy)
      @(negedge pclk);
    busy = 1;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : $urandom();
    @(negedge pclk);
    apb_penable = 1'b1;
    waits       = 0;
    aborted     = 0;
    forever begin
      @(posedge pclk);
      if (!rst_apb_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h: pready low for more than %0d cycles",
                       write ? "write" : "read", addr, WAIT_LIMIT));
        break;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    accesses++;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'($urandom());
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
