// Ping-pong track buffers T0 and T1 with each event's settings and track count.
module mvf_track_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGEST
  input  logic         store_write,
  input  logic [7:0]   store_address,
  input  logic [33:0]  store_data,
  input  logic         header_accept,
  input  logic [15:0]  event_number,
  input  logic [5:0]   status_count,
  input  logic         event_close,
  input  logic [7:0]   track_count,
  input  logic [7:0]   dropped_events,
  input  logic [11:0]  dropped_tracks,
  output logic         buffer_free,

  // CONFIGURATION
  input  logic [15:0]  z_first,
  input  logic [15:0]  z_step,
  input  logic [23:0]  temp_shift,
  input  logic [31:0]  class_shift,
  input  logic [16:0]  rho,
  input  logic [11:0]  pt_min,
  input  logic [2:0]   q_min,
  input  logic [31:0]  z_window,

  // SEQUENCER
  output logic         fit_ready,
  input  logic         fit_release,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic         read_valid,
  output logic [33:0]  read_data,
  output logic [15:0]  fit_z_first,
  output logic [15:0]  fit_z_step,
  output logic [23:0]  fit_temp_shift,
  output logic [31:0]  fit_class_shift,
  output logic [16:0]  fit_rho,
  output logic [11:0]  fit_pt_min,
  output logic [2:0]   fit_q_min,
  output logic [31:0]  fit_z_window,
  output logic [15:0]  fit_event_number,
  output logic [5:0]   fit_status_count,
  output logic [7:0]   fit_track_count,
  output logic [7:0]   fit_dropped_events,
  output logic [11:0]  fit_dropped_tracks
);

  localparam int OPEN_BITS = 174;       // settings, event number, status count
  localparam int CLOSE_BITS = 28;       // track count, drop counts

  logic                  rst;
  logic [1:0]            complete;
  logic                  fill_select;
  logic                  fit_select;
  logic [OPEN_BITS-1:0]  open_fields;
  logic [CLOSE_BITS-1:0] close_fields;
  wire  [1:0][OPEN_BITS-1:0]  open_snapshot;
  wire  [1:0][CLOSE_BITS-1:0] close_snapshot;
  wire  [1:0]            buffer_rvalid;
  wire  [1:0][33:0]      buffer_rdata;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // BUFFER STATE
  // Buffers fill in the order T0, T1, T0 and are fitted in the same order.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete    <= 2'b00;
      fill_select <= 1'b0;
      fit_select  <= 1'b0;
    end else begin
      if (event_close) begin
        complete[fill_select] <= 1'b1;
        fill_select           <= ~fill_select;
      end
      if (fit_release) begin
        complete[fit_select] <= 1'b0;
        fit_select           <= ~fit_select;
      end
    end
  end

  assign buffer_free = ~complete[fill_select];
  assign fit_ready   = complete[fit_select];

  // SNAPSHOTS
  assign open_fields  = {z_window, q_min, pt_min, rho, class_shift, temp_shift, z_step, z_first,
                         event_number, status_count};
  assign close_fields = {track_count, dropped_events, dropped_tracks};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic                  open_enable;
    logic                  close_enable;
    logic                  open_clk;
    logic                  close_clk;
    logic [OPEN_BITS-1:0]  open_value;
    logic [CLOSE_BITS-1:0] close_value;

    assign open_enable  = header_accept && fill_select == buffer;
    assign close_enable = event_close && fill_select == buffer;

    mvf_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_enable),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    mvf_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_enable),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge open_clk) begin
      open_value <= open_fields;
    end

    always_ff @(posedge close_clk) begin
      close_value <= close_fields;
    end

    assign open_snapshot[buffer]  = open_value;
    assign close_snapshot[buffer] = close_value;

    // MEMORY
    logic        buffer_write;
    logic        buffer_read;
    logic        buffer_enable;
    logic [7:0]  buffer_address;
    logic        sram_rvalid;
    logic [33:0] sram_rdata;

    assign buffer_write   = store_write && fill_select == buffer;
    assign buffer_read    = read_enable && fit_select == buffer;
    assign buffer_enable  = buffer_write | buffer_read;
    assign buffer_address = buffer_write ? store_address : read_address;

    mvf_sram_track u_sram (
      .clk    (clk),
      .rst    (rst),
      .ce     (buffer_enable),
      .we     (buffer_write),
      .addr   (buffer_address),
      .wdata  (store_data),
      .rvalid (sram_rvalid),
      .rdata  (sram_rdata)
    );

    assign buffer_rvalid[buffer] = sram_rvalid;
    assign buffer_rdata[buffer]  = sram_rdata;
  end

  // READ PORT
  // The data are selected by their own valid because fit_select moves on
  // at the release, while the last reads are still in the wrappers.
  assign read_valid = |buffer_rvalid;
  assign read_data  = buffer_rvalid[1] ? buffer_rdata[1] : buffer_rdata[0];

  assign {fit_z_window, fit_q_min, fit_pt_min, fit_rho, fit_class_shift, fit_temp_shift, fit_z_step,
          fit_z_first, fit_event_number, fit_status_count} = open_snapshot[fit_select];
  assign {fit_track_count, fit_dropped_events, fit_dropped_tracks} = close_snapshot[fit_select];

endmodule
