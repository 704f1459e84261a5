diff --git a/rtl/attock_pic.sv b/rtl/attock_pic.sv
index 452fe4b..d779da9 100644
--- a/rtl/attock_pic.sv
+++ b/rtl/attock_pic.sv
@@ -50,6 +50,8 @@ module attock_pic
   logic mbx_req_sync;
   logic capture_accept;
   logic start_event;
+  logic start_rise;
+  logic take_window;
   logic [3:0] busy_flags;
 
   clock_control #(
@@ -73,6 +75,8 @@ module attock_pic
     .s_axis_tready(s_axis_tready),
     .fl_ready(fl_ready),
     .start_event(start_event),
+    .start_rise(start_rise),
+    .take_window(take_window),
     .busy_flags(busy_flags)
   );
 
@@ -100,7 +104,6 @@ module attock_pic
   );
 
   // registers and path table
-  logic take_window;
   logic [PATHS-1:0] path_enable;
   logic [8:0] path_offset [PATHS];
   logic [11:0] path_delay [PATHS];
@@ -210,6 +213,7 @@ module attock_pic
     .rst_n(rst_sync_n),
     .scan_en(scan_en),
     .start_event(start_event),
+    .start_rise(start_rise),
     .window_stored(window_stored),
     .last_accepted(last_accepted),
     .take_window(take_window),
diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
index 8e91095..0802c72 100644
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -6,7 +6,8 @@
 // wire from the unit has a cycle of its own, and the gate closes when the flags and the wake terms
 // have been low for eight cycles. The ready outputs fall with the last gated edge so that no port
 // accepts a transfer that no gated flop can take. The gate is open in reset and for the eight
-// cycles after it, which the register file needs to arm its mailbox.
+// cycles after it, which the register file needs to arm its mailbox. Each level of win_start is
+// one start, held until the pass control takes a window with it.
 module clock_control #(
   parameter int FLAGS = 1
 ) (
@@ -28,6 +29,8 @@ module clock_control #(
   output logic s_axis_tready,
   output logic fl_ready,
   output logic start_event,
+  output logic start_rise,
+  input  logic take_window,
   input  logic [FLAGS-1:0] busy_flags
 );
 
@@ -127,9 +130,26 @@ module clock_control #(
     end
   end
 
-  // The wake term goes straight to the gate, whose latch takes it during the low phase, so the
-  // registered strobe already meets a gated edge and needs no pending state.
-  assign start_event = win_start_q;
+  // start level
+  // A level stays a start until a window is taken with it, so a level that is already high when
+  // its window becomes stored still starts that window. Taking the rising edge alone would leave
+  // such a window stored with s_axis_tready low and no win_done. The wake term keeps win_start_q,
+  // which the gate latch takes during the low phase, so a start cycle always ends on a gated edge.
+  logic win_start_held;
+  logic start_taken;
+
+  always_ff @(posedge clk or negedge rst_sync_n) begin
+    if (!rst_sync_n) begin
+      win_start_held <= 1'b0;
+      start_taken <= 1'b0;
+    end else begin
+      win_start_held <= win_start_q;
+      start_taken <= win_start_q && (start_taken || take_window);
+    end
+  end
+
+  assign start_event = win_start_q && !start_taken;
+  assign start_rise = win_start_q && !win_start_held;
 
   // root gate
   clock_gate u_root_gate (
diff --git a/rtl/pass_control.sv b/rtl/pass_control.sv
index aeab913..eb72bad 100644
--- a/rtl/pass_control.sv
+++ b/rtl/pass_control.sv
@@ -11,6 +11,7 @@ module pass_control
   input  logic scan_en,
 
   input  logic start_event,
+  input  logic start_rise,
   input  logic window_stored,
   input  logic last_accepted,
   output logic take_window,
@@ -54,10 +55,11 @@ module pass_control
   // window acceptance
   // take_window is not registered, so the tables are copied on the edge that ends the start_event
   // cycle. A finger word or ring write accepted together with win_start reaches its register one
-  // edge later and counts for the next window. Busy clears only after the win_done cycle, so a
-  // start in that cycle is still ignored.
+  // edge later and counts for the next window. A level of win_start that does not take a window
+  // on its first edge is counted there once, and its later edges are not counted. Busy clears
+  // only after the win_done cycle, so a level that rises in that cycle is counted.
   assign take_window = start_event && window_stored && !busy;
-  assign ignored_start = start_event && !take_window;
+  assign ignored_start = start_rise && !take_window;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
