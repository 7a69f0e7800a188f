module fbrx_seq #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               stall_port,
  output logic               stall_mid,

  input  logic               symbol_start,
  input  logic [24*LANES-1:0] active_bandwidth,
  input  logic [7:0]         active_burst_length,
  input  logic [2:0]         active_pilot_phase,
  input  logic               active_pilot_parity,
  input  logic [7:0]         symbol_index,
  output logic               symbol_done,

  output logic [2:0]         window_group,
  input  logic [8*LANES-1:0] group_write_position,
  input  logic [8*LANES-1:0] group_arrivals,
  output logic               fold_done,
  output logic [2:0]         fold_group,
  output logic [LANES-1:0]   fold_lanes,

  output logic               lane_read,
  output logic               lane_fold,
  output logic               lane_mac,
  output logic               lane_first,
  output logic               lane_last,
  output logic [7:0]         lane_offset,
  output logic [5:0]         lane_y_index,
  output logic [2:0]         lane_group,
  output logic [2:0]         lane_code,
  output logic [LANES-1:0]   lane_part,
  output logic [8*LANES-1:0] lane_window,

  output logic               coef_read,
  output logic               coef_target,
  output logic [8:0]         coef_address,
  output logic               coef_reference,

  output logic               pass_begin,
  output logic [LANES-1:0]   pass_lanes,
  output logic [5*LANES-1:0] pass_streams,
  output logic [2:0]         pass_n_code,
  output logic               pass_sync,
  output logic               pass_pilot,
  output logic               pass_parity,
  output logic               pass_freq,
  output logic               pass_first,
  output logic               pass_end,
  output logic               result_valid,
  output logic [5:0]         result_k,
  output logic               result_channel,

  output logic               trailer_start,
  output logic [4:0]         trailer_stream,
  input  logic               trailer_done
);

  localparam int STREAMS = 8 * LANES;

  // slot to result: lane control register, mid register, lane slot,
  // bank request, macro, capture, operand, product, term, accumulator,
  // round, rounded
  localparam int RESULT_DELAY = 10;
  localparam int FOLD_DRAIN = 10;
  localparam int PASS_DRAIN = RESULT_DELAY + 4;
  localparam int TRAILER_WAIT = 32;

  // stall registers, never frozen
  logic stall_west;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_west <= 1'b0;
      stall_mid <= 1'b0;
    end else begin
      stall_west <= stall_port;
      stall_mid <= stall_west;
    end
  end

  logic frozen;
  logic clk_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= stall_mid;
    end
  end

  fbrx_clock_gate u_gate_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (!frozen),
    .test_mode (test_mode),
    .gated_clk (clk_pipe)
  );

  // bandwidth tables
  function automatic logic [5:0] subcarriers(input logic [2:0] code);
    case (code)
      3'd1: return 6'd8;
      3'd2: return 6'd16;
      3'd3: return 6'd32;
      default: return 6'd48;
    endcase
  endfunction

  function automatic logic [7:0] window_length(input logic [2:0] code);
    case (code)
      3'd1: return 8'd36;
      3'd2: return 8'd72;
      3'd3: return 8'd144;
      default: return 8'd216;
    endcase
  endfunction

  function automatic logic [8:0] tap_base(input logic [2:0] code);
    case (code)
      3'd1: return 9'd0;
      3'd2: return 9'd36;
      3'd3: return 9'd108;
      default: return 9'd252;
    endcase
  endfunction

  function automatic logic [6:0] twiddle_step(input logic [2:0] code);
    case (code)
      3'd1: return 7'd12;
      3'd2: return 7'd6;
      3'd3: return 7'd3;
      default: return 7'd2;
    endcase
  endfunction

  function automatic logic [2:0] modulo_five(input logic [7:0] value);
    logic [4:0] digits;
    logic [4:0] folded;
    digits = {1'b0, value[7:4]} + {1'b0, value[3:0]};
    folded = {4'b0000, digits[4]} + {1'b0, digits[3:0]};
    if (folded >= 5'd15) begin
      return 3'(folded - 5'd15);
    end else if (folded >= 5'd10) begin
      return 3'(folded - 5'd10);
    end else if (folded >= 5'd5) begin
      return 3'(folded - 5'd5);
    end else begin
      return folded[2:0];
    end
  endfunction

  function automatic logic [6:0] add_modulo_96(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum >= 8'd96 ? 7'(sum - 8'd96) : sum[6:0];
  endfunction

  function automatic logic enabled(input logic [2:0] code);
    return code >= 3'd1 && code <= 3'd4;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    SYMBOL_SETUP,
    SCAN,
    PASS_GROUP,
    PASS_POSITION,
    PASS_WINDOW,
    FOLD,
    FOLD_DRAIN_WAIT,
    TRANSFORM,
    PASS_DRAIN_WAIT,
    TRAILER_SETTLE,
    TRAILER_SCAN,
    TRAILER_WAIT_DONE,
    FINISH
  } state_t;

  state_t state;

  // symbol parameters
  logic [7:0] symbol_n;
  logic       symbol_last;
  logic       symbol_sync;
  logic       symbol_pilot;
  logic       symbol_parity;
  logic [6:0] rotation_step;
  logic [7:0] reference_base;

  // pass parameters
  logic [2:0]       group;
  logic [2:0]       code;
  logic [LANES-1:0] lanes;
  logic [5:0]       n_sub;
  logic [7:0]       window_len;
  logic [8:0]       taps_at;
  logic [6:0]       twiddle_stride;
  logic [8*LANES-1:0] position_minus_count;
  logic [8*LANES-1:0] windows;

  // slot counters
  logic [5:0] q;
  logic [2:0] l;
  logic [7:0] offset;
  logic       bubble;
  logic [5:0] k;
  logic [6:0] twiddle;
  logic [6:0] twiddle_base;
  logic [6:0] twiddle_increment;
  logic       reference_slot;
  logic [4:0] wait_count;
  logic [4:0] stream;

  // lanes whose stream in the scanned group has the scanned code
  logic [LANES-1:0] scan_lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scan_lanes[lane] = active_bandwidth[3*(8*lane + 32'(group)) +: 3] == code;
    end
  end

  logic [2:0] stream_code;

  assign stream_code = active_bandwidth[3*stream +: 3];

  // slot register, one cycle ahead of the lane and coefficient outputs
  logic               slot_read;
  logic               slot_fold;
  logic               slot_mac;
  logic               slot_first;
  logic               slot_last;
  logic [7:0]         slot_offset;
  logic [5:0]         slot_y_index;
  logic               slot_coef;
  logic               slot_target;
  logic [8:0]         slot_address;
  logic               slot_reference;
  logic               slot_result;
  logic               slot_result_end;
  logic [5:0]         slot_k;
  logic               slot_channel;

  logic [5:0] fold_terms;

  assign fold_terms = q < (n_sub >> 1) ? 6'd5 : 6'd4;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol_n <= '0;
      symbol_last <= 1'b0;
      symbol_sync <= 1'b0;
      symbol_pilot <= 1'b0;
      symbol_parity <= 1'b0;
      rotation_step <= '0;
      reference_base <= '0;
      group <= '0;
      code <= '0;
      lanes <= '0;
      n_sub <= '0;
      window_len <= '0;
      taps_at <= '0;
      twiddle_stride <= '0;
      position_minus_count <= '0;
      windows <= '0;
      q <= '0;
      l <= '0;
      offset <= '0;
      bubble <= 1'b0;
      k <= '0;
      twiddle <= '0;
      twiddle_base <= '0;
      twiddle_increment <= '0;
      reference_slot <= 1'b0;
      wait_count <= '0;
      stream <= '0;
      window_group <= '0;
      symbol_done <= 1'b0;
      fold_done <= 1'b0;
      fold_group <= '0;
      fold_lanes <= '0;
      pass_begin <= 1'b0;
      pass_lanes <= '0;
      pass_streams <= '0;
      pass_n_code <= '0;
      pass_sync <= 1'b0;
      pass_pilot <= 1'b0;
      pass_parity <= 1'b0;
      pass_freq <= 1'b0;
      pass_first <= 1'b0;
      trailer_start <= 1'b0;
      trailer_stream <= '0;
      slot_read <= 1'b0;
      slot_fold <= 1'b0;
      slot_mac <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_offset <= '0;
      slot_y_index <= '0;
      slot_coef <= 1'b0;
      slot_target <= 1'b0;
      slot_address <= '0;
      slot_reference <= 1'b0;
      slot_result <= 1'b0;
      slot_result_end <= 1'b0;
      slot_k <= '0;
      slot_channel <= 1'b0;
    end else begin
      symbol_done <= 1'b0;
      fold_done <= 1'b0;
      pass_begin <= 1'b0;
      trailer_start <= 1'b0;
      slot_read <= 1'b0;
      slot_mac <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_coef <= 1'b0;
      slot_reference <= 1'b0;
      slot_result <= 1'b0;
      slot_result_end <= 1'b0;

      case (state)
        IDLE: begin
          if (symbol_start) begin
            state <= SYMBOL_SETUP;
          end
        end

        // the active configuration and index are valid from here
        SYMBOL_SETUP: begin
          symbol_n <= symbol_index;
          symbol_last <= symbol_index == active_burst_length - 8'd1;
          symbol_sync <= symbol_index < 8'd2;
          symbol_pilot <= symbol_index >= 8'd2 && modulo_five(symbol_index) == active_pilot_phase;
          symbol_parity <= active_pilot_parity;
          rotation_step <= 7'(symbol_index[2:0] * 4'd12);
          if (symbol_index == 8'd0) begin
            reference_base <= 8'd96;
          end else if (symbol_index == 8'd1) begin
            reference_base <= 8'd144;
          end else begin
            reference_base <= 8'd192;
          end
          group <= '0;
          code <= 3'd4;
          state <= SCAN;
        end

        // groups in order, codes from the largest subcarrier count down
        SCAN: begin
          if (code != 3'd0 && scan_lanes != '0) begin
            lanes <= scan_lanes;
            window_group <= group;
            n_sub <= subcarriers(code);
            window_len <= window_length(code);
            taps_at <= tap_base(code);
            twiddle_stride <= twiddle_step(code);
            state <= PASS_GROUP;
          end else if (code > 3'd1) begin
            code <= code - 3'd1;
          end else if (group != 3'd7) begin
            group <= group + 3'd1;
            code <= 3'd4;
          end else if (symbol_last) begin
            wait_count <= '0;
            state <= TRAILER_SETTLE;
          end else begin
            state <= FINISH;
          end
        end

        PASS_GROUP: begin
          state <= PASS_POSITION;
        end

        // window start w = write position - arrivals - 4M, modulo 240
        PASS_POSITION: begin
          for (int lane = 0; lane < LANES; lane++) begin
            logic [8:0] difference;
            difference = {1'b0, group_write_position[8*lane +: 8]} - {1'b0, group_arrivals[8*lane +: 8]};
            position_minus_count[8*lane +: 8] <= difference[8] ? 8'(difference + 9'd240) : difference[7:0];
          end
          state <= PASS_WINDOW;
        end

        PASS_WINDOW: begin
          for (int lane = 0; lane < LANES; lane++) begin
            logic [8:0] difference;
            difference = {1'b0, position_minus_count[8*lane +: 8]} - {1'b0, window_len};
            windows[8*lane +: 8] <= difference[8] ? 8'(difference + 9'd240) : difference[7:0];
            pass_streams[5*lane +: 5] <= 5'(8 * lane) + 5'(group);
          end
          pass_begin <= 1'b1;
          pass_lanes <= lanes;
          pass_n_code <= code;
          pass_sync <= symbol_sync;
          pass_pilot <= symbol_pilot;
          pass_parity <= symbol_parity;
          pass_freq <= symbol_pilot && symbol_n >= 8'd7;
          pass_first <= symbol_n == 8'd0;
          q <= '0;
          l <= '0;
          offset <= '0;
          bubble <= 1'b0;
          state <= FOLD;
        end

        // fold: terms of y(q) back to back, one free port cycle per pair
        FOLD: begin
          if (bubble) begin
            bubble <= 1'b0;
            if (q == n_sub - 6'd1) begin
              wait_count <= '0;
              state <= FOLD_DRAIN_WAIT;
            end else begin
              q <= q + 6'd1;
              offset <= {2'b00, q + 6'd1};
            end
          end else begin
            slot_read <= 1'b1;
            slot_fold <= 1'b1;
            slot_mac <= 1'b1;
            slot_first <= l == 3'd0;
            slot_last <= 6'(l) == fold_terms - 6'd1;
            slot_offset <= offset;
            slot_y_index <= q;
            slot_coef <= 1'b1;
            slot_target <= 1'b0;
            slot_address <= taps_at + 9'(offset);
            if (6'(l) == fold_terms - 6'd1) begin
              l <= '0;
              if (q[0]) begin
                bubble <= 1'b1;
              end else begin
                q <= q + 6'd1;
                offset <= {2'b00, q + 6'd1};
              end
            end else begin
              l <= l + 3'd1;
              offset <= offset + {2'b00, n_sub};
            end
          end
        end

        // at N = 8 the transform reads the last folded word within a few
        // slots, so the last pair must be written first; at larger N it
        // is written in a free transform slot well before that read
        FOLD_DRAIN_WAIT: begin
          wait_count <= wait_count + 5'd1;
          if (n_sub != 6'd8 || wait_count == 5'(FOLD_DRAIN - 1)) begin
            fold_done <= 1'b1;
            fold_group <= group;
            fold_lanes <= lanes;
            q <= '0;
            k <= '0;
            twiddle <= '0;
            twiddle_base <= '0;
            twiddle_increment <= '0;
            reference_slot <= 1'b0;
            state <= TRANSFORM;
          end
        end

        // transform: N terms for each k, then the reference read for k
        TRANSFORM: begin
          slot_coef <= 1'b1;
          slot_target <= 1'b1;
          slot_fold <= 1'b0;
          if (reference_slot) begin
            reference_slot <= 1'b0;
            slot_address <= {1'b0, reference_base + {2'b00, k}};
            slot_reference <= 1'b1;
            slot_result <= 1'b1;
            slot_result_end <= k == n_sub - 6'd1;
            slot_k <= k;
            slot_channel <= symbol_sync || (symbol_pilot && k[0] == symbol_parity);
            twiddle_base <= add_modulo_96(twiddle_base, rotation_step);
            twiddle_increment <= add_modulo_96(twiddle_increment, twiddle_stride);
            twiddle <= add_modulo_96(twiddle_base, rotation_step);
            k <= k + 6'd1;
            if (k == n_sub - 6'd1) begin
              wait_count <= '0;
              state <= PASS_DRAIN_WAIT;
            end
          end else begin
            slot_read <= !q[0];
            slot_mac <= 1'b1;
            slot_first <= q == 6'd0;
            slot_last <= q == n_sub - 6'd1;
            slot_offset <= {2'b00, q};
            slot_y_index <= k;
            slot_address <= {2'b00, twiddle};
            twiddle <= add_modulo_96(twiddle, twiddle_increment);
            if (q == n_sub - 6'd1) begin
              q <= '0;
              reference_slot <= 1'b1;
            end else begin
              q <= q + 6'd1;
            end
          end
        end

        PASS_DRAIN_WAIT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(PASS_DRAIN - 1)) begin
            code <= code - 3'd1;
            state <= SCAN;
          end
        end

        // trailers after the last symbol of a burst
        TRAILER_SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(TRAILER_WAIT - 1)) begin
            stream <= '0;
            state <= TRAILER_SCAN;
          end
        end

        TRAILER_SCAN: begin
          if (enabled(stream_code)) begin
            trailer_start <= 1'b1;
            trailer_stream <= stream;
            state <= TRAILER_WAIT_DONE;
          end else if (stream == 5'(STREAMS - 1)) begin
            state <= FINISH;
          end else begin
            stream <= stream + 5'd1;
          end
        end

        TRAILER_WAIT_DONE: begin
          if (trailer_done) begin
            if (stream == 5'(STREAMS - 1)) begin
              state <= FINISH;
            end else begin
              stream <= stream + 5'd1;
              state <= TRAILER_SCAN;
            end
          end
        end

        FINISH: begin
          symbol_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // lane control through the mid-array register, coefficient request
  // one register later than the slot
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      lane_read <= 1'b0;
      lane_fold <= 1'b0;
      lane_mac <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_offset <= '0;
      lane_y_index <= '0;
      lane_group <= '0;
      lane_code <= '0;
      lane_part <= '0;
      lane_window <= '0;
      coef_read <= 1'b0;
      coef_target <= 1'b0;
      coef_address <= '0;
      coef_reference <= 1'b0;
    end else begin
      lane_read <= slot_read;
      lane_fold <= slot_fold;
      lane_mac <= slot_mac;
      lane_first <= slot_first;
      lane_last <= slot_last;
      lane_offset <= slot_offset;
      lane_y_index <= slot_y_index;
      lane_group <= group;
      lane_code <= code;
      lane_part <= lanes;
      lane_window <= windows;
      coef_read <= slot_coef;
      coef_target <= slot_target;
      coef_address <= slot_address;
      coef_reference <= slot_reference;
    end
  end

  // result tags follow the data through the lanes
  logic [RESULT_DELAY-1:0] tag_valid;
  logic [RESULT_DELAY-1:0] tag_end;
  logic [RESULT_DELAY-1:0] tag_channel;
  logic [5:0]              tag_k [RESULT_DELAY];

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_end <= '0;
      tag_channel <= '0;
      for (int stage = 0; stage < RESULT_DELAY; stage++) begin
        tag_k[stage] <= '0;
      end
      pass_end <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[RESULT_DELAY-2:0], slot_result};
      tag_end <= {tag_end[RESULT_DELAY-2:0], slot_result && slot_result_end};
      tag_channel <= {tag_channel[RESULT_DELAY-2:0], slot_channel};
      tag_k[0] <= slot_k;
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        tag_k[stage] <= tag_k[stage-1];
      end
      pass_end <= tag_end[RESULT_DELAY-1];
    end
  end

  assign result_valid = tag_valid[RESULT_DELAY-1];
  assign result_k = tag_k[RESULT_DELAY-1];
  assign result_channel = tag_channel[RESULT_DELAY-1];

  // checks
  property frozen_hold;
    @(posedge clk) disable iff (!rst_n)
    frozen |=> $stable({state, slot_read, lane_read, coef_read, coef_address, q, k});
  endproperty

  property stall_west_follows;
    @(posedge clk) disable iff (!rst_n)
    stall_port |=> stall_west;
  endproperty

  property stall_mid_follows;
    @(posedge clk) disable iff (!rst_n)
    stall_west |=> stall_mid;
  endproperty

  property frozen_follows;
    @(posedge clk) disable iff (!rst_n)
    stall_mid |=> frozen;
  endproperty

  assert property (frozen_hold);
  assert property (stall_west_follows);
  assert property (stall_mid_follows);
  assert property (frozen_follows);

endmodule
