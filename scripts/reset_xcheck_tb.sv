`timescale 1ns/1ps

module reset_xcheck_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        core_released = 1'b0;
  logic        ring_released = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;
  int          cycles;
  int          unknown = 0;

  always #4.854 clk = !clk;
  always #20 ring_clk = !ring_clk;

  fbrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("unknown %s at %0t ps", name, $time);
      end
      unknown++;
    end
  endtask

  // core outputs
  always @(negedge clk) begin
    if (core_released) begin
      expect_known("s_axis_tready", 64'(s_axis_tready));
      expect_known("m_axis_tvalid", 64'(m_axis_tvalid));
      expect_known("m_axis_tlast", 64'(m_axis_tlast));
      expect_known("m_axis_tuser", 64'(m_axis_tuser));
      expect_known("scan_out", 64'(scan_out));
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata);
      end
    end
  end

  // ring outputs
  always @(negedge ring_clk) begin
    if (ring_released) begin
      expect_known("ring_out_frame", 64'(ring_out_frame));
      if (ring_out_frame === 1'b1) begin
        expect_known("ring_out_data", 64'(ring_out_data));
      end
    end
  end

  // Both resets are asserted a little after time zero, so that each is a real falling edge with the clocks already running.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    repeat (cycles) @(negedge clk);
    $display("xcheck: %0d unknown samples in %0d cycles after reset", unknown, cycles);
    $finish;
  end

endmodule
