`timescale 1ns/1ps

module fbrx_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       rst_n,
  input  logic       checks_on,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int RESPONSE_LIMIT = 48;
  localparam logic [15:0] NODE_STATUS = 16'hFF00;

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   length;
    logic [31:0]  first_edge;
    logic [31:0]  reset_low_edges;
  } frame_t;

  int unsigned edge_count = 0;
  int unsigned reset_low_edges = 0;
  int unsigned core_reset_events = 0;
  int unsigned sent_first_edge = 0;
  int unsigned sent_last_edge = 0;
  int unsigned low_before_last = 0;
  int errors = 0;
  int fastest = RESPONSE_LIMIT;
  int slowest = 0;

  logic         collecting = 1'b0;
  logic [127:0] collect_data = '0;
  logic [7:0]   collect_length = '0;
  logic [31:0]  collect_first = '0;
  logic [31:0]  collect_reset_low = '0;
  frame_t       frames[$];

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void fail(input string text);
    $display("BENCH FAIL ring: %s (ring edge %0d, %0.1f ns)", text, edge_count, $realtime);
    errors++;
  endfunction

  always @(negedge rst_n) core_reset_events++;

  // frame monitor
  always @(posedge ring_clk) begin
    edge_count++;
    if (!rst_n)
      reset_low_edges++;
    if (!checks_on) begin
      collecting = 1'b0;
      frames.delete();
    end else if (!ring_rst_n) begin
      if (ring_out_frame)
        fail("ring_out_frame high while ring_rst_n is low");
      collecting = 1'b0;
    end else if (ring_out_frame) begin
      if (!collecting) begin
        collecting = 1'b1;
        collect_data = '0;
        collect_length = '0;
        collect_first = edge_count;
        collect_reset_low = reset_low_edges;
      end
      collect_data = {collect_data[119:0], ring_out_data};
      collect_length = collect_length + 8'd1;
    end else if (collecting) begin
      frames.push_back('{collect_data, collect_length, collect_first, collect_reset_low});
      collecting = 1'b0;
    end
  end

  // bytes most significant first, in data[8*length-1:0]
  task automatic send(input logic [127:0] data, input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        sent_first_edge = edge_count + 1;
      if (i == length - 1)
        low_before_last = reset_low_edges;
      ring_in_frame = 1'b1;
      ring_in_data = data[8*(length-1-i) +: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    sent_last_edge = sent_first_edge + length - 1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // a frame that was not asked for is an error
  task automatic expect_quiet(input string where);
    while (frames.size() > 0) begin
      frame_t frame = frames.pop_front();
      fail($sformatf("unexpected frame of %0d bytes (%h) %s", frame.length, frame.data, where));
    end
  endtask

  task automatic discard();
    while (frames.size() > 0) begin
      frame_t frame = frames.pop_front();
      $display("note: fragment of %0d bytes (%h) left the node", frame.length, frame.data);
    end
  endtask

  // wait for the next complete frame
  task automatic receive(input int limit, output logic got, output frame_t frame);
    int waited = 0;
    got = 1'b0;
    frame = '0;
    while (frames.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (frames.size() > 0) begin
      frame = frames.pop_front();
      got = 1'b1;
    end
  endtask

  // one register access, with bytes 0 to 7 of the answer in response
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic responded, output logic [63:0] response);
    int unsigned low_at_start;
    int unsigned events_at_start;
    frame_t frame;
    logic got;
    expect_quiet("before a request");
    low_at_start = reset_low_edges;
    events_at_start = core_reset_events;
    send({8'h00, 7'h00, write, address, data}, 8);
    receive(RESPONSE_LIMIT + 10, got, frame);
    responded = got;
    response = frame.data[63:0];
    if (!got)
      return;
    if (frame.length != 8) begin
      fail($sformatf("response of %0d bytes to %s of %h", frame.length, access_name(write), address));
      return;
    end
    if (frame.first_edge - sent_last_edge > RESPONSE_LIMIT)
      fail($sformatf("response to %h came %0d ring cycles after the request", address, frame.first_edge - sent_last_edge));
    if (frame.first_edge - sent_last_edge < fastest)
      fastest = frame.first_edge - sent_last_edge;
    if (frame.first_edge - sent_last_edge > slowest)
      slowest = frame.first_edge - sent_last_edge;
    if (response[63:56] != 8'h00 || response[55] != 1'b1 || response[54:51] != 4'h0 || response[48] != write)
      fail($sformatf("response header %h %h to a %s of %h", response[63:56], response[55:48], access_name(write), address));
    if (response[47:32] != address)
      fail($sformatf("response echoes address %h, request had %h", response[47:32], address));
    if (write && response[31:0] != 32'h0)
      fail($sformatf("write response to %h carries data %h", address, response[31:0]));

    // status against the core reset seen by this access
    if (address != NODE_STATUS) begin
      if (frame.reset_low_edges - low_before_last == frame.first_edge - sent_last_edge + 1 && response[50:49] != 2'd2)
        fail($sformatf("access to %h made entirely in core reset answered status %0d", address, response[50:49]));
      if (frame.reset_low_edges == low_at_start && core_reset_events == events_at_start && response[50:49] == 2'd2)
        fail($sformatf("access to %h answered status 2 with the core out of reset", address));
    end else if (response[50:49] == 2'd2) begin
      fail("NODE_STATUS access answered status 2");
    end
  endtask

  // forwarding and dropping rules of the node, checked on frames that leave the core alone
  task automatic check_frame(input string name, input logic [127:0] data, input int length, input logic [127:0] forwarded);
    frame_t frame;
    logic got;
    expect_quiet("before a forwarding check");
    send(data, length);
    receive(RESPONSE_LIMIT, got, frame);
    if (!got)
      fail($sformatf("%s: nothing forwarded", name));
    else if (frame.length != length || frame.data != forwarded)
      fail($sformatf("%s: forwarded %0d bytes %h, expected %0d bytes %h", name, frame.length, frame.data, length, forwarded));
    else if (frame.first_edge != sent_first_edge + 2)
      fail($sformatf("%s: forwarded with a delay of %0d ring cycles", name, frame.first_edge - sent_first_edge));
    idle(RESPONSE_LIMIT);
    expect_quiet($sformatf("after %s", name));
  endtask

  task automatic frame_checks(output logic [31:0] id);
    frame_t frame;
    logic got;
    logic responded;
    logic [63:0] response;

    check_frame("hop count 3", 64'h03_00_1234_DEADBEEF, 8, 64'h02_00_1234_DEADBEEF);
    check_frame("response frame", 64'h00_85_0001_01020304, 8, 64'h00_85_0001_01020304);
    check_frame("short response frame", 40'h00_83_FF00_55, 5, 40'h00_83_FF00_55);
    check_frame("long response frame", 88'h00_81_0002_11223344_556677, 11, 88'h00_81_0002_11223344_556677);

    // short request for this node, never answered
    expect_quiet("before a short request");
    send(40'h00_00_0000_00, 5);
    receive(RESPONSE_LIMIT + 10, got, frame);
    if (got && (frame.length != 5 || frame.data[39:0] != 40'h00_00_0000_00))
      fail($sformatf("short request gave a frame of %0d bytes %h", frame.length, frame.data));
    idle(8);
    expect_quiet("after a short request");

    // second request while the first is answered
    send(64'h00_00_0000_00000000, 8);
    idle(1);
    send(64'h00_00_FF00_00000000, 8);
    receive(RESPONSE_LIMIT + 10, got, frame);
    if (!got || frame.data[47:32] != 16'h0000)
      fail("no response to the first of two requests sent back to back");
    else
      id = frame.data[31:0];
    idle(RESPONSE_LIMIT + 10);
    expect_quiet("after a request sent while the node was answering");

    // frame arriving while the response is sent
    send(64'h00_00_0000_00000000, 8);
    while (!collecting && frames.size() == 0)
      @(negedge ring_clk);
    send(64'h01_00_0000_00000000, 8);
    receive(RESPONSE_LIMIT, got, frame);
    if (!got || frame.length != 8 || frame.data[63:0] != {16'h0080, 16'h0000, id})
      fail($sformatf("response overlapped by an incoming frame is %0d bytes %h", frame.length, frame.data));
    idle(RESPONSE_LIMIT);
    expect_quiet("after a frame that arrived during a response");

    access(1'b0, 16'h0000, 32'h0, responded, response);
    if (!responded || response[50:49] != 2'd0 || response[31:0] != id)
      fail($sformatf("ID read after the forwarding checks gave %h", response));
  endtask

endmodule
