`timescale 1ns/1ps

module gate_duty_monitor (
  input logic clk,
  input logic gated_clk,
  input logic open
);

  longint unsigned clock_edges = 0;
  longint unsigned gated_edges = 0;
  longint unsigned open_edges = 0;
  longint unsigned open_toggles = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (open) begin
      open_edges++;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(open) begin
    open_toggles++;
  end

  final begin
    $display("GATE %m %0d %0d %0d %0d", clock_edges, gated_edges, open_edges, open_toggles);
  end

endmodule

// the cell's GATE pin is the enable or'ed with the inverted reset
bind fbrx_clock_gate gate_duty_monitor duty_monitor (
  .clk       (clk),
  .gated_clk (gated_clk),
  .open      (enable || !rst_n)
);
