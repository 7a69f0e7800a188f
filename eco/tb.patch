--- a/tb/fbrx_tb.sv
+++ b/tb/fbrx_tb.sv
@@ -21,16 +21,22 @@
   localparam logic [7:0] WAIT_BEATS = 8'h07;
   localparam logic [7:0] WAIT_IDLE = 8'h08;
   localparam logic [7:0] MARK = 8'h09;
+  localparam logic [7:0] HOLD = 8'h0A;
+  localparam logic [7:0] TIMED = 8'h0B;
   localparam logic [7:0] END = 8'h0F;
 
   localparam logic [15:0] ID = 16'h0000;
+  localparam logic [15:0] STATUS = 16'h0001;
+  localparam logic [31:0] SATURATED = 32'h10;
+  localparam int TRIALS = 64;
+  localparam logic [31:0] ID_VALUE = 32'h4642_0302;
   localparam logic [15:0] NODE_STATUS = 16'hFF00;
 
   typedef enum logic [1:0] {READY_ALWAYS, READY_RANDOM, READY_WAIT_VALID, READY_HOLD_LOW} ready_t;
 
   // run options
   string case_name = "workload";
-  string case_root = "tests/cases";
+  string case_root = "build/patched/tests/cases";
   string ready_name = "always";
   string figure_name = "";
   ready_t ready_mode = READY_ALWAYS;
@@ -143,6 +149,17 @@
   logic [15:0] shadow_address = '0;
   logic [31:0] shadow_data = '0;
   logic [31:0] id_value = '0;
+  logic hold_armed = 1'b0;
+  logic hold_begun = 1'b0;
+  int hold_beat = 0;
+  int hold_left = 0;
+  realtime clk_rise = 0.0;
+  longint unsigned start_taken = 0;
+  int trial_count = 0;
+  int trial_offset [TRIALS];
+  logic trial_write [TRIALS];
+  logic trial_during [TRIALS];
+  logic trial_after [TRIALS];
 
   // xorshift as a pure function, because Verilator loses the result of one with an inout argument
   function automatic logic [31:0] shuffle(input logic [31:0] value);
@@ -199,7 +216,9 @@
     logic [31:0] draw;
     sink_state = shuffle(sink_state);
     draw = sink_state;
-    case (ready_mode)
+    if (hold_armed && received >= hold_beat)
+      m_axis_tready <= 1'b0;
+    else case (ready_mode)
       READY_ALWAYS:
         m_axis_tready <= 1'b1;
       READY_RANDOM: begin
@@ -221,6 +240,7 @@
   always @(posedge clk) begin
     logic [72:0] beat;
     cycle++;
+    clk_rise = $realtime;
     s_taken = s_axis_tvalid && s_axis_tready;
     m_taken = m_axis_tvalid && m_axis_tready;
     beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
@@ -262,6 +282,8 @@
 
       if (s_taken) begin
         accepted++;
+        if (s_axis_tuser[5])
+          start_taken = cycle;
         last_progress = cycle;
         if (mark_armed && s_mark) begin
           mark_armed = 1'b0;
@@ -293,6 +315,16 @@
       if (hold_started && hold_count < hold_cycles)
         hold_count++;
 
+      // scripted hold of one beat
+      if (hold_armed && received >= hold_beat && m_axis_tvalid)
+        hold_begun = 1'b1;
+      if (hold_begun && hold_left > 0)
+        hold_left--;
+      else if (hold_begun) begin
+        hold_armed = 1'b0;
+        hold_begun = 1'b0;
+      end
+
       quiet_cycles = m_axis_tvalid ? 0 : quiet_cycles + 1;
     end
 
@@ -543,6 +575,97 @@
     $display("%0d ring resets released in test mode", trials);
   endtask
 
+  // A STATUS access timed against the start beat of the next symbol, in which one value clips. The
+  // first ring byte always leaves at the same phase of clk, so that the crossing takes the same
+  // number of cycles in every trial and only the offset of the start beat moves.
+  task automatic timed_access(input logic write, input int offset, input int count);
+    logic [63:0] period [$];
+    logic responded;
+    logic [1:0] status;
+    logic [31:0] read_data;
+    longint unsigned frame_cycle = 0;
+    realtime frame_time;
+    int lead = 0;
+
+    while (beats.size() > 0 || s_axis_tvalid)
+      @(posedge clk);
+    while (script[script_index + 1][63:56] == BEAT) begin
+      script_index++;
+      period.push_back(script[script_index]);
+    end
+
+    @(posedge ring_clk);
+    frame_time = $realtime + 20.0 + 40.0 * 30;
+    while (frame_time - clk_rise - period_ns * $floor((frame_time - clk_rise) / period_ns) > 0.3 * period_ns)
+      frame_time += 40.0;
+    lead = int'((frame_time - $realtime - 20.0) / 40.0);
+
+    fork
+      begin
+        repeat (lead) @(negedge ring_clk);
+        ring_access(write, STATUS, write ? SATURATED : 32'h0, responded, status, read_data);
+      end
+      begin
+        repeat (lead + 1) @(negedge ring_clk);
+        frame_cycle = cycle;
+      end
+      begin
+        while ($realtime < frame_time + offset * period_ns)
+          @(posedge clk);
+        foreach (period[i])
+          queue_beat(period[i]);
+      end
+    join
+
+    if (!responded || status != 2'd0)
+      fail($sformatf("timed %s of STATUS: responded %b status %0d", host.access_name(write), responded, status));
+    while (received < count)
+      @(posedge clk);
+    if (trial_count < TRIALS) begin
+      trial_offset[trial_count] = int'(start_taken) - int'(frame_cycle);
+      trial_write[trial_count] = write;
+      trial_during[trial_count] = read_data[4];
+      ring_access(1'b0, STATUS, 32'h0, responded, status, read_data);
+      trial_after[trial_count] = read_data[4];
+      $display("timed %s of STATUS, start beat taken %0d cycles after the first ring byte: %b, then %b",
+               host.access_name(write), trial_offset[trial_count], trial_during[trial_count], trial_after[trial_count]);
+      trial_count++;
+    end
+  endtask
+
+  // A read finds the flag set when the clipped value came at least one cycle before it, and a
+  // clearing write at the same offset must then lose. Where the reads first find the flag clear,
+  // the value and the write meet in one cycle, and the flag must stay set.
+  task automatic check_trials();
+    int flip = 1 << 30;
+    logic same_cycle = 1'b0;
+    logic set_read = 1'b0;
+    logic clear_write = 1'b0;
+    int before_check = errors;
+    for (int i = 0; i < trial_count; i++)
+      if (!trial_write[i] && !trial_during[i] && trial_offset[i] < flip)
+        flip = trial_offset[i];
+    for (int i = 0; i < trial_count; i++) begin
+      if (!trial_write[i] && !trial_after[i])
+        fail($sformatf("read at offset %0d: the clipped value did not set the flag", trial_offset[i]));
+      if (!trial_write[i] && trial_during[i] != (trial_offset[i] < flip))
+        fail($sformatf("read at offset %0d found the flag %b, reads first find it clear at %0d", trial_offset[i], trial_during[i], flip));
+      if (!trial_write[i] && trial_offset[i] == flip - 1)
+        set_read = 1'b1;
+      if (trial_write[i] && trial_after[i] != (trial_offset[i] >= flip))
+        fail($sformatf("clearing write at offset %0d left the flag %b, reads first find it clear at %0d", trial_offset[i], trial_after[i], flip));
+      if (trial_write[i] && trial_offset[i] == flip)
+        same_cycle = 1'b1;
+      if (trial_write[i] && trial_offset[i] == flip - 1)
+        clear_write = 1'b1;
+    end
+    if (!set_read || !same_cycle || !clear_write)
+      fail($sformatf("the %0d timed accesses do not span the edge at which the flag is set", trial_count));
+    else if (errors == before_check)
+      $display("%0d timed STATUS accesses: reads first find the flag clear at offset %0d, where a clearing write leaves it set",
+               trial_count, flip);
+  endtask
+
   task automatic queue_beat(input logic [63:0] command);
     beats.push_back({mark_next && command[37], command[37:0]});
     if (command[37])
@@ -577,6 +700,17 @@
         WAIT_IDLE:
           while (beats.size() > 0 || s_axis_tvalid || quiet_cycles < command[31:0])
             @(posedge clk);
+        TIMED:
+          timed_access(command[52], int'($signed(command[47:32])), command[31:0]);
+        HOLD: begin
+          if (received > command[31:0])
+            fail($sformatf("beat %0d to be held has already been received", command[31:0]));
+          hold_beat = command[31:0];
+          hold_left = command[55:32];
+          hold_armed = 1'b1;
+          while (hold_armed && !hold_begun)
+            @(posedge clk);
+        end
         MARK: begin
           $display("MARK %0d %0d", command[55:32], command[31:0]);
           if (command[55:32] == 24'd1) begin
@@ -656,8 +790,8 @@
     repeat (4) @(posedge ring_clk);
 
     host.frame_checks(id_value);
-    if (id_value[31:16] != 16'h4642 || id_value[7:0] != 8'h01)
-      fail($sformatf("ID reads %h", id_value));
+    if (id_value != ID_VALUE)
+      fail($sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
     check_after_reset("power-on", ID, id_value, 1'b0);
 
     run_script();
@@ -670,6 +804,8 @@
     $display("%0d beats accepted, %0d beats received, %0d edges frozen by a refused beat, %0d ring accesses made during one",
              accepted, received, frozen_edges, stalled_accesses);
     $display("ring responses began %0d to %0d ring cycles after the last request byte", host.fastest, host.slowest);
+    if (trial_count > 0)
+      check_trials();
     if (stalled_accesses < stalled_needed)
       fail($sformatf("%0d ring accesses were made while a result beat was refused, the run needs %0d", stalled_accesses, stalled_needed));
     end_run();
