// ==============================================================
// gate_monitor.sv
// Open cycles of each regional clock gate
// ==============================================================

`timescale 1ns/1ps

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import anchovy_wlb_tb_pkg::*;

  gate_meter meter;

  // Named by the gate instance, without the bench levels above the design
  initial begin
    string path;
    string own;
    int    start;
    path  = $sformatf("%m");
    own   = ".u_gate_monitor";
    start = 0;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    meter        = new;
    meter.name   = path.substr(start, path.len() - 1 - own.len());
    meter.cycles = 0;
    meter.open   = 0;
    gate_meters.push_back(meter);
  end

  // The gate passes the edge when its latch held the enable before it
  always @(posedge clk)
    if (gate_window) begin
      meter.cycles++;
      if (enable === 1'b1 && test_enable === 1'b0)
        meter.open++;
    end

endmodule

bind clock_gate gate_monitor u_gate_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
