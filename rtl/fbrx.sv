module fbrx #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STREAMS = 8 * LANES;

  // chains are stitched in the netlist
  assign scan_out = '0;

  logic rst_sync_n;
  logic ring_rst_sync_n;

  fbrx_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  fbrx_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // stall chain
  logic stall_port;
  logic stall_mid;

  // configuration
  logic [95:0] active_bandwidth;
  logic [7:0]  active_burst_length;
  logic [2:0]  active_pilot_phase;
  logic        active_pilot_parity;
  logic [7:0]  symbol_index;
  logic        symbol_started;
  logic        symbol_first_after_apply;

  // intake events
  logic start_accept;
  logic symbol_start;
  logic framing_error;
  logic dropped_beat;
  logic symbol_done;

  // memory requests
  logic        mem_req_valid;
  logic        mem_req_write;
  logic        mem_req_target;
  logic [8:0]  mem_req_address;
  logic [31:0] mem_req_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;

  // ring crossing
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_address;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [1:0]  cross_status;
  logic [31:0] cross_rdata;
  logic        core_in_reset;

  // window and fold
  logic [2:0]         window_group;
  logic [8*LANES-1:0] group_write_position;
  logic [8*LANES-1:0] group_arrivals;
  logic               fold_done;
  logic [2:0]         fold_group;
  logic [LANES-1:0]   fold_lanes;

  // bank writes from the intake
  logic [LANES-1:0]    wr_valid;
  logic [10*LANES-1:0] wr_address;
  logic [LANES-1:0]    wr_half;
  logic [32*LANES-1:0] wr_data;
  logic [LANES-1:0]    wr_taken;
  logic                clear_valid;
  logic [9:0]          clear_address;

  // lane control
  logic               lane_read;
  logic               lane_fold;
  logic               lane_mac;
  logic               lane_first;
  logic               lane_last;
  logic [7:0]         lane_offset;
  logic [5:0]         lane_y_index;
  logic [2:0]         lane_group;
  logic [2:0]         lane_code;
  logic [LANES-1:0]   lane_part;
  logic [8*LANES-1:0] lane_window;

  // coefficient reads
  logic       coef_read;
  logic       coef_target;
  logic [8:0] coef_address;
  logic       coef_reference;

  logic [31:0] broadcast_west;
  logic [31:0] broadcast_east;

  // pass context and results
  logic               pass_begin;
  logic [LANES-1:0]   pass_lanes;
  logic [5*LANES-1:0] pass_streams;
  logic [2:0]         pass_n_code;
  logic               pass_sync;
  logic               pass_pilot;
  logic               pass_parity;
  logic               pass_freq;
  logic               pass_first;
  logic               pass_end;
  logic                result_valid;
  logic [5:0]          result_k;
  logic [32*LANES-1:0] result_z;
  logic [31:0]         result_ref;
  logic                result_channel;
  logic       trailer_start;
  logic [4:0] trailer_stream;
  logic       trailer_done;
  logic       clear_done;

  // pilot to output
  logic        out_valid;
  logic [1:0]  out_lane;
  logic [4:0]  out_stream;
  logic [5:0]  out_k;
  logic        out_last;
  logic [31:0] out_value;
  logic        out_channel;
  logic        out_trailer;

  fbrx_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk                      (clk),
    .rst_n                    (rst_sync_n),
    .test_mode                (test_mode),
    .stall_mid                (stall_mid),
    .s_axis_tdata             (s_axis_tdata),
    .s_axis_tuser             (s_axis_tuser),
    .s_axis_tvalid            (s_axis_tvalid),
    .s_axis_tready            (s_axis_tready),
    .active_bandwidth         (active_bandwidth[3*STREAMS-1:0]),
    .symbol_first_after_apply (symbol_first_after_apply),
    .pilot_clear_done         (clear_done),
    .symbol_done              (symbol_done),
    .start_accept             (start_accept),
    .symbol_start             (symbol_start),
    .framing_error            (framing_error),
    .dropped_beat             (dropped_beat),
    .window_group             (window_group),
    .group_write_position     (group_write_position),
    .group_arrivals           (group_arrivals),
    .fold_done                (fold_done),
    .fold_group               (fold_group),
    .fold_lanes               (fold_lanes),
    .wr_valid                 (wr_valid),
    .wr_address               (wr_address),
    .wr_half                  (wr_half),
    .wr_data                  (wr_data),
    .wr_taken                 (wr_taken),
    .clear_valid              (clear_valid),
    .clear_address            (clear_address)
  );

  fbrx_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .test_mode            (test_mode),
    .stall_port           (stall_port),
    .stall_mid            (stall_mid),
    .symbol_start         (symbol_start),
    .active_bandwidth     (active_bandwidth[3*STREAMS-1:0]),
    .active_burst_length  (active_burst_length),
    .active_pilot_phase   (active_pilot_phase),
    .active_pilot_parity  (active_pilot_parity),
    .symbol_index         (symbol_index),
    .symbol_done          (symbol_done),
    .window_group         (window_group),
    .group_write_position (group_write_position),
    .group_arrivals       (group_arrivals),
    .fold_done            (fold_done),
    .fold_group           (fold_group),
    .fold_lanes           (fold_lanes),
    .lane_read            (lane_read),
    .lane_fold            (lane_fold),
    .lane_mac             (lane_mac),
    .lane_first           (lane_first),
    .lane_last            (lane_last),
    .lane_offset          (lane_offset),
    .lane_y_index         (lane_y_index),
    .lane_group           (lane_group),
    .lane_code            (lane_code),
    .lane_part            (lane_part),
    .lane_window          (lane_window),
    .coef_read            (coef_read),
    .coef_target          (coef_target),
    .coef_address         (coef_address),
    .coef_reference       (coef_reference),
    .pass_begin           (pass_begin),
    .pass_lanes           (pass_lanes),
    .pass_streams         (pass_streams),
    .pass_n_code          (pass_n_code),
    .pass_sync            (pass_sync),
    .pass_pilot           (pass_pilot),
    .pass_parity          (pass_parity),
    .pass_freq            (pass_freq),
    .pass_first           (pass_first),
    .pass_end             (pass_end),
    .result_valid         (result_valid),
    .result_k             (result_k),
    .result_channel       (result_channel),
    .trailer_start        (trailer_start),
    .trailer_stream       (trailer_stream),
    .trailer_done         (trailer_done)
  );

  fbrx_coef u_coef (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .stall_mid       (stall_mid),
    .read            (coef_read),
    .read_target     (coef_target),
    .read_address    (coef_address),
    .read_reference  (coef_reference),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_target  (mem_req_target),
    .mem_req_address (mem_req_address),
    .mem_req_wdata   (mem_req_wdata),
    .mem_done        (mem_done),
    .mem_rdata       (mem_rdata),
    .broadcast_west  (broadcast_west),
    .broadcast_east  (broadcast_east),
    .result_ref      (result_ref)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [31:0] broadcast_word;

    assign broadcast_word = i < LANES / 2 ? broadcast_west : broadcast_east;

    fbrx_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .test_mode      (test_mode),
      .stall_mid      (stall_mid),
      .ctl_read       (lane_read),
      .ctl_fold       (lane_fold),
      .ctl_mac        (lane_mac),
      .ctl_first      (lane_first),
      .ctl_last       (lane_last),
      .ctl_offset     (lane_offset),
      .ctl_y_index    (lane_y_index),
      .ctl_group      (lane_group),
      .ctl_code       (lane_code),
      .ctl_part       (lane_part),
      .ctl_window     (lane_window),
      .broadcast_word (broadcast_word),
      .wr_valid       (wr_valid[i]),
      .wr_address     (wr_address[10*i +: 10]),
      .wr_half        (wr_half[i]),
      .wr_data        (wr_data[32*i +: 32]),
      .wr_taken       (wr_taken[i]),
      .clear_valid    (clear_valid),
      .clear_address  (clear_address),
      .result_z       (result_z[32*i +: 32])
    );

    // the word read from the coefficient store at edge r is in the operand
    // register after edge r + 3
    property broadcast_latency;
      @(posedge clk) disable iff (!rst_sync_n)
      ($past(u_coef.access_pipeline && !u_coef.frozen, 4) && $past(!u_coef.frozen, 3) && $past(!u_coef.frozen, 2)
       && $past(gen_lane[i].u_lane.capture_mac && !gen_lane[i].u_lane.frozen, 1))
      |-> {gen_lane[i].u_lane.operand_b_imag, gen_lane[i].u_lane.operand_b_real}
          == ($past(u_coef.access_target, 4) ? $past(u_coef.twiddles_read_data, 3) : {16'h0000, $past(u_coef.taps_read_data[15:0], 3)});
    endproperty

    assert property (broadcast_latency);
  end

  fbrx_pilot #(
    .LANES (LANES)
  ) u_pilot (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .test_mode      (test_mode),
    .stall_mid      (stall_mid),
    .pass_begin     (pass_begin),
    .pass_lanes     (pass_lanes),
    .pass_streams   (pass_streams),
    .pass_n_code    (pass_n_code),
    .pass_sync      (pass_sync),
    .pass_pilot     (pass_pilot),
    .pass_parity    (pass_parity),
    .pass_freq      (pass_freq),
    .pass_first     (pass_first),
    .pass_end       (pass_end),
    .result_valid   (result_valid),
    .result_k       (result_k),
    .result_z       (result_z),
    .result_ref     (result_ref),
    .result_channel (result_channel),
    .trailer_start  (trailer_start),
    .trailer_stream (trailer_stream),
    .trailer_done   (trailer_done),
    .clear_done     (clear_done),
    .out_valid      (out_valid),
    .out_lane       (out_lane),
    .out_stream     (out_stream),
    .out_k          (out_k),
    .out_last       (out_last),
    .out_value      (out_value),
    .out_channel    (out_channel),
    .out_trailer    (out_trailer)
  );

  fbrx_out #(
    .LANES (LANES)
  ) u_out (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .out_valid     (out_valid),
    .out_lane      (out_lane),
    .out_stream    (out_stream),
    .out_k         (out_k),
    .out_last      (out_last),
    .out_value     (out_value),
    .out_channel   (out_channel),
    .out_trailer   (out_trailer),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stall_port    (stall_port)
  );

  fbrx_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                      (clk),
    .rst_n                    (rst_sync_n),
    .test_mode                (test_mode),
    .start_accept             (start_accept),
    .framing_error            (framing_error),
    .dropped_beat             (dropped_beat),
    .mem_done                 (mem_done),
    .mem_rdata                (mem_rdata),
    .active_bandwidth         (active_bandwidth),
    .active_burst_length      (active_burst_length),
    .active_pilot_phase       (active_pilot_phase),
    .active_pilot_parity      (active_pilot_parity),
    .symbol_index             (symbol_index),
    .symbol_started           (symbol_started),
    .symbol_first_after_apply (symbol_first_after_apply),
    .mem_req_valid            (mem_req_valid),
    .mem_req_write            (mem_req_write),
    .mem_req_target           (mem_req_target),
    .mem_req_address          (mem_req_address),
    .mem_req_wdata            (mem_req_wdata),
    .cross_req                (cross_req),
    .cross_write              (cross_write),
    .cross_address            (cross_address),
    .cross_wdata              (cross_wdata),
    .cross_ack                (cross_ack),
    .cross_status             (cross_status),
    .cross_rdata              (cross_rdata),
    .core_in_reset            (core_in_reset)
  );

  fbrx_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_address  (cross_address),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_status   (cross_status),
    .cross_rdata    (cross_rdata),
    .core_in_reset  (core_in_reset)
  );

endmodule
