module fbrx_intake #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                stall_mid,

  input  logic [31:0]         s_axis_tdata,
  input  logic [5:0]          s_axis_tuser,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic [24*LANES-1:0] active_bandwidth,
  input  logic                symbol_first_after_apply,
  input  logic                pilot_clear_done,
  input  logic                symbol_done,
  output logic                start_accept,
  output logic                symbol_start,
  output logic                framing_error,
  output logic                dropped_beat,

  input  logic [2:0]          window_group,
  output logic [8*LANES-1:0]  group_write_position,
  output logic [8*LANES-1:0]  group_arrivals,
  input  logic                fold_done,
  input  logic [2:0]          fold_group,
  input  logic [LANES-1:0]    fold_lanes,

  output logic [LANES-1:0]    wr_valid,
  output logic [10*LANES-1:0] wr_address,
  output logic [LANES-1:0]    wr_half,
  output logic [32*LANES-1:0] wr_data,
  input  logic [LANES-1:0]    wr_taken,
  output logic                clear_valid,
  output logic [9:0]          clear_address
);

  localparam int STREAMS = 8 * LANES;
  localparam int DEPTH = 8;

  // freeze
  logic frozen;
  logic held;
  logic run;
  logic clk_pipe;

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

  function automatic logic enabled(input logic [2:0] code);
    return code >= 3'd1 && code <= 3'd4;
  endfunction

  function automatic logic [7:0] samples_per_symbol(input logic [2:0] code);
    case (code)
      3'd1: return 8'd9;
      3'd2: return 8'd18;
      3'd3: return 8'd36;
      default: return 8'd54;
    endcase
  endfunction

  // arrivals allowed after a start while the window is unread
  function automatic logic [7:0] slack(input logic [2:0] code);
    case (code)
      3'd1: return 8'd204;
      3'd2: return 8'd168;
      3'd3: return 8'd96;
      default: return 8'd24;
    endcase
  endfunction

  // reset-time clear of every bank
  logic       clearing;
  logic [9:0] clear_count;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 10'd1;
      if (clear_count == 10'd1023) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_valid = clearing;
  assign clear_address = clear_count;

  // input buffer, two entries so that tready comes from a register
  logic [37:0] buffer [2];
  logic [1:0]  buffer_count;
  logic        buffer_pop;
  logic        buffer_push;
  logic [37:0] head;
  logic        clk_buffer;

  assign buffer_push = s_axis_tvalid && s_axis_tready;
  assign head = buffer[0];

  fbrx_clock_gate u_gate_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run && (buffer_push || buffer_pop)),
    .test_mode (test_mode),
    .gated_clk (clk_buffer)
  );

  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      buffer[0] <= '0;
      buffer[1] <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer[0] <= buffer_count == 2'd2 ? buffer[1] : {s_axis_tuser, s_axis_tdata};
      end else if (buffer_count == 2'd0) begin
        buffer[0] <= {s_axis_tuser, s_axis_tdata};
      end
      buffer[1] <= {s_axis_tuser, s_axis_tdata};
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  logic [1:0] buffer_count_next;

  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  // beats accepted since the last start; once a whole period is in, the
  // next beat is taken only when the symbol is done, so that a start is
  // not accepted before it can be processed
  logic [10:0] period_count;
  logic [10:0] period_count_next;
  logic [10:0] period_expected;
  logic        period_known;
  logic        period_full;
  logic        symbol_busy;

  always_comb begin
    period_count_next = period_count;
    if (buffer_push) begin
      if (s_axis_tuser[5]) begin
        period_count_next = 11'd1;
      end else if (period_count != 11'd2047) begin
        period_count_next = period_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else begin
      period_count <= period_count_next;
    end
  end

  assign period_full = symbol_busy && period_known && period_count_next >= period_expected;

  // low while frozen, since frozen loads from the same stall_mid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= buffer_count_next < 2'd2 && !period_full && !stall_mid && !clearing && pilot_clear_done;
    end
  end

  // per-stream state
  logic [7:0]         write_position [STREAMS];
  logic [7:0]         arrivals [STREAMS];
  logic [STREAMS-1:0] fold_pending;
  logic [LANES-1:0]   fifo_full;
  logic [LANES-1:0]   fifo_empty;

  // one beat at a time through pick and write
  logic        pick_valid;
  logic        pick_start;
  logic [4:0]  pick_stream;
  logic [31:0] pick_data;
  logic        write_valid;
  logic        write_start;
  logic [4:0]  write_stream;
  logic [31:0] write_data;
  logic        start_popped;
  logic        checking;
  logic [4:0]  check_stream;
  logic        check_error;

  // one stream select serves the head check, the write and the framing check
  logic [4:0] select;
  logic       select_exists;
  logic [2:0] select_code;
  logic [7:0] select_position;
  logic [7:0] select_arrivals;
  logic       select_pending;

  always_comb begin
    if (checking) begin
      select = check_stream;
    end else if (write_valid) begin
      select = write_stream;
    end else begin
      select = head[36:32];
    end
  end

  assign select_exists = 32'(select) < STREAMS;
  assign select_code = select_exists ? active_bandwidth[3*select +: 3] : 3'd0;
  assign select_position = write_position[select];
  assign select_arrivals = arrivals[select];
  assign select_pending = fold_pending[select];

  // head check
  logic head_start;
  logic head_hold;

  assign head_start = head[37];

  always_comb begin
    if (head_start) begin
      head_hold = symbol_busy || fifo_empty != '1;
    end else if (enabled(select_code)) begin
      head_hold = (select_pending && select_arrivals >= slack(select_code)) || fifo_full[select[4:3]];
    end else begin
      head_hold = 1'b0;
    end
  end

  // the check is registered, and made only while no beat is in flight,
  // because only a beat of the intake itself can turn a hold on
  logic head_ready;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= !buffer_pop && buffer_count != 2'd0 && !pick_valid && !write_valid && !head_hold;
    end
  end

  assign buffer_pop = run && head_ready && !pick_valid && !write_valid;

  // a start waits in the write stage while every stream count is checked,
  // then it clears the counts and stores its own sample
  logic write_finish;
  logic write_store;

  assign write_finish = write_valid && !checking;
  assign write_store = write_finish && enabled(select_code);

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_start <= 1'b0;
      pick_stream <= '0;
      pick_data <= '0;
      write_valid <= 1'b0;
      write_start <= 1'b0;
      write_stream <= '0;
      write_data <= '0;
      start_popped <= 1'b0;
      symbol_start <= 1'b0;
      checking <= 1'b0;
      check_stream <= '0;
      check_error <= 1'b0;
      period_expected <= '0;
      period_known <= 1'b0;
    end else begin
      pick_valid <= buffer_pop;
      if (buffer_pop) begin
        pick_start <= head_start;
        pick_stream <= head[36:32];
        pick_data <= head[31:0];
      end
      start_popped <= buffer_pop && head_start;
      symbol_start <= write_finish && write_start;

      if (pick_valid) begin
        write_valid <= 1'b1;
        write_start <= pick_start;
        write_stream <= pick_stream;
        write_data <= pick_data;
        checking <= pick_start;
        check_stream <= '0;
        check_error <= 1'b0;
      end else if (write_finish) begin
        write_valid <= 1'b0;
      end else if (checking) begin
        check_stream <= check_stream + 5'd1;
        if (32'(check_stream) == STREAMS - 1) begin
          checking <= 1'b0;
        end
      end

      if (checking && enabled(select_code) && select_arrivals != samples_per_symbol(select_code)) begin
        check_error <= 1'b1;
      end

      if (pick_valid && pick_start) begin
        period_expected <= '0;
        period_known <= 1'b0;
      end else if (checking) begin
        if (enabled(select_code)) begin
          period_expected <= period_expected + 11'(samples_per_symbol(select_code));
        end
        if (32'(check_stream) == STREAMS - 1) begin
          period_known <= 1'b1;
        end
      end
    end
  end

  // the regs see each start once, also when a freeze holds the register;
  // the sequencer starts once the counts have been checked and cleared
  assign start_accept = start_popped && !held;

  logic [31:0] write_sample;
  logic [7:0]  next_position;
  logic [7:0]  next_arrivals;
  logic        framing_event;
  logic        dropped_event;

  assign write_sample = {{2{write_data[29]}}, write_data[29:16], {2{write_data[13]}}, write_data[13:0]};
  assign next_position = select_position == 8'd239 ? 8'd0 : select_position + 8'd1;
  assign next_arrivals = select_arrivals == 8'd255 ? 8'd255 : select_arrivals + 8'd1;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      fold_pending <= '0;
      symbol_busy <= 1'b0;
      framing_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      framing_event <= 1'b0;
      dropped_event <= write_finish && !write_store;

      if (write_finish && write_start) begin
        framing_event <= !symbol_first_after_apply && check_error;
        for (int s = 0; s < STREAMS; s++) begin
          fold_pending[s] <= enabled(active_bandwidth[3*s +: 3]);
        end
      end

      if (fold_done) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (fold_lanes[lane]) begin
            fold_pending[8*lane + 32'(fold_group)] <= 1'b0;
          end
        end
      end

      if (buffer_pop && head_start) begin
        symbol_busy <= 1'b1;
      end else if (symbol_done) begin
        symbol_busy <= 1'b0;
      end
    end
  end

  assign framing_error = framing_event && !held;
  assign dropped_beat = dropped_event && !held;

  // positions and counts, one gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    logic hit;
    logic clk_position;
    logic clk_arrivals;

    assign hit = write_store && write_stream == 5'(s);

    fbrx_clock_gate u_gate_position (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (run && hit),
      .test_mode (test_mode),
      .gated_clk (clk_position)
    );

    fbrx_clock_gate u_gate_arrivals (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (run && (hit || (write_finish && write_start))),
      .test_mode (test_mode),
      .gated_clk (clk_arrivals)
    );

    logic [7:0] position;
    logic [7:0] count;

    always_ff @(posedge clk_position or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else begin
        position <= next_position;
      end
    end

    // a start clears every count and counts its own sample
    always_ff @(posedge clk_arrivals or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (write_start) begin
        count <= {7'b0000000, hit};
      end else begin
        count <= next_arrivals;
      end
    end

    assign write_position[s] = position;
    assign arrivals[s] = count;
  end

  // bank write buffers, one gate per entry; the lane reports a write one
  // cycle after it took the head
  logic [42:0] fifo_entry;
  logic [2:0]  write_lane;

  assign write_lane = {1'b0, write_stream[4:3]};
  assign fifo_entry = {10'(write_stream[2:0]) * 10'd120 + {3'b000, select_position[7:1]}, select_position[0], write_sample};

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_fifo
    logic [42:0]            entries [DEPTH];
    logic [$clog2(DEPTH)-1:0] write_pointer;
    logic [$clog2(DEPTH)-1:0] read_pointer;
    logic [$clog2(DEPTH):0]   count;
    logic                   push;
    logic                   pop;
    logic                   clk_pointers;
    logic [42:0]            head_entry;

    assign push = write_store && write_lane == 3'(lane);
    assign pop = wr_taken[lane];

    fbrx_clock_gate u_gate_pointers (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (run && (push || pop)),
      .test_mode (test_mode),
      .gated_clk (clk_pointers)
    );

    always_ff @(posedge clk_pointers or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + 3'(push);
        read_pointer <= read_pointer + 3'(pop);
        count <= count + 4'(push) - 4'(pop);
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      logic clk_entry;

      fbrx_clock_gate u_gate_entry (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (run && push && write_pointer == 3'(entry)),
        .test_mode (test_mode),
        .gated_clk (clk_entry)
      );

      logic [42:0] value;

      always_ff @(posedge clk_entry or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= fifo_entry;
        end
      end

      assign entries[entry] = value;
    end

    assign head_entry = entries[read_pointer];
    assign fifo_full[lane] = 32'(count) == DEPTH;
    assign fifo_empty[lane] = count == 0;
    assign wr_valid[lane] = !fifo_empty[lane];
    assign wr_address[10*lane +: 10] = head_entry[42:33];
    assign wr_half[lane] = head_entry[32];
    assign wr_data[32*lane +: 32] = head_entry[31:0];
  end

  // window inputs for the sequencer
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      group_write_position <= '0;
      group_arrivals <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_write_position[8*lane +: 8] <= write_position[8*lane + 32'(window_group)];
        group_arrivals[8*lane +: 8] <= arrivals[8*lane + 32'(window_group)];
      end
    end
  end

  // checks
  property frozen_hold;
    @(posedge clk) disable iff (!rst_n)
    frozen |=> $stable({pick_valid, write_valid, checking, fold_pending, symbol_busy, clear_count, fifo_empty});
  endproperty

  property ready_low_while_frozen;
    @(posedge clk) disable iff (!rst_n)
    frozen |-> !s_axis_tready;
  endproperty

  assert property (frozen_hold);
  assert property (ready_low_while_frozen);

endmodule
