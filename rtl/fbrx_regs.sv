module fbrx_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start_accept,
  input  logic        framing_error,
  input  logic        dropped_beat,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata,
  output logic [95:0] active_bandwidth,
  output logic [7:0]  active_burst_length,
  output logic [2:0]  active_pilot_phase,
  output logic        active_pilot_parity,
  output logic [7:0]  symbol_index,
  output logic        symbol_started,
  output logic        symbol_first_after_apply,
  output logic        mem_req_valid,
  output logic        mem_req_write,
  output logic        mem_req_target,
  output logic [8:0]  mem_req_address,
  output logic [31:0] mem_req_wdata,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:0] cross_address,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [1:0]  cross_status,
  output logic [31:0] cross_rdata,
  output logic        core_in_reset
);

  localparam int WORDS = 4;
  localparam int STREAM_BITS = 24;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_ACCESS = 2'd3;
  localparam logic [31:0] ID_VALUE = {16'h4642, 8'(LANES), 8'h01};

  logic               request_sync;
  logic               request_seen;
  logic               request_rise;
  logic [3:0]         release_count;
  logic               access_valid;
  logic               access_write;
  logic [15:0]        access_address;
  logic [31:0]        access_wdata;
  logic [1:0]         status_held;
  logic [31:0]        rdata_held;
  logic [1:0]         access_status;
  logic [31:0]        access_rdata;
  logic               access_clk;
  logic               response_clk;

  logic               select_id;
  logic               select_status;
  logic               select_count;
  logic               select_index;
  logic               select_apply;
  logic               select_burst;
  logic               select_next;
  logic               select_bandwidth;
  logic               select_read_data;
  logic               select_active_burst;
  logic               select_active_bandwidth;
  logic               select_taps;
  logic               select_coefficients;
  logic               select_memory;
  logic               select_read_only;
  logic               select_any;
  logic               write_ok;
  logic               write_status;
  logic               write_apply;
  logic               write_burst;
  logic               write_next;
  logic               accept_memory;

  logic               framing;
  logic               dropped;
  logic               read_valid;
  logic [15:0]        apply_count;
  logic               apply_armed;
  logic               apply_due;
  logic               apply_now;
  logic [7:0]         burst_length;
  logic [2:0]         pilot_phase;
  logic               pilot_parity;
  logic [7:0]         next_index;
  logic               next_load;
  logic [STREAM_BITS-1:0] bandwidth [WORDS];
  logic [STREAM_BITS-1:0] active_word [WORDS];
  logic [15:0]        symbol_count;
  logic [15:0]        symbol_count_next;
  logic [31:0]        mem_read_data;
  logic [31:0]        bandwidth_rdata;
  logic [31:0]        active_bandwidth_rdata;

  logic [8:0]         length_next;
  logic [8:0]         successor_dividend;
  logic [7:0]         successor_reduced;
  logic [7:0]         successor;
  logic [8:0]         divide_dividend;
  logic [8:0]         divide_divisor;
  logic [7:0]         divide_remainder;
  logic [3:0]         divide_step;
  logic               divide_stale;
  logic [8:0]         divide_trial;

  logic               apply_clk;
  logic               burst_clk;
  logic               next_clk;
  logic               active_clk;
  logic               symbol_clk;
  logic               memory_clk;
  logic               read_data_clk;
  logic               divide_clk;

  // crossing, core side
  fbrx_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (request_sync)
  );

  assign request_rise = request_sync && !request_seen && !core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_rise;
      if (access_valid) begin
        cross_ack <= 1'b1;
      end else if (!request_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // the flag is held for 16 cycles after release. The ring side can still raise a request for
  // up to two ring_clk periods after the reset began, and that request must reach request_seen
  // while the flag blocks it, which takes more than 9.3 cycles with a 40 ns ring_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      release_count <= 4'd0;
    end else if (release_count != 4'd15) begin
      release_count <= release_count + 4'd1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  fbrx_clock_gate u_gate_access (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_rise),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= cross_write;
    access_address <= cross_address;
    access_wdata <= cross_wdata;
  end

  // address decode
  assign select_id = access_address == 16'h0000;
  assign select_status = access_address == 16'h0001;
  assign select_count = access_address == 16'h0002;
  assign select_index = access_address == 16'h0003;
  assign select_apply = access_address == 16'h0004;
  assign select_burst = access_address == 16'h0005;
  assign select_next = access_address == 16'h0006;
  assign select_bandwidth = access_address[15:2] == 14'h0002;
  assign select_read_data = access_address == 16'h0010;
  assign select_active_burst = access_address == 16'h0015;
  assign select_active_bandwidth = access_address[15:2] == 14'h0006;
  assign select_taps = access_address[15:9] == 7'h08;
  assign select_coefficients = access_address[15:8] == 8'h20;
  assign select_memory = select_taps || select_coefficients;
  assign select_read_only = select_id || select_count || select_index || select_read_data
                         || select_active_burst || select_active_bandwidth;
  assign select_any = select_read_only || select_status || select_apply || select_burst
                   || select_next || select_bandwidth || select_memory;

  assign write_ok = access_valid && access_write;
  assign write_status = write_ok && select_status;
  assign write_apply = write_ok && select_apply;
  assign write_burst = write_ok && select_burst;
  assign write_next = write_ok && select_next;
  assign accept_memory = access_valid && select_memory && !mem_req_valid;

  always_comb begin
    bandwidth_rdata = 32'd0;
    active_bandwidth_rdata = 32'd0;
    for (int slot = 0; slot < 8; slot++) begin
      bandwidth_rdata[4*slot +: 3] = bandwidth[access_address[1:0]][3*slot +: 3];
      active_bandwidth_rdata[4*slot +: 3] = active_word[access_address[1:0]][3*slot +: 3];
    end
  end

  // response
  always_comb begin
    access_status = STATUS_DONE;
    access_rdata = 32'd0;
    if (!select_any || (access_write && select_read_only)) begin
      access_status = STATUS_NO_ACCESS;
    end else if (select_memory && mem_req_valid) begin
      access_status = STATUS_BUSY;
    end else if (!access_write) begin
      case (1'b1)
        select_id: access_rdata = ID_VALUE;
        select_status: access_rdata = {28'd0, read_valid, mem_req_valid, dropped, framing};
        select_count: access_rdata = {16'd0, symbol_count};
        select_index: access_rdata = {23'd0, symbol_started, symbol_index};
        select_apply: access_rdata = {15'd0, apply_armed, apply_count};
        select_burst: access_rdata = {19'd0, pilot_parity, 1'b0, pilot_phase, burst_length};
        select_next: access_rdata = {23'd0, next_load, next_index};
        select_bandwidth: access_rdata = bandwidth_rdata;
        select_read_data: access_rdata = mem_read_data;
        select_active_burst: access_rdata = {19'd0, active_pilot_parity, 1'b0, active_pilot_phase, active_burst_length};
        select_active_bandwidth: access_rdata = active_bandwidth_rdata;
        default: access_rdata = 32'd0;
      endcase
    end
  end

  fbrx_clock_gate u_gate_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (access_valid),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  // no reset, so that a core reset cannot change a word the ring may be sampling
  always_ff @(posedge response_clk) begin
    status_held <= access_status;
    rdata_held <= access_rdata;
  end

  assign cross_status = status_held;
  assign cross_rdata = rdata_held;

  // status, a new event wins over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
      dropped <= 1'b0;
      read_valid <= 1'b0;
      mem_req_valid <= 1'b0;
    end else begin
      framing <= framing_error || (framing && !(write_status && access_wdata[0]));
      dropped <= dropped_beat || (dropped && !(write_status && access_wdata[1]));
      read_valid <= (mem_done && !mem_req_write) || (read_valid && !(accept_memory && !access_write));
      mem_req_valid <= accept_memory || (mem_req_valid && !mem_done);
    end
  end

  // memory request
  fbrx_clock_gate u_gate_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept_memory),
    .test_mode (test_mode),
    .gated_clk (memory_clk)
  );

  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_write <= 1'b0;
      mem_req_target <= 1'b0;
      mem_req_address <= 9'd0;
      mem_req_wdata <= 32'd0;
    end else begin
      mem_req_write <= access_write;
      mem_req_target <= select_coefficients;
      mem_req_address <= select_coefficients ? {1'b0, access_address[7:0]} : access_address[8:0];
      mem_req_wdata <= access_wdata;
    end
  end

  fbrx_clock_gate u_gate_read_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (mem_done && !mem_req_write),
    .test_mode (test_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_data <= 32'd0;
    end else begin
      mem_read_data <= mem_rdata;
    end
  end

  // apply
  assign symbol_count_next = symbol_count + 16'd1;
  assign apply_due = apply_armed && symbol_count_next == apply_count;
  assign apply_now = start_accept && apply_due;

  fbrx_clock_gate u_gate_apply (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_apply),
    .test_mode (test_mode),
    .gated_clk (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_count <= 16'd0;
    end else begin
      apply_count <= access_wdata[15:0];
    end
  end

  // a ring write in the cycle of the apply takes effect after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_armed <= 1'b0;
    end else if (write_apply) begin
      apply_armed <= access_wdata[16];
    end else if (apply_now) begin
      apply_armed <= 1'b0;
    end
  end

  // staged configuration
  fbrx_clock_gate u_gate_burst (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_burst),
    .test_mode (test_mode),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_length <= 8'd0;
      pilot_phase <= 3'd0;
      pilot_parity <= 1'b0;
    end else begin
      burst_length <= access_wdata[7:0];
      pilot_phase <= access_wdata[10:8];
      pilot_parity <= access_wdata[12];
    end
  end

  fbrx_clock_gate u_gate_next (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_next),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 8'd0;
      next_load <= 1'b0;
    end else begin
      next_index <= access_wdata[7:0];
      next_load <= access_wdata[8];
    end
  end

  // all four words are kept for any LANES, and streams beyond it read as 0 at the output
  for (genvar word = 0; word < WORDS; word++) begin : gen_bandwidth
    logic write_word;
    logic word_clk;
    logic [STREAM_BITS-1:0] written;
    logic [STREAM_BITS-1:0] staged;

    assign write_word = write_ok && select_bandwidth && access_address[1:0] == 2'(word);

    for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
      assign written[3*slot +: 3] = access_wdata[4*slot +: 3];
    end

    fbrx_clock_gate u_gate_word (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_word),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        staged <= '0;
      end else begin
        staged <= written;
      end
    end

    assign bandwidth[word] = staged;
  end

  // active configuration
  fbrx_clock_gate u_gate_active (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (apply_now),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_burst_length <= 8'd0;
      active_pilot_phase <= 3'd0;
      active_pilot_parity <= 1'b0;
      for (int word = 0; word < WORDS; word++) begin
        active_word[word] <= '0;
      end
    end else begin
      active_burst_length <= burst_length;
      active_pilot_phase <= pilot_phase;
      active_pilot_parity <= pilot_parity;
      for (int word = 0; word < WORDS; word++) begin
        active_word[word] <= bandwidth[word];
      end
    end
  end

  always_comb begin
    active_bandwidth = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      active_bandwidth[STREAM_BITS*lane +: STREAM_BITS] = active_word[lane];
    end
  end

  // successor index (n + 1) mod L, with L of the coming symbol and 0 read as 256
  assign length_next = apply_due ? {burst_length == 8'd0, burst_length}
                                 : {active_burst_length == 8'd0, active_burst_length};
  assign successor_dividend = {1'b0, symbol_index} + 9'd1;
  assign successor_reduced = successor_dividend >= length_next ? 8'(successor_dividend - length_next)
                                                               : successor_dividend[7:0];

  // the divider restarts whenever n or L changes and is ready 10 cycles later. Until then a
  // single subtraction stands in, which is exact unless n + 1 is at least twice L.
  assign divide_stale = divide_dividend != successor_dividend || divide_divisor != length_next;
  assign divide_trial = {divide_remainder, divide_dividend[divide_step - 4'd1]};
  assign successor = !divide_stale && divide_step == 4'd0 ? divide_remainder : successor_reduced;

  fbrx_clock_gate u_gate_divide (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (divide_stale || divide_step != 4'd0),
    .test_mode (test_mode),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_dividend <= 9'd0;
      divide_divisor <= 9'd0;
      divide_remainder <= 8'd0;
      divide_step <= 4'd0;
    end else if (divide_stale) begin
      divide_dividend <= successor_dividend;
      divide_divisor <= length_next;
      divide_remainder <= 8'd0;
      divide_step <= 4'd9;
    end else begin
      divide_remainder <= divide_trial >= divide_divisor ? 8'(divide_trial - divide_divisor) : divide_trial[7:0];
      divide_step <= divide_step - 4'd1;
    end
  end

  // symbol start
  fbrx_clock_gate u_gate_symbol (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start_accept),
    .test_mode (test_mode),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
      symbol_index <= 8'd0;
      symbol_started <= 1'b0;
      symbol_first_after_apply <= 1'b0;
    end else begin
      symbol_count <= symbol_count_next;
      symbol_started <= 1'b1;
      symbol_first_after_apply <= apply_now || !symbol_started;
      if (apply_now && next_load) begin
        symbol_index <= next_index;
      end else if (!symbol_started) begin
        symbol_index <= 8'd0;
      end else begin
        symbol_index <= successor;
      end
    end
  end

endmodule
