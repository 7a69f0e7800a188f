module fbrx_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_address,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [1:0]  cross_status,
  input  logic [31:0] cross_rdata,
  input  logic        core_in_reset
);

  localparam logic [15:0] NODE_STATUS_ADDRESS = 16'hFF00;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] STATUS_NO_ACCESS = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    EXECUTE,
    WAIT_ACK,
    RESPOND,
    SEND
  } state_t;

  state_t state;

  logic [3:0]  in_count;
  logic        in_head;
  logic        stage_frame;
  logic        stage_head;
  logic        stage_drop;
  logic [7:0]  stage_data;
  logic        frame_forward;
  logic        head_request;
  logic        head_forward;
  logic        head_take;
  logic        forward_byte;
  logic [7:0]  forward_data;
  logic        line_free;
  logic        send_byte;
  logic [2:0]  send_index;
  logic [7:0]  response_byte;
  logic [1:0]  response_status;
  logic        reset_seen;
  logic        write_held;
  logic [15:0] address_held;
  logic [31:0] data_held;
  logic        load_address;
  logic        load_data;
  logic        node_access;
  logic        core_mapped;
  logic        node_clear;
  logic        finish;
  logic [1:0]  finish_status;
  logic [31:0] finish_data;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        stage_clk;
  logic        output_clk;
  logic        address_clk;
  logic        data_clk;

  // crossing
  fbrx_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  fbrx_sync u_sync_core_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  assign cross_write = write_held;
  assign cross_address = address_held;
  assign cross_wdata = data_held;

  // byte position in the incoming frame
  assign in_head = ring_in_frame && in_count == 4'd0;

  // a frame already under way when reset is released is ignored to its end
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_count <= 4'd9;
    end else if (!ring_in_frame) begin
      in_count <= 4'd0;
    end else if (in_count != 4'd9) begin
      in_count <= in_count + 4'd1;
    end
  end

  // first forwarding stage
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_frame <= 1'b0;
      stage_head <= 1'b0;
      stage_drop <= 1'b0;
    end else begin
      stage_frame <= ring_in_frame;
      stage_head <= in_head;
      stage_drop <= in_head && state == SEND;
    end
  end

  fbrx_clock_gate u_gate_stage (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (ring_in_frame),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= ring_in_data;
  end

  // frame decision, made with byte 0 in the stage and byte 1 at the input
  assign head_request = ring_in_frame && !ring_in_data[7];
  assign head_forward = !stage_drop && !(head_request && stage_data == 8'd0);
  assign head_take = stage_head && !stage_drop && head_request && stage_data == 8'd0 && state == IDLE;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_forward <= 1'b0;
    end else if (stage_head) begin
      frame_forward <= head_forward;
    end
  end

  assign forward_byte = stage_frame && (stage_head ? head_forward : frame_forward);
  assign forward_data = stage_head && head_request ? stage_data - 8'd1 : stage_data;

  // output register
  assign line_free = !ring_in_frame && !stage_frame && !ring_out_frame;
  assign send_byte = (state == RESPOND && line_free) || (state == SEND && send_index != 3'd0);

  always_comb begin
    case (send_index)
      3'd0: response_byte = 8'h00;
      3'd1: response_byte = {1'b1, 4'b0000, response_status, write_held};
      3'd2: response_byte = address_held[15:8];
      3'd3: response_byte = address_held[7:0];
      3'd4: response_byte = data_held[31:24];
      3'd5: response_byte = data_held[23:16];
      3'd6: response_byte = data_held[15:8];
      default: response_byte = data_held[7:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= forward_byte || send_byte;
    end
  end

  fbrx_clock_gate u_gate_output (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (forward_byte || send_byte || ring_out_frame),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
    end else if (send_byte) begin
      ring_out_data <= response_byte;
    end else if (forward_byte) begin
      ring_out_data <= forward_data;
    end else begin
      ring_out_data <= 8'h00;
    end
  end

  // held request, no reset so that a ring reset cannot change a word the core may be copying
  always_ff @(posedge ring_clk) begin
    if (head_take) begin
      write_held <= ring_in_data[0];
    end
  end

  assign load_address = state == RECEIVE && ring_in_frame && (in_count == 4'd2 || in_count == 4'd3);
  assign load_data = state == RECEIVE && ring_in_frame && in_count >= 4'd4 && in_count <= 4'd7;

  fbrx_clock_gate u_gate_address (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (load_address),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_held <= {address_held[7:0], ring_in_data};
  end

  // the data word carries the write data out and the read data back
  fbrx_clock_gate u_gate_data (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (load_data || finish),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (finish) begin
      data_held <= finish_data;
    end else begin
      data_held <= {data_held[23:0], ring_in_data};
    end
  end

  // access outcome
  assign node_access = address_held == NODE_STATUS_ADDRESS;
  assign node_clear = state == EXECUTE && node_access && write_held && data_held[0];

  // core register map, so that an unmapped address gets status 3 even while the core is in reset
  always_comb begin
    case (address_held[15:8])
      8'h00: begin
        case (address_held[7:0])
          8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06: core_mapped = 1'b1;
          8'h08, 8'h09, 8'h0A, 8'h0B: core_mapped = 1'b1;
          8'h10, 8'h15: core_mapped = 1'b1;
          8'h18, 8'h19, 8'h1A, 8'h1B: core_mapped = 1'b1;
          default: core_mapped = 1'b0;
        endcase
      end
      8'h10, 8'h11, 8'h20: core_mapped = 1'b1;
      default: core_mapped = 1'b0;
    endcase
  end

  always_comb begin
    finish = 1'b0;
    finish_status = STATUS_DONE;
    finish_data = 32'd0;
    if (state == EXECUTE) begin
      if (node_access) begin
        finish = 1'b1;
        if (!write_held) begin
          finish_data = {30'd0, core_reset_sync, reset_seen};
        end
      end else if (!core_mapped) begin
        finish = 1'b1;
        finish_status = STATUS_NO_ACCESS;
      end else if (core_reset_sync) begin
        finish = 1'b1;
        finish_status = STATUS_IN_RESET;
      end
    end else if (state == WAIT_ACK) begin
      if (core_reset_sync) begin
        finish = 1'b1;
        finish_status = STATUS_IN_RESET;
      end else if (ack_sync) begin
        finish = 1'b1;
        finish_status = cross_status;
        finish_data = cross_rdata;
      end
    end
  end

  // node state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      send_index <= 3'd0;
      response_status <= STATUS_DONE;
    end else begin
      if (finish) begin
        response_status <= finish_status;
      end

      if (send_byte) begin
        send_index <= send_index + 3'd1;
      end

      case (state)
        IDLE: begin
          if (head_take) begin
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (!ring_in_frame && in_count == 4'd8) begin
            state <= EXECUTE;
          end else if (!ring_in_frame || in_count == 4'd8) begin
            state <= IDLE;
          end
        end

        // the request rises only once the acknowledge of an earlier transfer has fallen
        EXECUTE: begin
          if (finish) begin
            state <= RESPOND;
          end else if (!ack_sync) begin
            cross_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (finish) begin
            cross_req <= 1'b0;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (line_free) begin
            state <= SEND;
          end
        end

        default: begin
          if (send_index == 3'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // node status, bit 0 set by ring reset and by every core reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= core_reset_sync || (reset_seen && !node_clear);
    end
  end

endmodule
