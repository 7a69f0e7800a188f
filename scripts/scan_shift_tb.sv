module scan_shift_tb;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] captured;
  logic [31:0] state [8];
  int cycles;

  fbrx dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one xorshift generator per chain, so that no chain's pattern is a delayed copy of another's
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic shift(string phase, logic run_clk, logic run_ring);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #20;
      clk = run_clk;
      ring_clk = run_ring;
      captured = scan_in;
      #20;
      clk = 1'b0;
      ring_clk = 1'b0;
      $display("%s %02h %02h", phase, captured, scan_out);
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][16];
      end
    end
  endtask

  // both clocks, then clk alone, then ring_clk alone
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    shift("both", 1'b1, 1'b1);
    shift("clk", 1'b1, 1'b0);
    shift("ring", 1'b0, 1'b1);
    $display("done");
    $finish;
  end

endmodule
