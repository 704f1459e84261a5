// Ports of attock_pic as the own checks' benches drive them, and the design under test

  logic clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic [15:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;

  wire [15:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;

  logic win_start;
  wire win_done;

  logic [31:0] fl_data;
  logic fl_valid;
  wire fl_ready;

  logic ring_in_clk;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  wire ring_out_clk;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  attock_pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .win_start(win_start),
    .win_done(win_done),
    .fl_data(fl_data),
    .fl_valid(fl_valid),
    .fl_ready(fl_ready),
    .ring_in_clk(ring_in_clk),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_clk(ring_out_clk),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );
