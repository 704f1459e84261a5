diff --git a/tb/unit/ring_node_tb.sv b/tb/unit/ring_node_tb.sv
index 45f118a..5970094 100644
--- a/tb/unit/ring_node_tb.sv
+++ b/tb/unit/ring_node_tb.sv
@@ -227,10 +227,13 @@ module ring_node_tb;
   int          kept_writes = 0;
   int          quiet_until = 0;
   logic        in_frame_history [int];
+  logic [7:0]  in_data_history [int];
+  bit          idle_bytes_checked = 1'b0;
 
   always @(posedge ring_clk) begin
     edge_count++;
     in_frame_history[edge_count] = ring_in_frame;
+    in_data_history[edge_count] = ring_in_data;
     if (edge_count > quiet_until && in_frame_history.exists(edge_count - RING_DELAY)
         && ring_out_frame !== in_frame_history[edge_count - RING_DELAY]) begin
       $display("edge %0d: frame bit %b out, %b in %0d edges before", edge_count, ring_out_frame,
@@ -241,6 +244,13 @@ module ring_node_tb;
       $display("edge %0d: frame forwarded while the node must be silent", edge_count);
       errors++;
     end
+    if (idle_bytes_checked && edge_count > quiet_until && ring_out_frame === 1'b0
+        && in_data_history.exists(edge_count - RING_DELAY)
+        && ring_out_data !== in_data_history[edge_count - RING_DELAY]) begin
+      $display("edge %0d: idle byte %h out, %h in %0d edges before", edge_count, ring_out_data,
+               in_data_history[edge_count - RING_DELAY], RING_DELAY);
+      errors++;
+    end
     if (ring_out_frame === 1'b1) begin
       if (received.size() == 0) begin
         received_start = edge_count;
@@ -303,6 +313,16 @@ module ring_node_tb;
                       input bit either = 1'b0);
     expected.push_back(forward(frame, busy));
     either_status.push_back(either);
+    drive(frame, gap);
+  endtask
+
+  task automatic send_expecting(input frame_t frame, input frame_t want, input int gap);
+    expected.push_back(want);
+    either_status.push_back(1'b0);
+    drive(frame, gap);
+  endtask
+
+  task automatic drive(input frame_t frame, input int gap);
     foreach (frame[index]) begin
       @(negedge ring_clk);
       if (index == 0) begin
@@ -366,9 +386,85 @@ module ring_node_tb;
     model_dropped = 0;
   endtask
 
+  // frames that follow a short read
+  typedef enum int {
+    WHOLE_READ, WHOLE_WRITE, PASSING_READ, PASSING_WRITE, SHORT_READ, SHORT_WRITE, SEVEN_BYTE_WRITE,
+    SHORT_PASSING, LONG_READ, LONG_WRITE, DONE_FRAME, STATUS_READ, HEADER_ONLY
+  } follower_t;
+
+  function automatic frame_t follower(input follower_t kind, input int variant, input logic [7:0] target,
+                                      input logic [31:0] data);
+    frame_t frame;
+    frame = access(0, kind inside {WHOLE_WRITE, PASSING_WRITE, SHORT_WRITE, SEVEN_BYTE_WRITE, LONG_WRITE},
+                   target, data);
+    case (kind)
+      PASSING_READ, PASSING_WRITE: frame[0] = 8'(1 + variant % 5);
+      SHORT_READ: frame = frame[0:2 + variant % 5];
+      SHORT_WRITE: frame = frame[0:2 + variant % 4];
+      SEVEN_BYTE_WRITE: frame = frame[0:6];
+      SHORT_PASSING: begin
+        frame[0] = 8'(1 + variant % 3);
+        frame[1] = 8'(variant % 2);
+        frame = frame[0:variant % 7];
+      end
+      LONG_READ, LONG_WRITE: begin
+        frame.push_back(8'($urandom));
+        frame.push_back(8'($urandom));
+      end
+      DONE_FRAME: begin
+        frame[0] = 8'h80 | 8'(variant);
+        frame[1] = 8'(variant % 2);
+      end
+      STATUS_READ: frame[2] = RING_STATUS;
+      HEADER_ONLY: frame = frame[0:variant % 2];
+      default: ;
+    endcase
+    return frame;
+  endfunction
+
+  int followers = 0;
+  int early_followers = 0;
+
+  // A mailbox access that the follower starts fewer than 9 ring cycles after a short read of a
+  // compute register may find the handshake busy, so either answer is taken. Its write data is
+  // then the value already held, so the register check does not depend on the outcome. A short
+  // read or a 7-byte write carries no STATUS to show a drop, so DROPPED is cleared after it.
+  task automatic follow_short_read(input logic [7:0] lead_address, input int length, input int gap,
+                                   input follower_t kind);
+    frame_t lead;
+    frame_t frame;
+    logic [7:0] target;
+    bit write;
+    bit mailbox;
+    bit either;
+
+    lead = access(0, 0, lead_address, $urandom);
+    lead = lead[0:length - 1];
+    target = 8'((length + gap + kind) % PATHS);
+    frame = follower(kind, length + gap, target, $urandom);
+
+    write = frame.size() >= 2 && frame[1][0];
+    mailbox = lead_address != RING_STATUS && frame.size() >= 3 && frame[0] == 8'h00
+              && frame[2] != RING_STATUS && (!write || frame.size() >= 7);
+    either = mailbox && length + gap + (write ? 4 : 0) < 9;
+    if (either && write) begin
+      frame = follower(kind, length + gap, target, model_path[target]);
+    end
+
+    followers++;
+    early_followers += int'(either);
+    send(lead, gap);
+    send(frame, 10, 1'b0, either);
+    if (either && frame.size() < FRAME_BYTES) begin
+      send(access(0, 1, RING_STATUS), 10);
+    end
+  endtask
+
   logic [31:0] data;
   logic [7:0]  address;
   realtime     delay;
+  logic [7:0]  lead_addresses [2] = '{8'h05, RING_STATUS};
+  int          drops_before;
 
   initial begin
     model_reset_compute();
@@ -459,6 +555,34 @@ module ring_node_tb;
     drain();
     check_registers("after back to back");
 
+    // PATH5 read in 4 bytes, two idle cycles, then a read for the next node
+    idle_bytes_checked = 1'b1;
+    send(access(0, 1, 8'h05, 32'h8012_3056), 10);
+    send_expecting('{8'h00, 8'h00, 8'h05, 8'hA1}, '{8'h80, 8'h00, 8'h05, 8'hA1}, 2);
+    send_expecting('{8'h01, 8'h00, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00},
+                   '{8'h00, 8'h00, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}, 10);
+    drain();
+
+    // read frames of 3 to 7 bytes, each followed after 1 to 4 idle cycles by a frame of every kind
+    drops_before = late_drops;
+    foreach (lead_addresses[lead]) begin
+      for (int length = 3; length < FRAME_BYTES; length++) begin
+        for (int gap = 1; gap <= 4; gap++) begin
+          for (int kind = WHOLE_READ; kind <= HEADER_ONLY; kind++) begin
+            follow_short_read(lead_addresses[lead], length, gap, follower_t'(kind));
+          end
+        end
+      end
+    end
+    drain();
+    idle_bytes_checked = 1'b0;
+    $display("followers of a short read %0d, started early %0d, dropped on a busy handshake %0d",
+             followers, early_followers, late_drops - drops_before);
+    late_drops = drops_before;
+    check_registers("after short reads and their followers");
+    send(access(0, 0, RING_STATUS), 1);
+    drain();
+
     // ring reset in the middle of a frame: the tail is neither parsed nor forwarded
     fork
       begin
