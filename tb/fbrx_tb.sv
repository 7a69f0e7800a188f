`timescale 1ns/1ps

module fbrx_tb;

  localparam int SCRIPT_WORDS = 1 << 20;
  localparam int EXPECTED_WORDS = 1 << 18;
  localparam logic [63:0] NO_COMMAND = '1;
  localparam logic [72:0] NO_BEAT = '1;
  localparam int CLEAR_CYCLES = 1024;
  localparam int STALL_EDGES = 4;
  localparam int PROGRESS_LIMIT = 200_000;
  localparam int TAIL_CYCLES = 1000;
  localparam int MISMATCH_LIMIT = 8;

  localparam logic [7:0] BEAT = 8'h01;
  localparam logic [7:0] RING_WRITE = 8'h02;
  localparam logic [7:0] RING_READ = 8'h03;
  localparam logic [7:0] WAIT_CYCLES = 8'h04;
  localparam logic [7:0] CORE_RESET = 8'h05;
  localparam logic [7:0] RING_RESET = 8'h06;
  localparam logic [7:0] WAIT_BEATS = 8'h07;
  localparam logic [7:0] WAIT_IDLE = 8'h08;
  localparam logic [7:0] MARK = 8'h09;
  localparam logic [7:0] END = 8'h0F;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] NODE_STATUS = 16'hFF00;

  typedef enum logic [1:0] {READY_ALWAYS, READY_RANDOM, READY_WAIT_VALID, READY_HOLD_LOW} ready_t;

  // run options
  string case_name = "workload";
  string case_root = "tests/cases";
  string ready_name = "always";
  string figure_name = "";
  ready_t ready_mode = READY_ALWAYS;
  int hold_cycles = 0;
  int stalled_needed = 0;
  int bypass_trials = 0;
  int seed = 0;
  bit gaps = 1'b0;
  real period_ns = 9.708;
  real ring_phase_ns = 0.0;

  logic [63:0] script [SCRIPT_WORDS];
  logic [72:0] expected [EXPECTED_WORDS];
  int script_length = 0;
  int script_index = 0;
  int expected_count = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic [5:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_mark = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  fbrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  logic checks_on = 1'b0;

  fbrx_ring_host host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // bench state
  int errors = 0;
  logic finished = 1'b0;
  int mismatches = 0;
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;
  int received = 0;
  int accepted = 0;
  int since_release = CLEAR_CYCLES + 1;
  int refused_edges = 0;
  int quiet_cycles = 0;
  int frozen_edges = 0;
  int stalled_accesses = 0;
  logic [38:0] beats[$];
  logic mark_next = 1'b0;
  logic s_taken = 1'b0;
  logic m_taken = 1'b0;
  logic m_refused = 1'b0;
  logic [72:0] m_held = '0;
  logic s_tready_settled = 1'b0;
  logic [73:0] m_settled = '0;
  logic settled_valid = 1'b0;
  logic [31:0] source_state = 32'h1;
  logic [31:0] sink_state = 32'h2;
  logic [31:0] reset_state = 32'h3;
  int ready_run = 0;
  int hold_count = 0;
  logic hold_started = 1'b0;
  logic mark_armed = 1'b0;
  logic mark_started = 1'b0;
  int mark_target = 0;
  longint unsigned mark_start = 0;
  logic shadow_valid = 1'b0;
  logic [15:0] shadow_address = '0;
  logic [31:0] shadow_data = '0;
  logic [31:0] id_value = '0;

  // xorshift as a pure function, because Verilator loses the result of one with an inout argument
  function automatic logic [31:0] shuffle(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic void fail(input string text);
    $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", text, cycle, $realtime);
    errors++;
  endfunction

  function automatic string beat_text(input logic [72:0] beat);
    return $sformatf("tlast %b tuser %02h (stream %0d kind %0d) tdata %016h",
                     beat[72], beat[71:64], beat[68:64], beat[71:69], beat[63:0]);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ring_phase_ns = real'((seed * 7919) % 40000) / 1000.0;
    #(ring_phase_ns);
    forever #20 ring_clk = ~ring_clk;
  end

  // sample port source
  always @(negedge clk) begin
    logic [31:0] gap;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_taken) begin
      source_state = shuffle(source_state);
      gap = source_state;
      if (beats.size() > 0 && !(gaps && gap[1:0] == 2'd0)) begin
        {s_mark, s_axis_tuser, s_axis_tdata} <= beats.pop_front();
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    s_tready_settled <= s_axis_tready;
    m_settled <= {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    settled_valid <= rst_n;
  end

  // result port sink
  always @(negedge clk) begin
    logic [31:0] draw;
    sink_state = shuffle(sink_state);
    draw = sink_state;
    case (ready_mode)
      READY_ALWAYS:
        m_axis_tready <= 1'b1;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          m_axis_tready <= draw[0];
          ready_run <= draw[4:1];
        end else begin
          ready_run <= ready_run - 1;
        end
      end
      READY_WAIT_VALID:
        m_axis_tready <= m_refused && m_axis_tvalid && draw[0];
      READY_HOLD_LOW:
        m_axis_tready <= hold_started && hold_count >= hold_cycles;
    endcase
  end

  // port monitor and checks
  always @(posedge clk) begin
    logic [72:0] beat;
    cycle++;
    s_taken = s_axis_tvalid && s_axis_tready;
    m_taken = m_axis_tvalid && m_axis_tready;
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (checks_on) begin
      if (settled_valid && rst_n) begin
        if (s_axis_tready !== s_tready_settled)
          fail("s_axis_tready changed between clock edges");
        if ({m_axis_tvalid, beat} !== m_settled)
          fail("m_axis outputs changed between clock edges");
      end

      // reset and memory clear
      if (!rst_n) begin
        since_release = 0;
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready not low while rst_n is low");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid not low while rst_n is low");
      end else if (since_release < CLEAR_CYCLES) begin
        since_release++;
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high %0d cycles after reset, during the memory clear", since_release));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid high %0d cycles after reset, during the memory clear", since_release));
      end

      // valid held with stable payload until taken
      if (m_refused && rst_n && (m_axis_tvalid !== 1'b1 || beat !== m_held))
        fail($sformatf("refused beat changed or withdrawn: held %s, now valid %b %s", beat_text(m_held), m_axis_tvalid, beat_text(beat)));

      // freeze after a refused beat
      refused_edges = (m_axis_tvalid && !m_axis_tready) ? refused_edges + 1 : 0;
      if (refused_edges > STALL_EDGES) begin
        frozen_edges++;
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high %0d edges into a refused beat", refused_edges - 1));
      end

      if (s_taken) begin
        accepted++;
        last_progress = cycle;
        if (mark_armed && s_mark) begin
          mark_armed = 1'b0;
          mark_started = 1'b1;
          mark_start = cycle;
        end
      end

      if (m_taken) begin
        last_progress = cycle;
        if (received >= expected_count) begin
          fail($sformatf("beat %0d beyond the %0d expected: %s", received, expected_count, beat_text(beat)));
        end else if (beat !== expected[received]) begin
          mismatches++;
          if (mismatches <= MISMATCH_LIMIT)
            $display("mismatch at beat %0d: expected %s, received %s", received, beat_text(expected[received]), beat_text(beat));
        end
        if (mark_started && received == mark_target) begin
          mark_started = 1'b0;
          $display("FIGURE symbol_cycles %0d", cycle - mark_start);
          if (figure_name != "")
            $display("FIGURE %s %0d", figure_name, cycle - mark_start);
        end
        received++;
      end

      if (ready_mode == READY_HOLD_LOW && rst_n && m_axis_tvalid)
        hold_started = 1'b1;
      if (hold_started && hold_count < hold_cycles)
        hold_count++;

      quiet_cycles = m_axis_tvalid ? 0 : quiet_cycles + 1;
    end

    m_refused = m_axis_tvalid && !m_axis_tready;
    m_held = beat;

    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles, %0d of %0d beats received", PROGRESS_LIMIT, received, expected_count));
      end_run();
    end
    if (errors + host.errors > 0 || mismatches > MISMATCH_LIMIT)
      end_run();
  end

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (mismatches > 0)
      $display("BENCH FAIL: %0d beats differ from %s/%s/expected.hex", mismatches, case_root, case_name);
    if (errors + host.errors + mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d ring errors, %0d mismatches", errors, host.errors, mismatches);
    $finish;
  endtask

  // ring accesses
  task automatic ring_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic responded, output logic [1:0] status, output logic [31:0] read_data);
    logic [63:0] response;
    longint unsigned start = cycle;
    host.access(write, address, data, responded, response);
    status = response[50:49];
    read_data = response[31:0];
    last_progress = cycle;
    if (responded && refused_edges > 0 && refused_edges >= cycle - start)
      stalled_accesses++;
  endtask

  task automatic ring_command(input logic [63:0] command);
    logic write;
    logic responded;
    logic [1:0] status;
    logic [31:0] read_data;
    write = command[63:56] == RING_WRITE;
    ring_access(write, command[47:32], write ? command[31:0] : 32'h0, responded, status, read_data);
    if (!responded)
      fail($sformatf("no response to %s of %h", host.access_name(write), command[47:32]));
    else if (status != command[49:48])
      fail($sformatf("%s of %h answered status %0d, expected %0d", host.access_name(write), command[47:32], status, command[49:48]));
    else if (!write && command[52] && read_data != command[31:0])
      fail($sformatf("read of %h gave %h, expected %h", command[47:32], read_data, command[31:0]));
    if (write && command[49:48] == 2'd0 && (command[47:32] == 16'h0005 || command[47:32][15:2] == 14'h0002)) begin
      shadow_valid = 1'b1;
      shadow_address = command[47:32];
      shadow_data = command[31:0];
    end
  endtask

  task automatic check_after_reset(input string which, input logic [15:0] address, input logic [31:0] value, input logic lenient);
    logic responded;
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b0, address, 32'h0, responded, status, read_data);
    if (!responded && lenient) begin
      $display("note: the read of %h in the first ring cycle after the %s reset was not answered; repeated", address, which);
      host.discard();
      ring_access(1'b0, address, 32'h0, responded, status, read_data);
    end
    if (!responded || status != 2'd0 || read_data != value)
      fail($sformatf("read of %h after the %s reset: responded %b status %0d data %h, expected %h",
                     address, which, responded, status, read_data, value));
    ring_access(1'b0, NODE_STATUS, 32'h0, responded, status, read_data);
    if (!responded || status != 2'd0 || read_data != 32'h1)
      fail($sformatf("NODE_STATUS after the %s reset: responded %b status %0d data %h, expected 1", which, responded, status, read_data));
  endtask

  task automatic draw_timing(input int span, input int low, output int offset, output real fraction);
    reset_state = shuffle(reset_state);
    offset = int'(reset_state % span) + low;
    reset_state = shuffle(reset_state);
    fraction = real'(reset_state % 40000) / 1000.0;
  endtask

  // scripted core reset, mid-traffic and with its own hold
  task automatic core_reset(input int hold, input int resume);
    int offset;
    real fraction;

    while (beats.size() > 0 || s_axis_tvalid)
      @(posedge clk);
    draw_timing(40, 0, offset, fraction);
    #(fraction / 4.0);
    rst_n = 1'b0;
    if (received > resume)
      fail($sformatf("%0d beats received before the core reset, more than the %0d that precede it", received, resume));
    received = resume;
    mark_armed = 1'b0;
    mark_next = 1'b0;
    mark_started = 1'b0;
    repeat (hold) @(posedge clk);
    #(fraction / 8.0);
    rst_n = 1'b1;
    check_after_reset("core", shadow_valid ? shadow_address : ID, shadow_valid ? 32'h0 : id_value, 1'b0);
    shadow_valid = 1'b0;
    core_reset_in_window();
  endtask

  // a second core reset of the bench's own, placed around the handshake of a ring access
  task automatic core_reset_in_window();
    logic write;
    logic [15:0] address;
    logic responded;
    logic [1:0] status;
    logic [31:0] read_data;
    int offset;
    real fraction;

    draw_timing(13, -4, offset, fraction);
    write = reset_state[20];
    address = write ? 16'h0005 : ID;
    fork
      begin
        ring_access(write, address, 32'h0000_1234, responded, status, read_data);
        if (!responded)
          fail($sformatf("no response to an access cut by the core reset (offset %0d)", offset));
        else if (status != 2'd2 && (status != 2'd0 || offset < 0))
          fail($sformatf("access cut by the core reset at offset %0d answered status %0d", offset, status));
        else if (status == 2'd0 && !write && read_data != id_value)
          fail($sformatf("ID read cut by the core reset gave %h with status 0", read_data));
        $display("core reset at ring offset %0d: %s answered status %0d", offset, host.access_name(write), status);
        ring_access(1'b0, ID, 32'h0, responded, status, read_data);
        if (!rst_n && (!responded || status != 2'd2))
          fail($sformatf("ID read while rst_n is low: responded %b status %0d", responded, status));
      end
      begin
        @(negedge ring_clk);
        repeat (8 + offset) @(posedge ring_clk);
        #(fraction);
        rst_n = 1'b0;
        repeat (120) @(posedge ring_clk);
        #(fraction / 8.0);
        rst_n = 1'b1;
      end
    join

    // beats after the reset are offered from its first cycle
    while (script[script_index + 1][63:56] == BEAT) begin
      script_index++;
      queue_beat(script[script_index]);
    end
    check_after_reset("core", address, write ? 32'h0 : id_value, 1'b0);
  endtask

  // scripted ring reset, mid-traffic and with its own hold
  task automatic ring_reset(input int hold);
    int offset;
    real fraction;

    draw_timing(40, 0, offset, fraction);
    @(negedge ring_clk);
    #(fraction / 2.0);
    ring_rst_n = 1'b0;
    repeat (hold) @(posedge ring_clk);
    #(fraction / 4.0);
    ring_rst_n = 1'b1;
    check_after_reset("ring", shadow_valid ? shadow_address : ID, shadow_valid ? shadow_data : id_value, 1'b1);
    ring_reset_in_window();
  endtask

  // a second ring reset around the end of a request, which rewrites the staged value so that it may land or not
  task automatic ring_reset_in_window();
    logic write;
    logic [15:0] address;
    logic [31:0] data;
    logic responded;
    logic [1:0] status;
    logic [31:0] read_data;
    int offset;
    real fraction;

    draw_timing(25, -6, offset, fraction);
    write = shadow_valid;
    address = shadow_valid ? shadow_address : ID;
    data = shadow_valid ? shadow_data : id_value;
    fork
      ring_access(write, address, write ? data : 32'h0, responded, status, read_data);
      begin
        @(negedge ring_clk);
        repeat (8 + offset) @(posedge ring_clk);
        #(fraction);
        ring_rst_n = 1'b0;
        repeat (12) @(posedge ring_clk);
        while (ring_in_frame)
          @(posedge ring_clk);
        #(fraction / 4.0);
        ring_rst_n = 1'b1;
      end
    join

    if (responded && offset < 0)
      fail($sformatf("response to a request cut by the ring reset at offset %0d", offset));
    else if (responded && (status != 2'd0 || (!write && read_data != id_value)))
      fail($sformatf("access before the ring reset answered status %0d data %h", status, read_data));
    if (responded)
      $display("ring reset at ring offset %0d: %s answered", offset, host.access_name(write));
    else
      $display("ring reset at ring offset %0d: %s not answered", offset, host.access_name(write));
    check_after_reset("ring", address, data, 1'b1);
  endtask

  // test mode is raised with both domains in reset, and the core stays there. Without the
  // synchronizer the node leaves reset as ring_rst_n rises, so it forwards a frame whose first
  // byte arrives on the second ring_clk edge after the release.
  task automatic check_bypass(input int trials);
    int offset;
    real fraction;

    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      logic [7:0] hops;
      draw_timing(4, 0, offset, fraction);
      hops = 8'(3 + offset);
      if (trial > 0) begin
        @(negedge ring_clk);
        #(fraction / 2.0);
        ring_rst_n = 1'b0;
      end

      // a frame in reset is neither taken nor forwarded
      host.send({hops, 56'h00_0001_0000_0000}, 8);
      host.idle(4);
      host.expect_quiet("after a frame sent in test-mode reset");

      #(1.0 + fraction * 0.425);
      ring_rst_n = 1'b1;
      host.check_frame($sformatf("frame on the second ring_clk edge after test-mode reset %0d", trial),
                       {hops, 16'h005A, 8'(trial), 32'hC3A5_0F96}, 8,
                       {hops - 8'd1, 16'h005A, 8'(trial), 32'hC3A5_0F96});
    end
    $display("%0d ring resets released in test mode", trials);
  endtask

  task automatic queue_beat(input logic [63:0] command);
    beats.push_back({mark_next && command[37], command[37:0]});
    if (command[37])
      mark_next = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      last_progress = cycle;
    end
  endtask

  // script
  task automatic run_script();
    for (script_index = 0; script_index < script_length; script_index++) begin
      logic [63:0] command = script[script_index];
      case (command[63:56])
        BEAT:
          queue_beat(command);
        RING_WRITE, RING_READ:
          ring_command(command);
        WAIT_CYCLES:
          wait_cycles(command[31:0]);
        CORE_RESET:
          core_reset(command[47:32], command[31:0]);
        RING_RESET:
          ring_reset(command[47:32]);
        WAIT_BEATS:
          while (received < command[31:0])
            @(posedge clk);
        WAIT_IDLE:
          while (beats.size() > 0 || s_axis_tvalid || quiet_cycles < command[31:0])
            @(posedge clk);
        MARK: begin
          $display("MARK %0d %0d", command[55:32], command[31:0]);
          if (command[55:32] == 24'd1) begin
            mark_armed = 1'b1;
            mark_next = 1'b1;
            mark_started = 1'b0;
            mark_target = command[31:0];
          end
        end
        END:
          return;
        default:
          fail($sformatf("script word %0d has an unknown opcode: %h", script_index, command));
      endcase
      last_progress = cycle;
    end
    fail("script has no END");
  endtask

  initial begin
    // options and case files
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("figure=%s", figure_name));
    void'($value$plusargs("stalled_accesses=%d", stalled_needed));
    void'($value$plusargs("bypass=%d", bypass_trials));
    if ($value$plusargs("seed=%d", seed)) begin
      gaps = 1'b1;
      source_state = 32'h9E3779B9 ^ seed;
      sink_state = 32'h85EBCA6B ^ (seed << 3);
      reset_state = 32'hC2B2AE35 ^ (seed << 7);
    end
    if ($value$plusargs("ready=%s", ready_name)) begin
      if (ready_name == "always")
        ready_mode = READY_ALWAYS;
      else if (ready_name == "random")
        ready_mode = READY_RANDOM;
      else if (ready_name == "wait_valid")
        ready_mode = READY_WAIT_VALID;
      else if ($sscanf(ready_name, "hold_low_%d", hold_cycles) == 1)
        ready_mode = READY_HOLD_LOW;
      else begin
        $display("BENCH FAIL: unknown ready pattern %s", ready_name);
        $finish;
      end
    end

    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = NO_COMMAND;
    for (int i = 0; i < EXPECTED_WORDS; i++)
      expected[i] = NO_BEAT;
    $readmemh({case_root, "/", case_name, "/script.hex"}, script);
    $readmemh({case_root, "/", case_name, "/expected.hex"}, expected);
    while (script_length < SCRIPT_WORDS && script[script_length] !== NO_COMMAND)
      script_length++;
    while (expected_count < EXPECTED_WORDS && expected[expected_count] !== NO_BEAT)
      expected_count++;
    if (script_length == 0) begin
      $display("BENCH FAIL: no script for case %s", case_name);
      $finish;
    end
    $display("case %s: %0d commands, %0d expected beats, ready %s, period %0.3f ns", case_name, script_length,
             expected_count, ready_name, period_ns);

    // power-on reset, with a falling edge so that asynchronous resets act on any start state
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    checks_on = 1'b1;
    repeat (2) @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    host.frame_checks(id_value);
    if (id_value[31:16] != 16'h4642 || id_value[7:0] != 8'h01)
      fail($sformatf("ID reads %h", id_value));
    check_after_reset("power-on", ID, id_value, 1'b0);

    run_script();
    while (received < expected_count || beats.size() > 0 || s_axis_tvalid)
      @(posedge clk);
    wait_cycles(TAIL_CYCLES);
    host.expect_quiet("at the end");
    if (bypass_trials > 0)
      check_bypass(bypass_trials);
    $display("%0d beats accepted, %0d beats received, %0d edges frozen by a refused beat, %0d ring accesses made during one",
             accepted, received, frozen_edges, stalled_accesses);
    $display("ring responses began %0d to %0d ring cycles after the last request byte", host.fastest, host.slowest);
    if (stalled_accesses < stalled_needed)
      fail($sformatf("%0d ring accesses were made while a result beat was refused, the run needs %0d", stalled_accesses, stalled_needed));
    end_run();
  end

endmodule
