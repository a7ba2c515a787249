// Multi-vertex fitter of one Level-1 track trigger processor.
module mvf_fitter #(
  parameter int NUM_VERTICES = mvf_pkg::NUM_VERTICES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int K = NUM_VERTICES;
  localparam int BANKS = (K + 3) / 4;

  logic                 core_reset_n;

  // FIFO TO INGEST
  logic                 rx_reset;
  logic                 fifo_valid;
  logic [63:0]          fifo_word;
  logic                 fifo_lost;
  logic [7:0]           fifo_lost_count;
  logic                 fifo_pop;

  // INGEST TO TRACK STORE AND CONFIGURATION
  logic                 buffer_free;
  logic                 store_write;
  logic [7:0]           store_address;
  logic [33:0]          store_data;
  logic                 header_accept;
  logic [15:0]          event_number;
  logic                 event_close;
  logic [7:0]           track_count;
  logic [7:0]           dropped_events;
  logic [11:0]          dropped_tracks;
  logic                 event_drop;
  logic                 queue_full;
  logic                 queue_almost_full;
  logic                 packet_valid;
  logic [7:0]           packet_address;
  logic [15:0]          packet_tag;
  logic [31:0]          packet_data;
  logic                 open_limit;
  logic                 open_almost;
  logic [5:0]           accept_status_count;

  // SHADOW REGISTERS
  logic [15:0]          z_first;
  logic [15:0]          z_step;
  logic [23:0]          temp_shift;
  logic [31:0]          class_shift;
  logic [16:0]          rho;
  logic [11:0]          pt_min;
  logic [2:0]           q_min;
  logic [31:0]          z_window;

  // TRACK STORE TO SEQUENCER
  logic                 fit_ready;
  logic                 fit_release;
  logic                 read_enable;
  logic [7:0]           read_address;
  logic                 read_valid;
  logic [33:0]          read_data;
  logic [15:0]          fit_z_first;
  logic [15:0]          fit_z_step;
  logic [23:0]          fit_temp_shift;
  logic [31:0]          fit_class_shift;
  logic [16:0]          fit_rho;
  logic [11:0]          fit_pt_min;
  logic [2:0]           fit_q_min;
  logic [31:0]          fit_z_window;
  logic [15:0]          fit_event_number;
  logic [5:0]           fit_status_count;
  logic [7:0]           fit_track_count;
  logic [7:0]           fit_dropped_events;
  logic [11:0]          fit_dropped_tracks;

  // TRACK BUS AND LANES
  logic                 seed_load;
  logic signed [15:0]   seed_first;
  logic signed [15:0]   seed_step;
  logic [16:0]          fit_rho_q;
  logic                 trk_valid;
  logic                 trk_first;
  logic                 trk_last;
  logic                 trk_final;
  logic [7:0]           trk_index;
  logic signed [15:0]   trk_z0;
  logic [11:0]          trk_pt;
  logic [4:0]           trk_shift;
  logic                 trk_accept;
  logic [K-1:0]         g_valid;
  logic [K*17-1:0]      g_all;
  logic                 recip_valid;
  logic [16:0]          recip_y;
  logic [4:0]           recip_h;
  logic [4:0]           line_shift;
  logic                 line_accept;
  logic signed [15:0]   line_z0;
  logic [11:0]          line_pt;
  logic                 line_first;
  logic                 line_last;
  logic                 line_final;
  logic [7:0]           line_index;
  logic                 line_reset;
  logic [K-1:0]         wt_valid;
  logic [K*8-1:0]       wt_bytes;
  logic                 wt_final;
  logic [K*16-1:0]      z_pos_all;
  logic [K*24-1:0]      sum_w_all;
  logic [K*36-1:0]      sum_p_all;
  logic                 normalizer_reset;

  // WEIGHT STORE
  logic                 write_free;
  logic [BANKS-1:0]     record_write;
  logic [7:0]           record_row;
  logic [BANKS*32-1:0]  record_data;
  logic                 record_done;
  logic                 weight_read_ready;
  logic                 weight_read_enable;
  logic [7:0]           weight_read_row;
  logic                 weight_read_valid;
  logic [BANKS*32-1:0]  weight_read_data;
  logic                 weight_read_release;

  // STATUS QUEUE TO OUTPUT
  logic [56:0]          status_head;
  logic                 queue_empty;
  logic                 block_empty;
  logic                 status_pop;
  logic                 trailer_left;

  // RESETS
  mvf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // INGEST
  mvf_async_fifo u_fifo (
    .clk_rx         (clk_rx),
    .clk_core       (clk_core),
    .rst_rx_n       (rst_rx_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .pop            (fifo_pop),
    .out_valid      (fifo_valid),
    .out_word       (fifo_word),
    .out_lost       (fifo_lost),
    .out_lost_count (fifo_lost_count),
    .read_reset     (rx_reset)
  );

  mvf_ingest u_ingest (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .rx_reset          (rx_reset),
    .fifo_valid        (fifo_valid),
    .fifo_word         (fifo_word),
    .fifo_lost         (fifo_lost),
    .fifo_lost_count   (fifo_lost_count),
    .fifo_pop          (fifo_pop),
    .buffer_free       (buffer_free),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_data        (store_data),
    .header_accept     (header_accept),
    .event_number      (event_number),
    .event_close       (event_close),
    .track_count       (track_count),
    .dropped_events    (dropped_events),
    .dropped_tracks    (dropped_tracks),
    .event_drop        (event_drop),
    .queue_full        (queue_full),
    .queue_almost_full (queue_almost_full),
    .open_limit        (open_limit),
    .open_almost       (open_almost),
    .packet_valid      (packet_valid),
    .packet_address    (packet_address),
    .packet_tag        (packet_tag),
    .packet_data       (packet_data)
  );

  // CONFIGURATION
  mvf_config u_config (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .packet_valid        (packet_valid),
    .packet_address      (packet_address),
    .packet_tag          (packet_tag),
    .packet_data         (packet_data),
    .header_accept       (header_accept),
    .event_drop          (event_drop),
    .queue_full          (queue_full),
    .queue_almost_full   (queue_almost_full),
    .open_limit          (open_limit),
    .open_almost         (open_almost),
    .accept_status_count (accept_status_count),
    .z_first             (z_first),
    .z_step              (z_step),
    .temp_shift          (temp_shift),
    .class_shift         (class_shift),
    .rho                 (rho),
    .pt_min              (pt_min),
    .q_min               (q_min),
    .z_window            (z_window),
    .status_pop          (status_pop),
    .trailer_left        (trailer_left),
    .queue_empty         (queue_empty),
    .block_empty         (block_empty),
    .status_head         (status_head)
  );

  // TRACK STORE
  mvf_track_store u_track_store (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_data         (store_data),
    .header_accept      (header_accept),
    .event_number       (event_number),
    .status_count       (accept_status_count),
    .event_close        (event_close),
    .track_count        (track_count),
    .dropped_events     (dropped_events),
    .dropped_tracks     (dropped_tracks),
    .buffer_free        (buffer_free),
    .z_first            (z_first),
    .z_step             (z_step),
    .temp_shift         (temp_shift),
    .class_shift        (class_shift),
    .rho                (rho),
    .pt_min             (pt_min),
    .q_min              (q_min),
    .z_window           (z_window),
    .fit_ready          (fit_ready),
    .fit_release        (fit_release),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .fit_z_first        (fit_z_first),
    .fit_z_step         (fit_z_step),
    .fit_temp_shift     (fit_temp_shift),
    .fit_class_shift    (fit_class_shift),
    .fit_rho            (fit_rho),
    .fit_pt_min         (fit_pt_min),
    .fit_q_min          (fit_q_min),
    .fit_z_window       (fit_z_window),
    .fit_event_number   (fit_event_number),
    .fit_status_count   (fit_status_count),
    .fit_track_count    (fit_track_count),
    .fit_dropped_events (fit_dropped_events),
    .fit_dropped_tracks (fit_dropped_tracks)
  );

  // SEQUENCER
  mvf_sequencer #(
    .NUM_VERTICES (K)
  ) u_sequencer (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fit_ready          (fit_ready),
    .fit_release        (fit_release),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .fit_z_first        (fit_z_first),
    .fit_z_step         (fit_z_step),
    .fit_temp_shift     (fit_temp_shift),
    .fit_class_shift    (fit_class_shift),
    .fit_rho            (fit_rho),
    .fit_pt_min         (fit_pt_min),
    .fit_q_min          (fit_q_min),
    .fit_z_window       (fit_z_window),
    .fit_event_number   (fit_event_number),
    .fit_status_count   (fit_status_count),
    .fit_track_count    (fit_track_count),
    .fit_dropped_events (fit_dropped_events),
    .fit_dropped_tracks (fit_dropped_tracks),
    .write_free         (write_free),
    .record_write       (record_write),
    .record_row         (record_row),
    .record_data        (record_data),
    .record_done        (record_done),
    .seed_load          (seed_load),
    .seed_first         (seed_first),
    .seed_step          (seed_step),
    .rho                (fit_rho_q),
    .trk_valid          (trk_valid),
    .trk_first          (trk_first),
    .trk_last           (trk_last),
    .trk_final          (trk_final),
    .trk_index          (trk_index),
    .trk_z0             (trk_z0),
    .trk_pt             (trk_pt),
    .trk_shift          (trk_shift),
    .trk_accept         (trk_accept),
    .z_pos_all          (z_pos_all),
    .sum_w_all          (sum_w_all),
    .sum_p_all          (sum_p_all)
  );

  // SHARED DELAY LINE
  always_ff @(posedge clk_core) begin
    line_reset <= ~core_reset_n;
  end

  mvf_track_delay u_track_delay (
    .clk         (clk_core),
    .rst         (line_reset),
    .trk_first   (trk_first),
    .trk_last    (trk_last),
    .trk_final   (trk_final),
    .trk_index   (trk_index),
    .trk_z0      (trk_z0),
    .trk_pt      (trk_pt),
    .trk_shift   (trk_shift),
    .trk_accept  (trk_accept),
    .line_shift  (line_shift),
    .line_accept (line_accept),
    .line_z0     (line_z0),
    .line_pt     (line_pt),
    .line_first  (line_first),
    .line_last   (line_last),
    .line_final  (line_final),
    .line_index  (line_index)
  );

  // LANES
  // Each lane, the delay line and the normalizer take the core reset through
  // a register of their own, so no reset net spans the lane array.
  for (genvar lane = 0; lane < K; lane++) begin : g_lane
    logic lane_reset;

    always_ff @(posedge clk_core) begin
      lane_reset <= ~core_reset_n;
    end

    mvf_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk         (clk_core),
      .rst         (lane_reset),
      .scan_en     (scan_en),
      .seed_load   (seed_load),
      .seed_first  (seed_first),
      .seed_step   (seed_step),
      .trk_valid   (trk_valid),
      .trk_z0      (trk_z0),
      .line_shift  (line_shift),
      .line_accept (line_accept),
      .line_z0     (line_z0),
      .line_pt     (line_pt),
      .line_first  (line_first),
      .line_last   (line_last),
      .g_valid     (g_valid[lane]),
      .g_out       (g_all[17*lane +: 17]),
      .recip_valid (recip_valid),
      .recip_y     (recip_y),
      .recip_h     (recip_h),
      .wt_valid    (wt_valid[lane]),
      .wt_byte     (wt_bytes[8*lane +: 8]),
      .z_pos       (z_pos_all[16*lane +: 16]),
      .sum_w       (sum_w_all[24*lane +: 24]),
      .sum_p       (sum_p_all[36*lane +: 36])
    );
  end

  // NORMALIZER
  always_ff @(posedge clk_core) begin
    normalizer_reset <= ~core_reset_n;
  end

  mvf_normalizer #(
    .NUM_VERTICES (K)
  ) u_normalizer (
    .clk         (clk_core),
    .rst         (normalizer_reset),
    .rho         (fit_rho_q),
    .g_valid     (g_valid[0]),
    .g_all       (g_all),
    .recip_valid (recip_valid),
    .recip_y     (recip_y),
    .recip_h     (recip_h)
  );

  // WEIGHT STORE
  // Every lane sees the same track in the same cycle, so lane 0's valid
  // stands for all of them. Only the sixth pass's weights are stored.
  assign wt_final = wt_valid[0] & line_final;

  mvf_weight_store #(
    .NUM_VERTICES (K)
  ) u_weight_store (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .wt_valid     (wt_final),
    .wt_index     (line_index),
    .wt_bytes     (wt_bytes),
    .write_free   (write_free),
    .record_write (record_write),
    .record_row   (record_row),
    .record_data  (record_data),
    .record_done  (record_done),
    .read_ready   (weight_read_ready),
    .read_enable  (weight_read_enable),
    .read_row     (weight_read_row),
    .read_valid   (weight_read_valid),
    .read_data    (weight_read_data),
    .read_release (weight_read_release)
  );

  // OUTPUT
  mvf_output #(
    .NUM_VERTICES (K)
  ) u_output (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .read_ready   (weight_read_ready),
    .read_enable  (weight_read_enable),
    .read_row     (weight_read_row),
    .read_valid   (weight_read_valid),
    .read_data    (weight_read_data),
    .read_release (weight_read_release),
    .status_head  (status_head),
    .queue_empty  (queue_empty),
    .block_empty  (block_empty),
    .status_pop   (status_pop),
    .trailer_left (trailer_left)
  );

  // SCAN
  // The chains are stitched after placement and replace this tie.
  assign scan_out = 12'd0;

endmodule
