// Register-ring node in the ring clock domain.
//
// Every byte and the frame bit pass through RING_DELAY rising-edge stages and leave from
// falling-edge registers, so the next node captures them exactly RING_DELAY cycles after we did.
// The parser at the capture stage finds frames addressed to this node and issues their access,
// either locally (RING_STATUS) or to the compute domain through the mailbox. Each issue tags
// the byte that follows it, and when that byte reaches the last stage the answer is written
// into the passing frame: read data into bytes 3 to 6, ACK or DROPPED into byte 7.
//
// Mailbox timing, worst case, from the edge A that captures the issuing byte (the address byte
// of a read, byte 6 of a write), with clk = 8.477 ns and ring_clk = 40 ns:
//   A+1  request raised with the held address, data and direction
//        3 clk cycles through the request synchroniser, one of them lost to metastability
//        3 clk cycles for the root gate to wake (budget, the gate opens on the next edge)
//        2 clk cycles to copy the held buses, execute and raise the acknowledge
//        8 x 8.477 ns + 2.7 ns of clock insertion = 70.5 ns, so the acknowledge is up before A+3
//   A+5  acknowledge through its synchroniser, one ring edge lost to metastability
//   A+6  answer stored in its slot
//   A+7  last edge that meets the frame, since the next byte enters the last stage at A+8
// The acknowledge could rise as late as just before A+4, 120 ns after the request, so 49.5 ns
// are left and RING_DELAY = 8 holds.
module ring_node
  import attock_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        compute_rst_n,
  output logic        mbx_req,
  output logic        mbx_write,
  output logic [7:0]  mbx_address,
  output logic [31:0] mbx_wdata,
  input  logic        mbx_ack,
  input  logic [31:0] mbx_rdata
);

  localparam logic [3:0] ADDRESS_BYTE = 4'd2;
  localparam logic [3:0] DATA_FIRST = 4'd3;
  localparam logic [3:0] DATA_LAST = 4'd6;
  localparam int LAST = RING_DELAY - 1;
  // the stage that holds byte 7 while byte 3 waits to enter the last stage
  localparam int LENGTH_PROBE = LAST - 1 - (FRAME_BYTES - 1 - int'(DATA_FIRST));
  localparam logic [7:0] RING_STATUS_ADDRESS = 8'hFF;
  localparam logic [31:0] DROPPED_PATTERN = 32'hDEADDEAD;
  localparam logic [15:0] DROPPED_MAX = 16'hFFFF;

  // synchronisers
  logic compute_running;
  logic ack_sync;

  sync_2ff u_compute_reset_sync (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .data   (compute_rst_n),
    .synced (compute_running)
  );

  sync_2ff u_ack_sync (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .data   (mbx_ack),
    .synced (ack_sync)
  );

  // capture
  // After a ring reset the node starts with the first frame whose beginning it has seen, so it
  // never parses or forwards the tail of a frame. The frame bit is also sampled while the reset
  // is held (frame_before has no reset), so a frame that starts on the first edge after the
  // release is taken whole.
  logic       frame_before;
  logic       aligned;
  logic       aligned_next;
  logic       capture_frame;
  logic [7:0] capture_data;

  assign aligned_next = aligned || !ring_in_frame || !frame_before;

  always_ff @(posedge ring_clk) begin
    frame_before <= ring_in_frame;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      capture_frame <= 1'b0;
      capture_data <= '0;
    end else begin
      aligned <= aligned_next;
      capture_frame <= ring_in_frame && aligned_next;
      capture_data <= aligned_next ? ring_in_data : 8'd0;
    end
  end

  // frame parser
  logic [3:0]  in_position;
  logic        in_target;
  logic        in_write;
  logic [7:0]  in_address;
  logic [23:0] in_wdata;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_position <= '0;
      in_target <= 1'b0;
      in_write <= 1'b0;
    end else begin
      if (!capture_frame) begin
        in_position <= '0;
      end else if (in_position != 4'(FRAME_BYTES)) begin
        in_position <= in_position + 4'd1;
      end
      if (capture_frame && in_position == 4'd0) begin
        in_target <= capture_data == 8'd0;
      end
      if (capture_frame && in_position == 4'd1) begin
        in_write <= capture_data[0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture_frame && in_position == ADDRESS_BYTE) begin
      in_address <= capture_data;
    end
    if (capture_frame && in_position == DATA_FIRST) begin
      in_wdata[7:0] <= capture_data;
    end
    if (capture_frame && in_position == DATA_FIRST + 4'd1) begin
      in_wdata[15:8] <= capture_data;
    end
    if (capture_frame && in_position == DATA_FIRST + 4'd2) begin
      in_wdata[23:16] <= capture_data;
    end
  end

  // access issue
  logic       issue_read;
  logic       issue_write;
  logic       issue;
  logic [7:0] issue_address;
  logic       issue_local;
  logic       handshake_idle;
  logic       issue_mailbox;
  logic       issue_dropped;

  assign issue_read = capture_frame && in_position == ADDRESS_BYTE && in_target && !in_write;
  assign issue_write = capture_frame && in_position == DATA_LAST && in_target && in_write;
  assign issue = issue_read || issue_write;
  assign issue_address = issue_read ? capture_data : in_address;
  assign issue_local = issue_address == RING_STATUS_ADDRESS;
  assign handshake_idle = !mbx_req && !ack_sync;
  assign issue_mailbox = issue && !issue_local && compute_running && handshake_idle;
  assign issue_dropped = issue && !issue_local && !(compute_running && handshake_idle);

  // mailbox side A
  // A request still unanswered at its deadline is withdrawn. By the margin above that happens
  // only when the compute domain was reset during the access, and the compute side never starts
  // a request that was already up when its reset ended.
  logic answer;
  logic withdraw;

  assign answer = mbx_req && ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mbx_req <= 1'b0;
    end else if (issue_mailbox) begin
      mbx_req <= 1'b1;
    end else if (answer || withdraw) begin
      mbx_req <= 1'b0;
    end
  end

  // The held buses have no reset and change only while the handshake is idle, so a reset of
  // either side never shows the compute side a half-loaded access.
  always_ff @(posedge ring_clk) begin
    if (issue_mailbox) begin
      mbx_address <= issue_address;
      mbx_write <= issue_write;
    end
    if (issue_mailbox && issue_write) begin
      mbx_wdata <= {capture_data, in_wdata};
    end
  end

  // forwarding delay
  // The byte after the one that issued an access carries a mark, and its arrival at the last
  // stage is when the answer must be in.
  logic       issued_read;
  logic       issued_write;
  logic       delay_frame [1:LAST-1];
  logic [7:0] delay_data [1:LAST-1];
  logic       delay_read_mark [1:LAST-1];
  logic       delay_write_mark [1:LAST-1];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      issued_read <= 1'b0;
      issued_write <= 1'b0;
      for (int stage = 1; stage < LAST; stage++) begin
        delay_frame[stage] <= 1'b0;
        delay_data[stage] <= '0;
        delay_read_mark[stage] <= 1'b0;
        delay_write_mark[stage] <= 1'b0;
      end
    end else begin
      issued_read <= issue_read;
      issued_write <= issue_write;
      delay_frame[1] <= capture_frame;
      delay_data[1] <= capture_data;
      delay_read_mark[1] <= issued_read;
      delay_write_mark[1] <= issued_write;
      for (int stage = 2; stage < LAST; stage++) begin
        delay_frame[stage] <= delay_frame[stage - 1];
        delay_data[stage] <= delay_data[stage - 1];
        delay_read_mark[stage] <= delay_read_mark[stage - 1];
        delay_write_mark[stage] <= delay_write_mark[stage - 1];
      end
    end
  end

  // answer slots
  // Two accesses can be between issue and use at once, for example a write whose STATUS byte is
  // still on its way when the next frame reads RING_STATUS, so answers alternate between two
  // slots in issue order. An answer that comes after its deadline is dropped.
  logic        in_slot;
  logic        out_slot;
  logic        access_slot;
  logic [1:0]  slot_ack;
  logic [1:0]  slot_open;
  logic [31:0] slot_word [2];
  logic [15:0] dropped_count;
  logic        consume;
  logic        timeout;
  logic        answer_in_time;

  assign consume = delay_read_mark[LAST - 1] || delay_write_mark[LAST - 1];
  assign timeout = consume && slot_open[out_slot];
  assign withdraw = timeout;
  assign answer_in_time = answer && slot_open[access_slot] && !(consume && out_slot == access_slot);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_slot <= 1'b0;
      out_slot <= 1'b0;
      access_slot <= 1'b0;
      slot_ack <= '0;
      slot_open <= '0;
    end else begin
      if (consume) begin
        out_slot <= !out_slot;
        slot_open[out_slot] <= 1'b0;
      end
      if (answer_in_time) begin
        slot_ack[access_slot] <= 1'b1;
        slot_open[access_slot] <= 1'b0;
      end
      if (issue) begin
        in_slot <= !in_slot;
        slot_ack[in_slot] <= issue_local;
        slot_open[in_slot] <= issue_mailbox;
      end
      if (issue_mailbox) begin
        access_slot <= in_slot;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (issue && issue_local) begin
      slot_word[in_slot] <= {15'd0, !compute_running, dropped_count};
    end
    if (answer_in_time) begin
      slot_word[access_slot] <= mbx_rdata;
    end
  end

  // RING_STATUS
  logic [1:0] drop_events;

  assign drop_events = {1'b0, issue_dropped} + {1'b0, timeout};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropped_count <= '0;
    end else if (issue_local && issue_write) begin
      dropped_count <= 16'(drop_events);
    end else if (drop_events != 2'd0) begin
      if (dropped_count > DROPPED_MAX - 16'(drop_events)) begin
        dropped_count <= DROPPED_MAX;
      end else begin
        dropped_count <= dropped_count + 16'(drop_events);
      end
    end
  end

  // frame update into the last stage
  logic        hop_byte;
  logic [7:0]  hop_next;
  logic [31:0] reply_word;
  logic [7:0]  reply_status;
  logic        reply_start;
  logic [31:0] reply_shift;
  logic [2:0]  reply_count;
  logic [7:0]  last_next;
  logic        last_frame;
  logic [7:0]  last_data;

  assign hop_byte = delay_frame[LAST - 1] && !last_frame;
  assign reply_word = slot_ack[out_slot] ? slot_word[out_slot] : DROPPED_PATTERN;
  assign reply_status = {6'd0, !slot_ack[out_slot], slot_ack[out_slot]};
  assign reply_start = delay_read_mark[LAST - 1] && delay_frame[LAST - 1] && delay_frame[LENGTH_PROBE];

  always_comb begin
    if (delay_data[LAST - 1][7]) begin
      hop_next = delay_data[LAST - 1];
    end else if (delay_data[LAST - 1][6:0] != 7'd0) begin
      hop_next = delay_data[LAST - 1] - 8'd1;
    end else begin
      hop_next = 8'h80;
    end
  end

  always_comb begin
    if (hop_byte) begin
      last_next = hop_next;
    end else if (reply_start) begin
      last_next = reply_word[7:0];
    end else if (reply_count != 3'd0) begin
      last_next = reply_shift[7:0];
    end else if (delay_write_mark[LAST - 1] && delay_frame[LAST - 1]) begin
      last_next = reply_status;
    end else begin
      last_next = delay_data[LAST - 1];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_frame <= 1'b0;
      last_data <= '0;
      reply_count <= '0;
    end else begin
      last_frame <= delay_frame[LAST - 1];
      last_data <= last_next;
      if (reply_start) begin
        reply_count <= 3'd4;
      end else if (reply_count != 3'd0) begin
        reply_count <= reply_count - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_start) begin
      reply_shift <= {reply_status, reply_word[31:8]};
    end else if (reply_count != 3'd0) begin
      reply_shift <= {8'd0, reply_shift[31:8]};
    end
  end

  // launch on the falling edge
  always_ff @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= last_frame;
      ring_out_data <= last_data;
    end
  end

endmodule
