module fbrx_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // the gate is open during reset, so every register sees clock edges while its reset is low
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable || !rst_n),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
