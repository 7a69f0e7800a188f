module fbrx_pilot #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                test_mode,
  input  logic                stall_mid,

  input  logic                pass_begin,
  input  logic [LANES-1:0]    pass_lanes,
  input  logic [5*LANES-1:0]  pass_streams,
  input  logic [2:0]          pass_n_code,
  input  logic                pass_sync,
  input  logic                pass_pilot,
  input  logic                pass_parity,
  input  logic                pass_freq,
  input  logic                pass_first,
  input  logic                pass_end,

  input  logic                result_valid,
  input  logic [5:0]          result_k,
  input  logic [32*LANES-1:0] result_z,
  input  logic [31:0]         result_ref,
  input  logic                result_channel,

  input  logic                trailer_start,
  input  logic [4:0]          trailer_stream,
  output logic                trailer_done,

  output logic                clear_done,

  output logic                out_valid,
  output logic [1:0]          out_lane,
  output logic [4:0]          out_stream,
  output logic [5:0]          out_k,
  output logic                out_last,
  output logic [31:0]         out_value,
  output logic                out_channel,
  output logic                out_trailer
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    STORE,
    LOAD,
    FREQUENCY_READ,
    FREQUENCY_WAIT,
    TIMING_READ,
    TIMING_WAIT
  } state_t;

  // freeze
  logic frozen;
  logic running;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      frozen <= 1'b0;
    else
      frozen <= stall_mid;
  end

  assign running = !frozen;

  // pass context
  logic [LANES-1:0]   next_lanes;
  logic [5*LANES-1:0] next_streams;
  logic [2:0]         next_code;
  logic               next_sync;
  logic               next_pilot;
  logic               next_parity;
  logic               next_freq;
  logic               next_first;

  logic [LANES-1:0]   context_lanes;
  logic [5*LANES-1:0] context_streams;
  logic [2:0]         context_code;
  logic               context_sync;
  logic               context_pilot;
  logic               context_parity;
  logic               context_freq;
  logic               context_first;

  // housekeeping
  state_t      state;
  logic [3:0]  index;
  logic [9:0]  clear_address;
  logic        begin_pending;
  logic        end_pending;
  logic        trailer_pending;
  logic [4:0]  trailer_stream_q;
  logic [31:0] trailer_real;
  logic [15:0] frequency_angle;

  // result slots
  logic [3:0]  step;
  logic [31:0] value [LANES];
  logic [31:0] reference;
  logic [5:0]  k_q;
  logic        channel_q;

  // multiplier pipeline
  logic               operand_valid;
  logic               operand_channel;
  logic [1:0]         operand_lane;
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic               product_valid;
  logic               product_channel;
  logic [1:0]         product_lane;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;
  logic               term_valid;
  logic [1:0]         term_lane;
  logic signed [17:0] term_real;
  logic signed [17:0] term_imag;
  logic [31:0]        prior [LANES];

  // Each lane holds only the sum pair that the current pass accumulates (timing on sync symbols, frequency on pilot symbols from n = 7). Word 0 is the real part.
  logic [1:0][31:0] sums [LANES];

  // pilot memory port
  logic        memory_enable;
  logic        memory_write;
  logic [9:0]  memory_address;
  logic [31:0] memory_data;
  logic [31:0] memory_read_data;
  logic [31:0] read_q;
  logic        request_load;
  logic        request_trailer;
  logic [1:0]  request_lane;
  logic        request_part;
  logic        read_valid;
  logic        read_load;
  logic        read_trailer;
  logic [1:0]  read_lane;
  logic        read_part;
  logic        capture_load;
  logic        capture_trailer;
  logic [1:0]  capture_lane;
  logic        capture_part;

  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] cordic_angle;

  logic        out_valid_q;

  // step counts the nine cycles after a result is taken, with one lane per step in each group. Channel products issue in steps 1 to 4, correlation products in 5 to 8, pilot reads in 2 to 5, pilot writes in 6 to 9 and beats in 4 to 7.
  logic       slot_channel;
  logic       slot_term;
  logic       slot_read;
  logic       slot_write;
  logic       slot_out;
  logic [1:0] issue_lane;
  logic [1:0] memory_slot_lane;
  logic [1:0] out_slot_lane;

  assign slot_channel = (step >= 4'd1) && (step <= 4'd4);
  assign slot_term    = (step >= 4'd5) && (step <= 4'd8);
  assign slot_read    = (step >= 4'd2) && (step <= 4'd5);
  assign slot_write   = (step >= 4'd6) && (step <= 4'd9);
  assign slot_out     = (step >= 4'd4) && (step <= 4'd7);

  assign issue_lane       = step[1:0] - 2'd1;
  assign memory_slot_lane = step[1:0] - 2'd2;
  assign out_slot_lane    = step[1:0];

  // lane selects
  logic        issue_member;
  logic [31:0] issue_value;
  logic [31:0] issue_prior;
  logic        memory_member;
  logic [4:0]  memory_stream;
  logic [31:0] write_value;
  logic        out_member;
  logic [4:0]  out_slot_stream;
  logic [31:0] out_slot_value;
  logic        index_member;
  logic [4:0]  index_stream;
  logic [31:0] store_word;

  always_comb begin
    issue_member    = 1'b0;
    issue_value     = '0;
    issue_prior     = '0;
    memory_member   = 1'b0;
    memory_stream   = '0;
    write_value     = '0;
    out_member      = 1'b0;
    out_slot_stream = '0;
    out_slot_value  = '0;
    index_member    = 1'b0;
    index_stream    = '0;
    store_word      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_lane == 2'(lane)) begin
        issue_member = context_lanes[lane];
        issue_value  = value[lane];
        issue_prior  = prior[lane];
      end
      if (memory_slot_lane == 2'(lane)) begin
        memory_member = context_lanes[lane];
        memory_stream = context_streams[5*lane +: 5];
        write_value   = value[lane];
      end
      if (out_slot_lane == 2'(lane)) begin
        out_member      = context_lanes[lane];
        out_slot_stream = context_streams[5*lane +: 5];
        out_slot_value  = value[lane];
      end
      if (index[3:2] == 2'(lane)) begin
        index_member = context_lanes[lane];
        index_stream = context_streams[5*lane +: 5];
        store_word   = (index[1] == context_sync) ? sums[lane][index[0]] : '0;
      end
    end
  end

  // slot actions
  logic timing_term;
  logic frequency_term;
  logic issue;
  logic pilot_read;
  logic pilot_write;

  assign timing_term    = context_sync && (k_q != 6'd0);
  assign frequency_term = context_freq && channel_q;

  assign issue = issue_member && ((slot_channel && channel_q) || (slot_term && (timing_term || frequency_term)));

  assign pilot_read  = slot_read && memory_member && context_freq && channel_q;
  assign pilot_write = slot_write && memory_member && context_pilot && channel_q;

  logic [5:0] last_k;

  always_comb begin
    case (context_code)
      3'd1:    last_k = 6'd7;
      3'd2:    last_k = 6'd15;
      3'd3:    last_k = 6'd31;
      default: last_k = 6'd47;
    endcase
  end

  // housekeeping decisions
  logic results_idle;
  logic store_needed;
  logic load_needed;
  logic end_taken;
  logic install;
  logic zero_sums;
  logic trailer_finished;

  assign results_idle = (step == 4'd0);
  assign store_needed = context_sync || context_freq;
  assign load_needed  = (next_sync || next_freq) && !next_first;
  assign end_taken    = (state == IDLE) && end_pending && results_idle;

  // A waiting context is installed in the last store cycle, to start its loads without a gap.
  assign install = ((state == IDLE) && begin_pending && !end_pending && results_idle)
                || ((state == STORE) && (index == 4'd15) && begin_pending);

  assign zero_sums        = install && next_first;
  assign trailer_finished = (state == TIMING_WAIT) && cordic_done;

  // memory requests
  logic        request_enable;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        request_load_next;
  logic        request_trailer_next;
  logic        housekeeping_request;

  always_comb begin
    request_enable       = 1'b0;
    request_write        = 1'b0;
    request_address      = '0;
    request_data         = '0;
    request_load_next    = 1'b0;
    request_trailer_next = 1'b0;

    case (state)
      CLEAR: begin
        request_enable  = 1'b1;
        request_write   = 1'b1;
        request_address = clear_address;
      end
      STORE: begin
        request_enable  = index_member && ((index[1] == context_sync) || (context_first && !index[1]));
        request_write   = 1'b1;
        request_address = {index_stream, 3'b110, index[1:0]};
        request_data    = store_word;
      end
      LOAD: begin
        request_enable    = index_member && (index[1] == context_sync);
        request_address   = {index_stream, 3'b110, index[1:0]};
        request_load_next = index_member && (index[1] == context_sync);
      end
      FREQUENCY_READ: begin
        request_enable       = 1'b1;
        request_address      = {trailer_stream_q, 4'b1100, index[0]};
        request_trailer_next = 1'b1;
      end
      TIMING_READ: begin
        request_enable       = 1'b1;
        request_address      = {trailer_stream_q, 4'b1101, index[0]};
        request_trailer_next = 1'b1;
      end
      default: begin
      end
    endcase

    housekeeping_request = request_enable;

    if (pilot_read) begin
      request_enable  = 1'b1;
      request_address = {memory_stream, k_q[5:1]};
    end

    if (pilot_write) begin
      request_enable  = 1'b1;
      request_write   = 1'b1;
      request_address = {memory_stream, k_q[5:1]};
      request_data    = write_value;
    end
  end

  // clock gates
  logic clk_control;
  logic clk_store;
  logic clk_result;
  logic clk_multiplier;
  logic channel_write;

  assign channel_write = product_valid && product_channel;

  fbrx_clock_gate u_control_gate (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .enable    (running),
    .test_mode (test_mode),
    .gated_clk (clk_control)
  );

  fbrx_clock_gate u_store_gate (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .enable    (running && (memory_enable || read_valid)),
    .test_mode (test_mode),
    .gated_clk (clk_store)
  );

  fbrx_clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .enable    (running && (result_valid || channel_write)),
    .test_mode (test_mode),
    .gated_clk (clk_result)
  );

  fbrx_clock_gate u_multiplier_gate (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .enable    (running && (!results_idle || operand_valid || product_valid)),
    .test_mode (test_mode),
    .gated_clk (clk_multiplier)
  );

  // pilot memory and its capture register
  fbrx_sram_1024x32 u_store (
    .clk        (clk_store),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (memory_read_data)
  );

  // The capture register has no enable, to keep the read path free of logic. The macro holds its last read word, and a tick without a read reloads that word.
  always_ff @(posedge clk_store)
    read_q <= memory_read_data;

  // housekeeping control
  always_ff @(posedge clk_control or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state           <= CLEAR;
      index           <= 4'd0;
      clear_address   <= 10'd0;
      clear_done      <= 1'b0;
      begin_pending   <= 1'b0;
      end_pending     <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_done    <= 1'b0;
    end else begin
      trailer_done <= trailer_finished;

      if (pass_begin)
        begin_pending <= 1'b1;
      else if (install)
        begin_pending <= 1'b0;

      if (pass_end)
        end_pending <= 1'b1;
      else if (end_taken)
        end_pending <= 1'b0;

      if (trailer_start)
        trailer_pending <= 1'b1;
      else if (trailer_finished)
        trailer_pending <= 1'b0;

      case (state)
        CLEAR: begin
          clear_address <= clear_address + 10'd1;
          if (clear_address == 10'd1023) begin
            state      <= IDLE;
            clear_done <= 1'b1;
          end
        end
        IDLE: begin
          index <= 4'd0;
          if (end_taken) begin
            if (store_needed)
              state <= STORE;
          end else if (install) begin
            if (load_needed)
              state <= LOAD;
          end else if (trailer_pending && results_idle) begin
            state <= FREQUENCY_READ;
          end
        end
        STORE: begin
          index <= index + 4'd1;
          if ((index == 4'd15) && install && load_needed)
            state <= LOAD;
          else if (index == 4'd15)
            state <= IDLE;
        end
        LOAD: begin
          index <= index + 4'd1;
          if (index == 4'd15)
            state <= IDLE;
        end
        FREQUENCY_READ: begin
          index <= index + 4'd1;
          if (index[0])
            state <= FREQUENCY_WAIT;
        end
        FREQUENCY_WAIT: begin
          index <= 4'd0;
          if (cordic_done)
            state <= TIMING_READ;
        end
        TIMING_READ: begin
          index <= index + 4'd1;
          if (index[0])
            state <= TIMING_WAIT;
        end
        TIMING_WAIT: begin
          if (cordic_done)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // context registers
  always_ff @(posedge clk_control or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      context_lanes <= '0;
      context_sync  <= 1'b0;
      context_pilot <= 1'b0;
      context_freq  <= 1'b0;
      context_first <= 1'b0;
    end else if (install) begin
      context_lanes <= next_lanes;
      context_sync  <= next_sync;
      context_pilot <= next_pilot;
      context_freq  <= next_freq;
      context_first <= next_first;
    end
  end

  always_ff @(posedge clk_control) begin
    if (pass_begin) begin
      next_lanes   <= pass_lanes;
      next_streams <= pass_streams;
      next_code    <= pass_n_code;
      next_sync    <= pass_sync;
      next_pilot   <= pass_pilot;
      next_parity  <= pass_parity;
      next_freq    <= pass_freq;
      next_first   <= pass_first;
    end

    if (install) begin
      context_streams <= next_streams;
      context_code    <= next_code;
      context_parity  <= next_parity;
    end

    if (trailer_start)
      trailer_stream_q <= trailer_stream;

    if (capture_trailer && !capture_part)
      trailer_real <= read_q;

    if ((state == FREQUENCY_WAIT) && cordic_done)
      frequency_angle <= cordic_angle;
  end

  // memory request and read tags
  always_ff @(posedge clk_control or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      memory_enable   <= 1'b0;
      memory_write    <= 1'b0;
      request_load    <= 1'b0;
      request_trailer <= 1'b0;
      read_valid      <= 1'b0;
      read_load       <= 1'b0;
      read_trailer    <= 1'b0;
      capture_load    <= 1'b0;
      capture_trailer <= 1'b0;
    end else begin
      memory_enable   <= request_enable;
      memory_write    <= request_write;
      request_load    <= request_load_next;
      request_trailer <= request_trailer_next;
      read_valid      <= memory_enable && !memory_write;
      read_load       <= request_load;
      read_trailer    <= request_trailer;
      capture_load    <= read_load;
      capture_trailer <= read_trailer;
    end
  end

  always_ff @(posedge clk_control) begin
    memory_address <= request_address;
    memory_data    <= request_data;
    request_lane   <= index[3:2];
    request_part   <= index[0];
    read_lane      <= request_lane;
    read_part      <= request_part;
    capture_lane   <= read_lane;
    capture_part   <= read_part;
  end

  // result slot counter
  always_ff @(posedge clk_control or negedge rst_sync_n) begin
    if (!rst_sync_n)
      step <= 4'd0;
    else if (result_valid)
      step <= 4'd1;
    else if (step == 4'd9)
      step <= 4'd0;
    else if (step != 4'd0)
      step <= step + 4'd1;
  end

  // multiplier tags
  always_ff @(posedge clk_control or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      operand_valid   <= 1'b0;
      operand_channel <= 1'b0;
      operand_lane    <= 2'd0;
      product_valid   <= 1'b0;
      product_channel <= 1'b0;
      product_lane    <= 2'd0;
      term_valid      <= 1'b0;
      term_lane       <= 2'd0;
    end else begin
      operand_valid   <= issue;
      operand_channel <= slot_channel;
      operand_lane    <= issue_lane;
      product_valid   <= operand_valid;
      product_channel <= operand_channel;
      product_lane    <= operand_lane;
      term_valid      <= product_valid && !product_channel;
      term_lane       <= product_lane;
    end
  end

  // result capture and channel samples
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic [31:0]        channel_sample;

  function automatic logic [15:0] round_saturate(input logic signed [32:0] sum);
    logic signed [32:0] rounded;
    rounded = (sum + 33'sd16384) >>> 15;
    if ((&rounded[32:15]) || !(|rounded[32:15]))
      return rounded[15:0];
    else if (rounded[32])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  assign real_sum = 33'(product_rr) + 33'(product_ii);
  assign imag_sum = 33'(product_ir) - 33'(product_ri);

  assign channel_sample = {round_saturate(imag_sum), round_saturate(real_sum)};

  always_ff @(posedge clk_result) begin
    if (result_valid) begin
      reference <= result_ref;
      k_q       <= result_k;
      channel_q <= result_channel;
      for (int lane = 0; lane < LANES; lane++)
        value[lane] <= result_z[32*lane +: 32];
    end else if (channel_write) begin
      for (int lane = 0; lane < LANES; lane++)
        if (product_lane == 2'(lane))
          value[lane] <= channel_sample;
    end
  end

  // complex multiplier, a * conj(b)
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  assign a_real = operand_a[15:0];
  assign a_imag = operand_a[31:16];
  assign b_real = operand_b[15:0];
  assign b_imag = operand_b[31:16];

  always_ff @(posedge clk_multiplier) begin
    if (issue) begin
      operand_a <= issue_value;
      if (slot_channel)
        operand_b <= reference;
      else if (context_sync)
        operand_b <= issue_prior;
      else
        operand_b <= read_q;
    end

    if (operand_valid) begin
      product_rr <= a_real * b_real;
      product_ii <= a_imag * b_imag;
      product_ir <= a_imag * b_real;
      product_ri <= a_real * b_imag;
    end

    if (product_valid && !product_channel) begin
      term_real <= real_sum[32:15];
      term_imag <= imag_sum[32:15];
    end

    if (slot_term && context_sync)
      for (int lane = 0; lane < LANES; lane++)
        if (issue_lane == 2'(lane))
          prior[lane] <= issue_value;
  end

  // correlation accumulate
  logic [31:0] selected_real;
  logic [31:0] selected_imag;
  logic [31:0] accumulated_real;
  logic [31:0] accumulated_imag;

  always_comb begin
    selected_real = '0;
    selected_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (term_lane == 2'(lane)) begin
        selected_real = sums[lane][0];
        selected_imag = sums[lane][1];
      end
    end
  end

  assign accumulated_real = selected_real + 32'(term_real);
  assign accumulated_imag = selected_imag + 32'(term_imag);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_sum
    logic             sum_write;
    logic             load_write;
    logic             term_write;
    logic             clk_sum;
    logic [1:0][31:0] words;

    assign load_write = capture_load && (capture_lane == 2'(lane));
    assign term_write = term_valid && (term_lane == 2'(lane));
    assign sum_write  = zero_sums || load_write || term_write;

    fbrx_clock_gate u_sum_gate (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .enable    (running && sum_write),
      .test_mode (test_mode),
      .gated_clk (clk_sum)
    );

    always_ff @(posedge clk_sum) begin
      if (zero_sums) begin
        words <= '0;
      end else if (load_write) begin
        words[capture_part] <= read_q;
      end else if (term_write) begin
        words[0] <= accumulated_real;
        words[1] <= accumulated_imag;
      end
    end

    assign sums[lane] = words;
  end

  // trailer angles
  assign cordic_start = capture_trailer && capture_part;

  fbrx_cordic u_cordic (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .test_mode  (test_mode),
    .enable     (running),
    .start      (cordic_start),
    .real_in    (trailer_real),
    .imag_in    (read_q),
    .done       (cordic_done),
    .angle      (cordic_angle)
  );

  // output beats
  always_ff @(posedge clk_control or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      out_valid_q <= 1'b0;
      out_lane    <= 2'd0;
      out_stream  <= 5'd0;
      out_k       <= 6'd0;
      out_last    <= 1'b0;
      out_value   <= 32'd0;
      out_channel <= 1'b0;
      out_trailer <= 1'b0;
    end else begin
      out_valid_q <= 1'b0;
      if (slot_out && out_member) begin
        out_valid_q <= 1'b1;
        out_lane    <= out_slot_lane;
        out_stream  <= out_slot_stream;
        out_k       <= k_q;
        out_last    <= (k_q == last_k);
        out_value   <= out_slot_value;
        out_channel <= channel_q;
        out_trailer <= 1'b0;
      end else if (trailer_finished) begin
        out_valid_q <= 1'b1;
        out_lane    <= trailer_stream_q[4:3];
        out_stream  <= trailer_stream_q;
        out_k       <= 6'd0;
        out_last    <= 1'b1;
        out_value   <= {cordic_angle, frequency_angle};
        out_channel <= 1'b0;
        out_trailer <= 1'b1;
      end
    end
  end

  // masked while frozen because fbrx_out keeps running and must take a held beat once
  assign out_valid = out_valid_q && running;

  // interface checks
  always_ff @(posedge clk_control) begin
    assert (!(housekeeping_request && (pilot_read || pilot_write)));
    assert (!(result_valid && (step != 4'd0) && (step != 4'd9)));
    assert (!(result_valid && channel_write));
    assert (!(capture_load && term_valid));
    assert (!(result_valid && context_pilot && (result_channel != (result_k[0] == context_parity))));
  end

endmodule
