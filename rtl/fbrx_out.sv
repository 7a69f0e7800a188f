module fbrx_out #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        out_valid,
  input  logic [1:0]  out_lane,
  input  logic [4:0]  out_stream,
  input  logic [5:0]  out_k,
  input  logic        out_last,
  input  logic [31:0] out_value,
  input  logic        out_channel,
  input  logic        out_trailer,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        stall_port
);

  localparam int SKID = 4;

  // even results wait for their odd partner, one per lane
  logic [32:0] even [4];
  logic [31:0] even_value;
  logic        even_channel;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_even
    logic        clk_even;
    logic [32:0] value;

    fbrx_clock_gate u_gate_even (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (out_valid && !out_trailer && !out_k[0] && out_lane == 2'(lane)),
      .test_mode (test_mode),
      .gated_clk (clk_even)
    );

    always_ff @(posedge clk_even or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {out_channel, out_value};
      end
    end

    assign even[lane] = value;
  end

  for (genvar lane = LANES; lane < 4; lane++) begin : gen_no_lane
    assign even[lane] = '0;
  end

  assign even_value = even[out_lane][31:0];
  assign even_channel = even[out_lane][32];

  // beat
  logic        beat_valid;
  logic [72:0] beat;

  assign beat_valid = out_valid && (out_trailer || out_k[0]);

  always_comb begin
    if (out_trailer) begin
      beat = {1'b1, 3'b100, out_stream, 32'h0000_0000, out_value};
    end else begin
      beat = {out_last, 1'b0, out_channel, even_channel, out_stream, out_value, even_value};
    end
  end

  // output register with the skid buffer behind it
  logic [72:0]           skid [SKID];
  logic [1:0]            skid_write;
  logic [1:0]            skid_read;
  logic [$clog2(SKID):0] skid_count;
  logic [72:0]           port;
  logic                  accepted;
  logic                  port_free;
  logic                  skid_pop;
  logic                  skid_push;
  logic                  port_load;
  logic                  clk_port;
  logic                  clk_pointers;

  assign accepted = m_axis_tvalid && m_axis_tready;
  assign port_free = !m_axis_tvalid || accepted;
  assign skid_pop = port_free && skid_count != 0;
  assign skid_push = beat_valid && !(port_free && skid_count == 0);
  assign port_load = port_free && (skid_count != 0 || beat_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (port_free) begin
      m_axis_tvalid <= skid_count != 0 || beat_valid;
    end
  end

  fbrx_clock_gate u_gate_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (port_load),
    .test_mode (test_mode),
    .gated_clk (clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      port <= '0;
    end else begin
      port <= skid_count != 0 ? skid[skid_read] : beat;
    end
  end

  fbrx_clock_gate u_gate_pointers (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_push || skid_pop),
    .test_mode (test_mode),
    .gated_clk (clk_pointers)
  );

  always_ff @(posedge clk_pointers or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      skid_write <= skid_write + 2'(skid_push);
      skid_read <= skid_read + 2'(skid_pop);
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  for (genvar entry = 0; entry < SKID; entry++) begin : gen_skid
    logic        clk_entry;
    logic [72:0] value;

    fbrx_clock_gate u_gate_entry (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (skid_push && skid_write == 2'(entry)),
      .test_mode (test_mode),
      .gated_clk (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= beat;
      end
    end

    assign skid[entry] = value;
  end

  assign m_axis_tlast = port[72];
  assign m_axis_tuser = port[71:64];
  assign m_axis_tdata = port[63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_port <= 1'b0;
    end else begin
      stall_port <= (m_axis_tvalid && !m_axis_tready) || skid_count != 0;
    end
  end

  // checks
  property skid_never_overflows;
    @(posedge clk) disable iff (!rst_n)
    skid_push |-> 32'(skid_count) < SKID || skid_pop;
  endproperty

  property beat_held_until_accepted;
    @(posedge clk) disable iff (!rst_n)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(port));
  endproperty

  assert property (skid_never_overflows);
  assert property (beat_held_until_accepted);

endmodule
