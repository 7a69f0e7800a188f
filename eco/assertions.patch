--- a/rtl/fbrx.sv
+++ b/rtl/fbrx.sv
@@ -316,8 +316,42 @@
     endproperty
 
     assert property (broadcast_latency);
+
+    // a z(k) that clips in rounding sets STATUS.saturated one edge after the edge that registers it, if the lane runs
+    // in between
+    property saturation_latency;
+      @(posedge clk) disable iff (!rst_sync_n)
+      ($past(gen_lane[i].u_lane.run && gen_lane[i].u_lane.round_valid && !gen_lane[i].u_lane.round_fold
+             && (clips(gen_lane[i].u_lane.round_real) || clips(gen_lane[i].u_lane.round_imag)), 2)
+       && $past(gen_lane[i].u_lane.run, 1))
+      |-> u_regs.saturated;
+    endproperty
+
+    assert property (saturation_latency);
   end
 
+  function automatic logic clips(input logic signed [27:0] value);
+    logic signed [28:0] half_up;
+    half_up = (29'(value) + 29'sd1) >>> 1;
+    return half_up > 29'sd32767 || half_up < -29'sd32768;
+  endfunction
+
+  function automatic logic sample_clips(input logic signed [32:0] sum);
+    logic signed [33:0] scaled;
+    scaled = (34'(sum) + 34'sd16384) >>> 15;
+    return scaled > 34'sd32767 || scaled < -34'sd32768;
+  endfunction
+
+  // the same for a channel sample of the pilot estimator
+  property sample_saturation_latency;
+    @(posedge clk) disable iff (!rst_sync_n)
+    ($past(u_pilot.running && u_pilot.channel_write && (sample_clips(u_pilot.real_sum) || sample_clips(u_pilot.imag_sum)), 2)
+     && $past(u_pilot.running, 1))
+    |-> u_regs.saturated;
+  endproperty
+
+  assert property (sample_saturation_latency);
+
   fbrx_pilot #(
     .LANES (LANES)
   ) u_pilot (
