module fbrx_cordic (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        start,
  input  logic [31:0] real_in,
  input  logic [31:0] imag_in,
  output logic        done,
  output logic [15:0] angle
);

  logic               busy;
  logic [3:0]         iteration;
  logic signed [33:0] x;
  logic signed [33:0] y;
  logic               clk_cordic;

  fbrx_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .enable    (enable & (start | busy | done)),
    .test_mode (test_mode),
    .gated_clk (clk_cordic)
  );

  // atan(2^-i) in units of 2 pi / 65536
  logic [15:0] step_angle;

  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // control
  always_ff @(posedge clk_cordic or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // rotation
  always_ff @(posedge clk_cordic) begin
    if (start) begin
      if (real_in[31]) begin
        x     <= -34'(signed'(real_in));
        y     <= -34'(signed'(imag_in));
        angle <= 16'h8000;
      end else begin
        x     <= 34'(signed'(real_in));
        y     <= 34'(signed'(imag_in));
        angle <= 16'h0000;
      end
    end else if (busy) begin
      if (!y[33]) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

endmodule
