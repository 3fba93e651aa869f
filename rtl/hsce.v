// Hot-spot contour extractor, the one hardened level.
module hsce #(
  parameter N_LINKERS = 6
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [127:0] s_pix_tdata,
  input  wire         s_pix_tvalid,
  output wire         s_pix_tready,
  input  wire         s_pix_tlast,
  input  wire [1:0]   s_pix_tuser,

  input  wire [63:0]  s_gauge_tdata,
  input  wire         s_gauge_tvalid,
  output wire         s_gauge_tready,
  input  wire         s_gauge_tlast,

  output wire [127:0] m_rec_tdata,
  output wire         m_rec_tvalid,
  input  wire         m_rec_tready,
  output wire         m_rec_tlast,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [7:0]   ring_in_data,
  input  wire         ring_in_valid,
  output wire [7:0]   ring_out_data,
  output wire         ring_out_valid,

  input  wire         scan_en,
  input  wire         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [16:0]  scan_out
);

  // The chains are stitched into the netlist after synthesis.
  assign scan_out = 17'd0;

  // RESETS
  wire core_reset_n;
  wire ring_reset_n;
  wire core_reset = !core_reset_n;
  wire ring_reset = !ring_reset_n;

  hsce_reset_sync u_rst_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  hsce_reset_sync u_rst_ring (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ring_reset_n)
  );

  // INPUT
  wire         pix_valid;
  wire [127:0] pix_data;
  wire [7:0]   pix_beat;
  wire [11:0]  pix_row;
  wire         pix_frame_bit;
  wire         pix_last;
  wire         front_ready;
  wire         cfg_request;
  wire         cfg_request_bit;
  wire [1:0]   cfg_ready;
  wire [1:0]   input_error;
  wire         input_frame_closed;
  wire         frame_released;

  hsce_input u_input (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .s_pix_tdata        (s_pix_tdata),
    .s_pix_tvalid       (s_pix_tvalid),
    .s_pix_tready       (s_pix_tready),
    .s_pix_tlast        (s_pix_tlast),
    .s_pix_tuser        (s_pix_tuser),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_beat           (pix_beat),
    .pix_row            (pix_row),
    .pix_frame_bit      (pix_frame_bit),
    .pix_last           (pix_last),
    .front_ready        (front_ready),
    .cfg_request        (cfg_request),
    .cfg_request_bit    (cfg_request_bit),
    .cfg_ready          (cfg_ready),
    .input_error        (input_error),
    .input_frame_closed (input_frame_closed),
    .frame_released     (frame_released)
  );

  // LINE BUFFERS AND LANES
  wire [383:0]      image_rows;
  wire              gradient_valid;
  wire [7:0]        gradient_beat;
  wire [127:0]      gradient_data;
  wire [127:0]      gradient_centre;
  wire [111:0]      gradient_above;
  wire [1:0][13:0]  cfg_t_low;
  wire [1:0][13:0]  cfg_t_high;
  wire [1:0][11:0]  cfg_tolerance;
  wire              edge_valid;
  wire [63:0]       edge_word;
  wire [7:0]        edge_strong;
  wire [11:0]       edge_row;
  wire [7:0]        edge_beat;
  wire              edge_frame_bit;
  wire              edge_frame_last;
  wire              edge_marker;
  wire              edge_ready;

  hsce_line_buffers u_linebuf (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .advance         (front_ready),
    .image_valid     (pix_valid),
    .image_beat      (pix_beat),
    .image_data      (pix_data),
    .image_rows      (image_rows),
    .gradient_valid  (gradient_valid),
    .gradient_beat   (gradient_beat),
    .gradient_data   (gradient_data),
    .gradient_centre (gradient_centre),
    .gradient_above  (gradient_above)
  );

  hsce_lane_array u_lanes (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_beat        (pix_beat),
    .pix_row         (pix_row),
    .pix_frame_bit   (pix_frame_bit),
    .pix_last        (pix_last),
    .front_ready     (front_ready),
    .image_rows      (image_rows),
    .gradient_valid  (gradient_valid),
    .gradient_beat   (gradient_beat),
    .gradient_data   (gradient_data),
    .gradient_centre (gradient_centre),
    .gradient_above  (gradient_above),
    .cfg_t_low       (cfg_t_low),
    .cfg_t_high      (cfg_t_high),
    .edge_valid      (edge_valid),
    .edge_word       (edge_word),
    .edge_strong     (edge_strong),
    .edge_row        (edge_row),
    .edge_beat       (edge_beat),
    .edge_frame_bit  (edge_frame_bit),
    .edge_frame_last (edge_frame_last),
    .edge_marker     (edge_marker),
    .edge_ready      (edge_ready)
  );

  // EDGE WRITER
  wire        wr_valid;
  wire [4:0]  wr_bank;
  wire [7:0]  wr_address;
  wire        wr_row_start;
  wire [63:0] wr_data;
  wire [12:0] written_rows;
  wire [7:0]  written_words;
  wire [2:0]  written_frame;
  wire        written_frame_done;
  wire [1:0][4:0] frame_offset;
  wire [31:0] overwrite_ok;
  wire        seed_valid;
  wire [31:0] seed_entry;
  wire        seed_ready;

  hsce_edge_writer u_writer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .edge_valid         (edge_valid),
    .edge_word          (edge_word),
    .edge_strong        (edge_strong),
    .edge_row           (edge_row),
    .edge_beat          (edge_beat),
    .edge_frame_bit     (edge_frame_bit),
    .edge_frame_last    (edge_frame_last),
    .edge_marker        (edge_marker),
    .edge_ready         (edge_ready),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_address         (wr_address),
    .wr_row_start       (wr_row_start),
    .wr_data            (wr_data),
    .written_rows       (written_rows),
    .written_words      (written_words),
    .written_frame      (written_frame),
    .written_frame_done (written_frame_done),
    .frame_offset       (frame_offset),
    .overwrite_ok       (overwrite_ok),
    .seed_valid         (seed_valid),
    .seed_entry         (seed_entry),
    .seed_ready         (seed_ready)
  );

  // LINKING
  wire [N_LINKERS-1:0]       point_valid;
  wire [N_LINKERS-1:0][63:0] point_data;
  wire [N_LINKERS-1:0]       point_ready;
  wire                       link_done;
  wire                       link_done_bit;
  wire [15:0]                link_contours;
  wire [15:0]                link_truncations;

  hsce_linking #(
    .N_LINKERS (N_LINKERS)
  ) u_linking (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_address         (wr_address),
    .wr_row_start       (wr_row_start),
    .wr_data            (wr_data),
    .written_rows       (written_rows),
    .written_words      (written_words),
    .written_frame      (written_frame),
    .written_frame_done (written_frame_done),
    .frame_offset       (frame_offset),
    .overwrite_ok       (overwrite_ok),
    .seed_valid         (seed_valid),
    .seed_entry         (seed_entry),
    .seed_ready         (seed_ready),
    .point_valid        (point_valid),
    .point_data         (point_data),
    .point_ready        (point_ready),
    .link_done          (link_done),
    .link_done_bit      (link_done_bit),
    .link_contours      (link_contours),
    .link_truncations   (link_truncations),
    .frame_released     (frame_released)
  );

  // EPE
  wire [1:0]       epe_point_valid;
  wire [1:0][63:0] epe_point;
  wire             epe_point_ready;
  wire             epe_frame_done;
  wire             epe_frame_bit;
  wire             gauge_valid;
  wire [127:0]     gauge_beat;
  wire             gauge_ready;
  wire             gauge_done;
  wire [15:0]      gauge_errors;
  wire [8:0]       gauges_accepted;

  hsce_epe #(
    .N_LINKERS (N_LINKERS)
  ) u_epe (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .s_gauge_tdata   (s_gauge_tdata),
    .s_gauge_tvalid  (s_gauge_tvalid),
    .s_gauge_tlast   (s_gauge_tlast),
    .s_gauge_tready  (s_gauge_tready),
    .cfg_tolerance   (cfg_tolerance),
    .epe_point_valid (epe_point_valid),
    .epe_point       (epe_point),
    .epe_point_ready (epe_point_ready),
    .epe_frame_done  (epe_frame_done),
    .epe_frame_bit   (epe_frame_bit),
    .gauge_valid     (gauge_valid),
    .gauge_beat      (gauge_beat),
    .gauge_ready     (gauge_ready),
    .gauge_done      (gauge_done),
    .gauge_errors    (gauge_errors),
    .gauges_accepted (gauges_accepted)
  );

  // OUTPUT
  wire        status_update;
  wire [15:0] status_frames;
  wire [15:0] status_contours;
  wire [15:0] status_truncations;
  wire [15:0] status_input_errors;
  wire [15:0] status_gauge_errors;

  hsce_output #(
    .N_LINKERS (N_LINKERS)
  ) u_out (
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .point_valid         (point_valid),
    .point_data          (point_data),
    .point_ready         (point_ready),
    .link_done           (link_done),
    .link_done_bit       (link_done_bit),
    .link_contours       (link_contours),
    .link_truncations    (link_truncations),
    .frame_released      (frame_released),
    .epe_point_valid     (epe_point_valid),
    .epe_point           (epe_point),
    .epe_point_ready     (epe_point_ready),
    .epe_frame_done      (epe_frame_done),
    .epe_frame_bit       (epe_frame_bit),
    .gauge_valid         (gauge_valid),
    .gauge_beat          (gauge_beat),
    .gauge_ready         (gauge_ready),
    .gauge_done          (gauge_done),
    .gauge_errors        (gauge_errors),
    .gauges_accepted     (gauges_accepted),
    .input_error         (input_error),
    .input_frame_closed  (input_frame_closed),
    .status_update       (status_update),
    .status_frames       (status_frames),
    .status_contours     (status_contours),
    .status_truncations  (status_truncations),
    .status_input_errors (status_input_errors),
    .status_gauge_errors (status_gauge_errors),
    .m_rec_tdata         (m_rec_tdata),
    .m_rec_tvalid        (m_rec_tvalid),
    .m_rec_tready        (m_rec_tready),
    .m_rec_tlast         (m_rec_tlast)
  );

  // CONFIGURATION RING
  wire [13:0] ring_t_low;
  wire [13:0] ring_t_high;
  wire [11:0] ring_tolerance;
  wire [15:0] ring_status_frames;
  wire [15:0] ring_status_contours;
  wire [15:0] ring_status_truncations;
  wire [15:0] ring_status_input_errors;
  wire [15:0] ring_status_gauge_errors;

  hsce_ring_node #(
    .N_LINKERS (N_LINKERS)
  ) u_ring (
    .ring_clk                 (ring_clk),
    .ring_reset               (ring_reset),
    .ring_reset_n             (ring_reset_n),
    .scan_en                  (scan_en),
    .ring_in_data             (ring_in_data),
    .ring_in_valid            (ring_in_valid),
    .ring_out_data            (ring_out_data),
    .ring_out_valid           (ring_out_valid),
    .ring_t_low               (ring_t_low),
    .ring_t_high              (ring_t_high),
    .ring_tolerance           (ring_tolerance),
    .ring_status_frames       (ring_status_frames),
    .ring_status_contours     (ring_status_contours),
    .ring_status_truncations  (ring_status_truncations),
    .ring_status_input_errors (ring_status_input_errors),
    .ring_status_gauge_errors (ring_status_gauge_errors)
  );

  hsce_config_sync u_config (
    .clk                      (clk),
    .core_reset               (core_reset),
    .ring_clk                 (ring_clk),
    .ring_reset               (ring_reset),
    .scan_en                  (scan_en),
    .cfg_request              (cfg_request),
    .cfg_request_bit          (cfg_request_bit),
    .cfg_ready                (cfg_ready),
    .cfg_t_low                (cfg_t_low),
    .cfg_t_high               (cfg_t_high),
    .cfg_tolerance            (cfg_tolerance),
    .frame_released           (frame_released),
    .status_update            (status_update),
    .status_frames            (status_frames),
    .status_contours          (status_contours),
    .status_truncations       (status_truncations),
    .status_input_errors      (status_input_errors),
    .status_gauge_errors      (status_gauge_errors),
    .ring_t_low               (ring_t_low),
    .ring_t_high              (ring_t_high),
    .ring_tolerance           (ring_tolerance),
    .ring_status_frames       (ring_status_frames),
    .ring_status_contours     (ring_status_contours),
    .ring_status_truncations  (ring_status_truncations),
    .ring_status_input_errors (ring_status_input_errors),
    .ring_status_gauge_errors (ring_status_gauge_errors)
  );

endmodule
