diff --git a/rtl/attock_pic.sv b/rtl/attock_pic.sv
index b0b4908..c9db3cb 100644
--- a/rtl/attock_pic.sv
+++ b/rtl/attock_pic.sv
@@ -104,6 +104,7 @@ module attock_pic
   logic [11:0] path_delay [PATHS];
   logic [14:0] pn_time;
   logic [2:0] iir_shift;
+  logic [PATHS-1:0] clear_path;
   logic window_stored;
   logic window_busy;
   logic discarding;
@@ -127,6 +128,7 @@ module attock_pic
     .path_delay(path_delay),
     .pn_time(pn_time),
     .iir_shift(iir_shift),
+    .clear_path(clear_path),
     .window_stored(window_stored),
     .busy(window_busy),
     .discarding(discarding),
@@ -150,6 +152,7 @@ module attock_pic
     .fl_ready(fl_ready),
     .iir_shift(iir_shift),
     .take_window(take_window),
+    .clear_path(clear_path),
     .estimate_i(estimate_i),
     .estimate_q(estimate_q),
     .bad_path_symbol(bad_path_symbol),
diff --git a/rtl/channel_estimator.sv b/rtl/channel_estimator.sv
index 6de0637..227115f 100644
--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -5,6 +5,8 @@
 // fraction bits. On take_window the estimates (the state's top 10 bits) are copied into the
 // window's set. The copy reads the state before the update of its own edge, so the word held
 // in the input register during the take_window cycle counts for the next window only.
+// clear_path sets a path's state to 0 on its edge, ahead of a symbol of the same path on that
+// edge, which is dropped; the copy into the window set on that edge still reads the old state.
 module channel_estimator
   import attock_pkg::*;
 (
@@ -15,6 +17,7 @@ module channel_estimator
   input  logic              fl_ready,
   input  logic [2:0]        iir_shift,
   input  logic              take_window,
+  input  logic [PATHS-1:0]  clear_path,
   output logic signed [9:0] estimate_i [PATHS],
   output logic signed [9:0] estimate_q [PATHS],
   output logic              bad_path_symbol,
@@ -92,7 +95,10 @@ module channel_estimator
       end
     end else begin
       for (int path = 0; path < PATHS; path++) begin
-        if (symbol_valid && symbol_path == 4'(path)) begin
+        if (clear_path[path]) begin
+          state_i[path] <= '0;
+          state_q[path] <= '0;
+        end else if (symbol_valid && symbol_path == 4'(path)) begin
           state_i[path] <= sum_i[STATE_BITS-1:0];
           state_q[path] <= sum_q[STATE_BITS-1:0];
         end
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 965e071..9f8cb98 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -5,6 +5,8 @@
 // copies, and raise the acknowledge with the read data held beside it. The acknowledge falls
 // once the request is seen low. The shadow path table and PN_TIME are copied into the active
 // set on take_window, so a write executed in that cycle or later counts for the next window.
+// A write to PATHn that gives the slot another pilot or another ray clears path n's filter state
+// on the edge that writes the shadow entry (release 1.1).
 module register_file
   import attock_pkg::*;
 (
@@ -22,6 +24,7 @@ module register_file
   output logic [11:0] path_delay [PATHS],
   output logic [14:0] pn_time,
   output logic [2:0]  iir_shift,
+  output logic [PATHS-1:0] clear_path,
   input  logic        window_stored,
   input  logic        busy,
   input  logic        discarding,
@@ -127,6 +130,36 @@ module register_file
     end
   end
 
+  // Clearing writes. The written entry is compared with the addressed shadow entry as it stands
+  // before the write: another PN_OFFSET, or a DELAY more than one chip (8) away in either
+  // direction, moves the slot to another ray. ENABLE takes no part.
+  localparam int CHIP_STEP = 8;
+  logic [8:0]         addressed_offset;
+  logic [11:0]        addressed_delay;
+  logic signed [12:0] delay_step;
+  logic               moves_slot;
+
+  always_comb begin
+    addressed_offset = '0;
+    addressed_delay = '0;
+    for (int path = 0; path < PATHS; path++) begin
+      if (access_address == 8'(path)) begin
+        addressed_offset = shadow_offset[path];
+        addressed_delay = shadow_delay[path];
+      end
+    end
+  end
+
+  assign delay_step = $signed({1'b0, access_wdata[23:12]}) - $signed({1'b0, addressed_delay});
+  assign moves_slot = access_wdata[8:0] != addressed_offset || delay_step > 13'(CHIP_STEP)
+                      || delay_step < -13'(CHIP_STEP);
+
+  always_comb begin
+    for (int path = 0; path < PATHS; path++) begin
+      clear_path[path] = write_strobe && access_address == 8'(path) && moves_slot;
+    end
+  end
+
   // CONTROL
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
