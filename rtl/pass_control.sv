// Sequences a window as a series of passes over the 2,048 samples, one group of enabled paths a pass.
// An accepted start takes the window, picks the first LANES enabled paths and has the seek load them
// into the lanes. Each pass then feeds sample indices to the lane front, and the index and pass flags
// follow the lane pipeline to the read stage of the chip buffer and the sum ports. The seek for the
// next group runs as soon as the current pass has taken its first sample, so passes run back to back.
module pass_control
  import attock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start_event,
  input  logic window_stored,
  input  logic last_accepted,
  output logic take_window,
  output logic ignored_start,
  output logic busy,
  output logic win_done,

  input  logic [PATHS-1:0] path_enable,

  output logic seek_start,
  output logic [3:0] lane_path [LANES],
  output logic [LANES-1:0] lane_enable,
  input  logic seek_done,

  output logic front_valid,
  output logic front_first,

  output logic request_valid,
  output logic [10:0] request_index,
  output logic request_first,
  output logic request_last,

  input  logic queue_room,
  output logic advance
);

  // The read stage follows the lane front by the lane and lane-sum depths less one, so that the
  // stored sum and the lane sum of a sample meet in the same cycle. The chip buffer and the sum
  // ports register the request once more before their macros, which takes one more cycle off.
  localparam int REQUEST_LAG = LANE_DEPTH + LANE_SUM_DEPTH - 2;

  // stall control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= queue_room && !scan_en;
    end
  end

  // window acceptance
  // take_window is not registered, so the tables are copied on the edge that ends the start_event
  // cycle. A finger word or ring write accepted together with win_start reaches its register one
  // edge later and counts for the next window. Busy clears only after the win_done cycle, so a
  // start in that cycle is still ignored.
  assign take_window = start_event && window_stored && !busy;
  assign ignored_start = start_event && !take_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      win_done <= 1'b0;
    end else begin
      win_done <= last_accepted;
      if (take_window) begin
        busy <= 1'b1;
      end else if (win_done) begin
        busy <= 1'b0;
      end
    end
  end

  // group selection
  logic [PATHS-1:0] enabled;
  logic [PATHS-1:0] remaining;
  logic [PATHS-1:0] candidates [LANES+1];
  logic [PATHS-1:0] lowest [LANES];
  logic [3:0] pick_path [LANES];
  logic [LANES-1:0] pick_enable;

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      enabled[path] = path_enable[path];
    end
  end

  logic select_pending;
  logic select_first;

  always_comb begin
    candidates[0] = select_first ? enabled : remaining;
    for (int lane = 0; lane < LANES; lane++) begin
      lowest[lane] = candidates[lane] & (~candidates[lane] + 1'b1);
      candidates[lane+1] = candidates[lane] & ~lowest[lane];
      pick_enable[lane] = |candidates[lane];
      pick_path[lane] = '0;
      for (int path = 0; path < PATHS; path++) begin
        if (lowest[lane][path]) begin
          pick_path[lane] = 4'(path);
        end
      end
    end
  end

  // group and seek state
  logic group_first;
  logic group_last;
  logic group_ready;
  logic group_available;
  logic seek_running;
  logic seek_done_q;
  logic seek_finished;
  logic front_first_pass;
  logic front_last_pass;
  logic next_group;
  logic start_pass;
  logic [10:0] front_index;
  logic front_index_last;

  assign seek_finished = seek_running && seek_done && !seek_done_q;
  assign next_group = advance && front_valid && front_first && !front_last_pass;
  assign group_available = group_ready || seek_finished;
  assign start_pass = group_available && (!front_valid || (advance && front_index_last));
  assign front_index_last = front_index == 11'(SAMPLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pending <= 1'b0;
      select_first <= 1'b0;
      remaining <= '0;
      lane_enable <= '0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      seek_start <= 1'b0;
      seek_running <= 1'b0;
      seek_done_q <= 1'b0;
      group_ready <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_path[lane] <= '0;
      end
    end else begin
      seek_done_q <= seek_done;
      seek_start <= select_pending;

      if (take_window) begin
        select_pending <= 1'b1;
        select_first <= 1'b1;
      end else if (select_pending) begin
        select_pending <= 1'b0;
        select_first <= 1'b0;
        remaining <= candidates[LANES];
        lane_enable <= pick_enable;
        lane_path <= pick_path;
        group_first <= select_first;
        group_last <= candidates[LANES] == '0;
      end else if (next_group) begin
        select_pending <= 1'b1;
      end

      if (select_pending) begin
        seek_running <= 1'b1;
      end else if (seek_finished) begin
        seek_running <= 1'b0;
      end

      group_ready <= group_available && !start_pass;
    end
  end

  // lane front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_first <= 1'b0;
      front_first_pass <= 1'b0;
      front_last_pass <= 1'b0;
    end else if (start_pass) begin
      front_valid <= 1'b1;
      front_first <= 1'b1;
      front_first_pass <= group_first;
      front_last_pass <= group_last;
    end else if (advance && front_valid) begin
      front_first <= 1'b0;
      if (front_index_last) begin
        front_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      front_index <= '0;
    end else if (advance && front_valid) begin
      front_index <= front_index + 1'b1;
    end
  end

  // index and pass flags down to the read stage
  if (REQUEST_LAG == 0) begin : g_request_direct
    assign request_valid = front_valid;
    assign request_index = front_index;
    assign request_first = front_first_pass;
    assign request_last = front_last_pass;
  end else begin : g_request_delay
    logic valid_delay [REQUEST_LAG];
    logic first_delay [REQUEST_LAG];
    logic last_delay [REQUEST_LAG];
    logic [10:0] index_delay [REQUEST_LAG];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < REQUEST_LAG; stage++) begin
          valid_delay[stage] <= 1'b0;
          first_delay[stage] <= 1'b0;
          last_delay[stage] <= 1'b0;
        end
      end else if (advance) begin
        valid_delay[0] <= front_valid;
        first_delay[0] <= front_first_pass;
        last_delay[0] <= front_last_pass;
        for (int stage = 1; stage < REQUEST_LAG; stage++) begin
          valid_delay[stage] <= valid_delay[stage-1];
          first_delay[stage] <= first_delay[stage-1];
          last_delay[stage] <= last_delay[stage-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        index_delay[0] <= front_index;
        for (int stage = 1; stage < REQUEST_LAG; stage++) begin
          index_delay[stage] <= index_delay[stage-1];
        end
      end
    end

    assign request_valid = valid_delay[REQUEST_LAG-1];
    assign request_index = index_delay[REQUEST_LAG-1];
    assign request_first = first_delay[REQUEST_LAG-1];
    assign request_last = last_delay[REQUEST_LAG-1];
  end

endmodule
