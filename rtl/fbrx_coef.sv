module fbrx_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stall_mid,

  input  logic        read,
  input  logic        read_target,
  input  logic [8:0]  read_address,
  input  logic        read_reference,

  input  logic        mem_req_valid,
  input  logic        mem_req_write,
  input  logic        mem_req_target,
  input  logic [8:0]  mem_req_address,
  input  logic [31:0] mem_req_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  output logic [31:0] broadcast_west,
  output logic [31:0] broadcast_east,
  output logic [31:0] result_ref
);

  localparam logic TARGET_TAPS = 1'b0;
  localparam logic TARGET_COEFFICIENTS = 1'b1;

  // freeze
  logic frozen;
  logic held;
  logic run;
  logic clk_pipe;
  logic clk_taps;
  logic clk_twiddles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      held <= 1'b0;
    end else begin
      frozen <= stall_mid;
      held <= frozen;
    end
  end

  assign run = !frozen;

  fbrx_clock_gate u_gate_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run),
    .test_mode (test_mode),
    .gated_clk (clk_pipe)
  );

  fbrx_clock_gate u_gate_taps (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run),
    .test_mode (test_mode),
    .gated_clk (clk_taps)
  );

  fbrx_clock_gate u_gate_twiddles (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run),
    .test_mode (test_mode),
    .gated_clk (clk_twiddles)
  );

  // memory request goes into a cycle the pipeline leaves free
  logic request_busy;
  logic request_answered;
  logic request_issue;

  assign request_issue = mem_req_valid && !request_busy && !(read && read_target == mem_req_target);

  // kept on the free-running clock so that a request never waits for a
  // freeze to end before the next one can be taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      request_answered <= 1'b0;
    end else if (request_issue && run) begin
      request_busy <= 1'b1;
      request_answered <= 1'b0;
    end else if (mem_done) begin
      request_answered <= 1'b1;
    end else if (request_answered && !mem_req_valid) begin
      request_busy <= 1'b0;
      request_answered <= 1'b0;
    end
  end

  // macro inputs
  logic        taps_enable;
  logic        taps_write;
  logic [8:0]  taps_address;
  logic        twiddles_enable;
  logic        twiddles_write;
  logic [7:0]  twiddles_address;
  logic [31:0] write_data;
  logic        access_pipeline;
  logic        access_target;
  logic        access_reference;
  logic        access_request;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      taps_enable <= 1'b0;
      taps_write <= 1'b0;
      taps_address <= '0;
      twiddles_enable <= 1'b0;
      twiddles_write <= 1'b0;
      twiddles_address <= '0;
      write_data <= '0;
      access_pipeline <= 1'b0;
      access_target <= 1'b0;
      access_reference <= 1'b0;
      access_request <= 1'b0;
    end else begin
      taps_enable <= (read && read_target == TARGET_TAPS) || (request_issue && mem_req_target == TARGET_TAPS);
      twiddles_enable <= (read && read_target == TARGET_COEFFICIENTS) || (request_issue && mem_req_target == TARGET_COEFFICIENTS);
      taps_write <= request_issue && mem_req_write && mem_req_target == TARGET_TAPS;
      twiddles_write <= request_issue && mem_req_write && mem_req_target == TARGET_COEFFICIENTS;
      if (read && read_target == TARGET_TAPS) begin
        taps_address <= read_address;
      end else if (request_issue && mem_req_target == TARGET_TAPS) begin
        taps_address <= mem_req_address;
      end
      if (read && read_target == TARGET_COEFFICIENTS) begin
        twiddles_address <= read_address[7:0];
      end else if (request_issue && mem_req_target == TARGET_COEFFICIENTS) begin
        twiddles_address <= mem_req_address[7:0];
      end
      if (request_issue) begin
        write_data <= mem_req_wdata;
      end
      access_pipeline <= read;
      access_target <= read ? read_target : mem_req_target;
      access_reference <= read && read_reference;
      access_request <= request_issue;
    end
  end

  logic [31:0] taps_read_data;
  logic [31:0] twiddles_read_data;

  fbrx_sram_512x32 u_taps (
    .clk        (clk_taps),
    .enable     (taps_enable),
    .write      (taps_write),
    .address    (taps_address),
    .write_data (write_data),
    .read_data  (taps_read_data)
  );

  fbrx_sram_256x32 u_twiddles (
    .clk        (clk_twiddles),
    .enable     (twiddles_enable),
    .write      (twiddles_write),
    .address    (twiddles_address),
    .write_data (write_data),
    .read_data  (twiddles_read_data)
  );

  // capture at the macro pins
  logic [31:0] taps_capture;
  logic [31:0] twiddles_capture;

  always_ff @(posedge clk_taps or negedge rst_n) begin
    if (!rst_n) begin
      taps_capture <= '0;
    end else begin
      taps_capture <= taps_read_data;
    end
  end

  always_ff @(posedge clk_twiddles or negedge rst_n) begin
    if (!rst_n) begin
      twiddles_capture <= '0;
    end else begin
      twiddles_capture <= twiddles_read_data;
    end
  end

  logic sram_pipeline;
  logic sram_target;
  logic sram_reference;
  logic sram_request;
  logic capture_pipeline;
  logic capture_target;
  logic capture_reference;
  logic capture_request;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      sram_pipeline <= 1'b0;
      sram_target <= 1'b0;
      sram_reference <= 1'b0;
      sram_request <= 1'b0;
      capture_pipeline <= 1'b0;
      capture_target <= 1'b0;
      capture_reference <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      sram_pipeline <= access_pipeline;
      sram_target <= access_target;
      sram_reference <= access_reference;
      sram_request <= access_request;
      capture_pipeline <= sram_pipeline;
      capture_target <= sram_target;
      capture_reference <= sram_reference;
      capture_request <= sram_request;
    end
  end

  // half-array registers; a tap has no imaginary part
  logic [31:0] selected;

  assign selected = capture_target == TARGET_TAPS ? {16'h0000, taps_capture[15:0]} : twiddles_capture;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_west <= '0;
      broadcast_east <= '0;
      result_ref <= '0;
    end else begin
      if (capture_pipeline) begin
        broadcast_west <= selected;
        broadcast_east <= selected;
      end
      if (capture_reference) begin
        result_ref <= twiddles_capture;
      end
    end
  end

  // request completion, reported once even when a freeze holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_done <= 1'b0;
      mem_rdata <= '0;
    end else begin
      mem_done <= capture_request && !held;
      if (capture_request && !held) begin
        mem_rdata <= capture_target == TARGET_TAPS ? taps_capture : twiddles_capture;
      end
    end
  end

  // checks
  property frozen_hold;
    @(posedge clk) disable iff (!rst_n)
    frozen |=> $stable({taps_enable, twiddles_enable, taps_address, twiddles_address, broadcast_west, broadcast_east});
  endproperty

  property broadcast_latency;
    @(posedge clk) disable iff (!rst_n)
    (capture_pipeline && run) |=> (broadcast_west == $past(selected) && broadcast_east == $past(selected));
  endproperty

  assert property (frozen_hold);
  assert property (broadcast_latency);

endmodule
