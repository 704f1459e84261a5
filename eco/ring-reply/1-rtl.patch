diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 2316007..f831c54 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -5,7 +5,8 @@
 // The parser at the capture stage finds frames addressed to this node and issues their access,
 // either locally (RING_STATUS) or to the compute domain through the mailbox. Each issue tags
 // the byte that follows it, and when that byte reaches the last stage the answer is written
-// into the passing frame: read data into bytes 3 to 6, ACK or DROPPED into byte 7.
+// into the passing frame: read data into bytes 3 to 6, ACK or DROPPED into byte 7. A read frame
+// gets its answer only when it holds all eight bytes; a shorter one leaves with its own bytes.
 //
 // Mailbox timing, worst case, from the edge A that captures the issuing byte (the address byte
 // of a read, byte 6 of a write), with clk = 8.477 ns and ring_clk = 40 ns:
@@ -312,7 +313,20 @@ module ring_node
   assign hop_byte = delay_frame[LAST - 1] && !last_frame;
   assign reply_word = slot_ack[out_slot] ? slot_word[out_slot] : DROPPED_PATTERN;
   assign reply_status = {6'd0, !slot_ack[out_slot], slot_ack[out_slot]};
-  assign reply_start = delay_read_mark[LAST - 1] && delay_frame[LAST - 1] && delay_frame[LENGTH_PROBE];
+  // The answer takes bytes 3 to 7, which lie in stages LAST - 1 down to LENGTH_PROBE while byte 3
+  // waits to enter the last stage. The frame bit must be high in every one of those stages: frames
+  // are parted by at least one low cycle, so a short read frame, and any frame that follows it
+  // before its byte-7 position, keep their bytes.
+  logic reply_frame_whole;
+
+  always_comb begin
+    reply_frame_whole = 1'b1;
+    for (int stage = LENGTH_PROBE; stage < LAST; stage++) begin
+      reply_frame_whole &= delay_frame[stage];
+    end
+  end
+
+  assign reply_start = delay_read_mark[LAST - 1] && reply_frame_whole;
 
   always_comb begin
     if (delay_data[LAST - 1][7]) begin
