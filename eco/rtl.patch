--- a/rtl/fbrx.sv
+++ b/rtl/fbrx.sv
@@ -142,6 +142,7 @@
   logic                result_valid;
   logic [5:0]          result_k;
   logic [32*LANES-1:0] result_z;
+  logic [LANES:0]      saturation;
   logic [31:0]         result_ref;
   logic                result_channel;
   logic       trailer_start;
@@ -300,7 +301,8 @@
       .wr_taken       (wr_taken[i]),
       .clear_valid    (clear_valid),
       .clear_address  (clear_address),
-      .result_z       (result_z[32*i +: 32])
+      .result_z       (result_z[32*i +: 32]),
+      .saturation     (saturation[i])
     );
 
     // the word read from the coefficient store at edge r is in the operand
@@ -349,7 +351,8 @@
     .out_last       (out_last),
     .out_value      (out_value),
     .out_channel    (out_channel),
-    .out_trailer    (out_trailer)
+    .out_trailer    (out_trailer),
+    .saturation     (saturation[LANES])
   );
 
   fbrx_out #(
@@ -383,6 +386,7 @@
     .start_accept             (start_accept),
     .framing_error            (framing_error),
     .dropped_beat             (dropped_beat),
+    .saturation               (saturation),
     .mem_done                 (mem_done),
     .mem_rdata                (mem_rdata),
     .active_bandwidth         (active_bandwidth),
--- a/rtl/fbrx_lane.sv
+++ b/rtl/fbrx_lane.sv
@@ -29,7 +29,8 @@
   input  logic               clear_valid,
   input  logic [9:0]         clear_address,
 
-  output logic [31:0]        result_z
+  output logic [31:0]        result_z,
+  output logic               saturation
 );
 
   localparam logic [1:0] ACC_HOLD = 2'd0;
@@ -483,6 +484,14 @@
     end
   endfunction
 
+  function automatic logic clipped(input logic signed [27:0] value);
+    logic signed [28:0] rounded_up;
+    logic signed [27:0] result;
+    rounded_up = 29'(value) + 29'sd1;
+    result = rounded_up[28:1];
+    return result > 28'sd32767 || result < -28'sd32768;
+  endfunction
+
   logic signed [27:0] round_real;
   logic signed [27:0] round_imag;
   logic               round_valid;
@@ -556,6 +565,21 @@
 
   assign result_z = rounded;
 
+  // saturation event
+  // One pulse for each saturated z(k), set by the edge that loads rounded. It is masked while the lane is frozen,
+  // because clk_pipe then holds it, and it is sent once the lane runs again.
+  logic saturated_result;
+
+  always_ff @(posedge clk_pipe or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_result <= 1'b0;
+    end else begin
+      saturated_result <= round_valid && !round_fold && (clipped(round_real) || clipped(round_imag));
+    end
+  end
+
+  assign saturation = saturated_result && run;
+
   // fold write-back, two values per word; the pair waits in rounded and
   // pair_low until the next free port cycle, which the sequencer places
   // before the following value is complete
--- a/rtl/fbrx_pilot.sv
+++ b/rtl/fbrx_pilot.sv
@@ -36,7 +36,8 @@
   output logic                out_last,
   output logic [31:0]         out_value,
   output logic                out_channel,
-  output logic                out_trailer
+  output logic                out_trailer,
+  output logic                saturation
 );
 
   typedef enum logic [2:0] {
@@ -604,6 +605,12 @@
       return 16'h7fff;
   endfunction
 
+  function automatic logic clipped(input logic signed [32:0] sum);
+    logic signed [32:0] rounded;
+    rounded = (sum + 33'sd16384) >>> 15;
+    return !((&rounded[32:15]) || !(|rounded[32:15]));
+  endfunction
+
   assign real_sum = 33'(product_rr) + 33'(product_ii);
   assign imag_sum = 33'(product_ir) - 33'(product_ri);
 
@@ -623,6 +630,19 @@
     end
   end
 
+  // saturation event
+  // One pulse for each saturated channel sample, set by the edge that writes it into value and masked while frozen.
+  logic saturated_sample;
+
+  always_ff @(posedge clk_control or negedge rst_sync_n) begin
+    if (!rst_sync_n)
+      saturated_sample <= 1'b0;
+    else
+      saturated_sample <= channel_write && (clipped(real_sum) || clipped(imag_sum));
+  end
+
+  assign saturation = saturated_sample && running;
+
   // complex multiplier, a * conj(b)
   logic signed [15:0] a_real;
   logic signed [15:0] a_imag;
--- a/rtl/fbrx_regs.sv
+++ b/rtl/fbrx_regs.sv
@@ -7,6 +7,7 @@
   input  logic        start_accept,
   input  logic        framing_error,
   input  logic        dropped_beat,
+  input  logic [LANES:0] saturation,
   input  logic        mem_done,
   input  logic [31:0] mem_rdata,
   output logic [95:0] active_bandwidth,
@@ -36,7 +37,7 @@
   localparam logic [1:0] STATUS_DONE = 2'd0;
   localparam logic [1:0] STATUS_BUSY = 2'd1;
   localparam logic [1:0] STATUS_NO_ACCESS = 2'd3;
-  localparam logic [31:0] ID_VALUE = {16'h4642, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4642, 8'(LANES), 8'h02};
 
   logic               request_sync;
   logic               request_seen;
@@ -77,6 +78,7 @@
   logic               accept_memory;
 
   logic               framing;
+  logic               saturated;
   logic               dropped;
   logic               read_valid;
   logic [15:0]        apply_count;
@@ -217,7 +219,7 @@
     end else if (!access_write) begin
       case (1'b1)
         select_id: access_rdata = ID_VALUE;
-        select_status: access_rdata = {28'd0, read_valid, mem_req_valid, dropped, framing};
+        select_status: access_rdata = {27'd0, saturated, read_valid, mem_req_valid, dropped, framing};
         select_count: access_rdata = {16'd0, symbol_count};
         select_index: access_rdata = {23'd0, symbol_started, symbol_index};
         select_apply: access_rdata = {15'd0, apply_armed, apply_count};
@@ -254,11 +256,13 @@
     if (!rst_n) begin
       framing <= 1'b0;
       dropped <= 1'b0;
+      saturated <= 1'b0;
       read_valid <= 1'b0;
       mem_req_valid <= 1'b0;
     end else begin
       framing <= framing_error || (framing && !(write_status && access_wdata[0]));
       dropped <= dropped_beat || (dropped && !(write_status && access_wdata[1]));
+      saturated <= (|saturation) || (saturated && !(write_status && access_wdata[4]));
       read_valid <= (mem_done && !mem_req_write) || (read_valid && !(accept_memory && !access_write));
       mem_req_valid <= accept_memory || (mem_req_valid && !mem_done);
     end
