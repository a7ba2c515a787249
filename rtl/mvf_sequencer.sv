// Fit control: six passes over a track buffer, primary selection and the event record.
module mvf_sequencer #(
  parameter int NUM_VERTICES = mvf_pkg::NUM_VERTICES,
  localparam int BANKS = (NUM_VERTICES + 3) / 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // TRACK STORE
  input  logic                         fit_ready,
  output logic                         fit_release,
  output logic                         read_enable,
  output logic [7:0]                   read_address,
  input  logic                         read_valid,
  input  logic [33:0]                  read_data,
  input  logic [15:0]                  fit_z_first,
  input  logic [15:0]                  fit_z_step,
  input  logic [23:0]                  fit_temp_shift,
  input  logic [31:0]                  fit_class_shift,
  input  logic [16:0]                  fit_rho,
  input  logic [11:0]                  fit_pt_min,
  input  logic [2:0]                   fit_q_min,
  input  logic [31:0]                  fit_z_window,
  input  logic [15:0]                  fit_event_number,
  input  logic [5:0]                   fit_status_count,
  input  logic [7:0]                   fit_track_count,
  input  logic [7:0]                   fit_dropped_events,
  input  logic [11:0]                  fit_dropped_tracks,

  // WEIGHT STORE
  input  logic                         write_free,
  output logic [BANKS-1:0]             record_write,
  output logic [7:0]                   record_row,
  output logic [BANKS*32-1:0]          record_data,
  output logic                         record_done,

  // LANES AND NORMALIZER
  output logic                         seed_load,
  output logic signed [15:0]           seed_first,
  output logic signed [15:0]           seed_step,
  output logic [16:0]                  rho,
  output logic                         trk_valid,
  output logic                         trk_first,
  output logic                         trk_last,
  output logic                         trk_final,
  output logic [7:0]                   trk_index,
  output logic signed [15:0]           trk_z0,
  output logic [11:0]                  trk_pt,
  output logic [4:0]                   trk_shift,
  output logic                         trk_accept,
  input  logic [NUM_VERTICES*16-1:0]   z_pos_all,
  input  logic [NUM_VERTICES*24-1:0]   sum_w_all,
  input  logic [NUM_VERTICES*36-1:0]   sum_p_all
);

  localparam int K = NUM_VERTICES;
  localparam int READ_TO_BUS = 4;       // address at the macro to track on the bus
  localparam int SEED_SETTLE = 8;       // seed_load to start positions at z_pos, for N = 0
  localparam int PASS_GAP = mvf_pkg::LANE_PASS_GAP;
  localparam int TAIL = READ_TO_BUS + mvf_pkg::LANE_FINAL_DONE;
  localparam int RECORD_ROWS = 11;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    READ,
    GAP,
    DRAIN,
    SELECT,
    RECORD
  } state_t;

  logic         rst;
  state_t       state;
  logic         start;
  logic         settings_clk;

  // SETTINGS OF THE FIT
  logic [15:0]  z_first;
  logic [15:0]  z_step;
  logic [23:0]  temp_shift;
  logic [31:0]  class_shift;
  logic [11:0]  pt_min;
  logic [2:0]   q_min;
  logic [31:0]  z_window;
  logic [15:0]  event_number;
  logic [5:0]   status_count;
  logic [7:0]   track_count;
  logic [7:0]   dropped_events;
  logic [11:0]  dropped_tracks;

  // PASS CONTROL
  logic [2:0]   pass;
  logic         last_read;
  logic         final_pass;
  logic [7:0]   wait_count;
  logic [11:0]  fit_cycles;
  logic [7:0]   gap_cycles;
  logic [7:0]   longest_gap;
  logic         counting;

  // READ PIPELINE
  logic [1:0]   tag_first;
  logic [1:0]   tag_last;
  logic [2:0]   tag_pass [2];
  logic [7:0]   tag_index [2];
  logic         track_valid;
  logic         track_first;
  logic         track_last;
  logic [2:0]   track_pass;
  logic [7:0]   track_index;
  logic [33:0]  track_word;
  logic [3:0]   class_term;
  logic [3:0]   temp_term;
  logic signed [15:0] track_z0;
  logic         pass_cut;

  // PRIMARY SELECTION
  logic         select_clk;
  logic [4:0]   select_step;
  logic [35:0]  sum_p [16];
  logic [35:0]  candidate;
  logic [3:0]   candidate_index;
  logic [35:0]  best;
  logic [3:0]   best_index;

  // RECORD
  logic         record_clk;
  logic [3:0]   record_step;
  logic [3:0]   record_offset;
  logic [31:0]  record_word [BANKS];

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // FIT START
  assign start = (state == IDLE) & fit_ready & write_free & ~record_done;

  mvf_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // The track buffer is released after the last read, so the fit keeps its
  // own copy of the buffer's settings until the record is written.
  always_ff @(posedge settings_clk) begin
    z_first        <= fit_z_first;
    z_step         <= fit_z_step;
    temp_shift     <= fit_temp_shift;
    class_shift    <= fit_class_shift;
    rho            <= fit_rho;
    pt_min         <= fit_pt_min;
    q_min          <= fit_q_min;
    z_window       <= fit_z_window;
    event_number   <= fit_event_number;
    status_count   <= fit_status_count;
    track_count    <= fit_track_count;
    dropped_events <= fit_dropped_events;
    dropped_tracks <= fit_dropped_tracks;
  end

  assign seed_first = z_first;
  assign seed_step  = z_step;

  // STATE MACHINE
  assign last_read  = (read_address == track_count - 8'd1);
  assign final_pass = (pass == 3'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      seed_load    <= 1'b0;
      fit_release  <= 1'b0;
      pass         <= 3'd0;
      read_address <= 8'd0;
      wait_count   <= 8'd0;
      select_step  <= 5'd0;
      record_step  <= 4'd0;
      record_done  <= 1'b0;
    end else begin
      seed_load   <= start;
      fit_release <= 1'b0;
      record_done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= SEED;
          end
        end

        SEED: begin
          pass         <= 3'd0;
          read_address <= 8'd0;
          if (track_count == 8'd0) begin
            fit_release <= 1'b1;
            wait_count  <= 8'(SEED_SETTLE);
            state       <= DRAIN;
          end else begin
            state <= READ;
          end
        end

        READ: begin
          if (!last_read) begin
            read_address <= read_address + 8'd1;
          end else if (final_pass) begin
            fit_release <= 1'b1;
            wait_count  <= 8'(TAIL);
            state       <= DRAIN;
          end else if (PASS_GAP > 1) begin
            read_address <= 8'd0;
            pass         <= pass + 3'd1;
            wait_count   <= 8'(PASS_GAP - 1);
            state        <= GAP;
          end else begin
            read_address <= 8'd0;
            pass         <= pass + 3'd1;
          end
        end

        GAP: begin
          wait_count <= wait_count - 8'd1;
          if (wait_count == 8'd1) begin
            state <= READ;
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 8'd1;
          if (wait_count == 8'd1) begin
            select_step <= 5'd0;
            state       <= SELECT;
          end
        end

        SELECT: begin
          select_step <= select_step + 5'd1;
          if (select_step == 5'(K)) begin
            record_step <= 4'd0;
            state       <= RECORD;
          end
        end

        RECORD: begin
          record_step <= record_step + 4'd1;
          if (record_step == 4'(RECORD_ROWS - 1)) begin
            record_done <= 1'b1;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_enable = (state == READ);

  // FIT COUNTERS
  // Fit cycles run from the first read through the cycle in which the final
  // positions are stable. An event of no tracks reports zero.
  assign counting = (track_count != 8'd0) & ((state == READ) | (state == GAP) | (state == DRAIN));

  always_ff @(posedge clk) begin
    if (state == SEED) begin
      fit_cycles  <= 12'd0;
      gap_cycles  <= 8'd0;
      longest_gap <= 8'd0;
    end else begin
      if (counting && fit_cycles != 12'hFFF) begin
        fit_cycles <= fit_cycles + 12'd1;
      end
      if (state == READ && last_read) begin
        gap_cycles <= 8'd1;
      end else if (state == GAP && gap_cycles != 8'hFF) begin
        gap_cycles <= gap_cycles + 8'd1;
      end
      if (state == READ && read_address == 8'd0 && pass != 3'd0 && gap_cycles > longest_gap) begin
        longest_gap <= gap_cycles;
      end
    end
  end

  // READ TAGS
  // Tags follow each read through the macro and the wrapper register.
  always_ff @(posedge clk) begin
    tag_first[0] <= (read_address == 8'd0);
    tag_last[0]  <= last_read;
    tag_pass[0]  <= pass;
    tag_index[0] <= read_address;
    tag_first[1] <= tag_first[0];
    tag_last[1]  <= tag_last[0];
    tag_pass[1]  <= tag_pass[0];
    tag_index[1] <= tag_index[0];
  end

  // TRACK REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    track_word  <= read_data;
    track_first <= tag_first[1];
    track_last  <= tag_last[1];
    track_pass  <= tag_pass[1];
    track_index <= tag_index[1];
  end

  // CUTS AND SHIFT
  assign track_z0   = track_word[15:0];
  assign class_term = class_shift[4*track_word[30:28] +: 4];
  assign temp_term  = temp_shift[4*track_pass +: 4];
  assign pass_cut   = (track_word[27:16] >= pt_min)
                    & (track_word[33:31] >= q_min)
                    & (track_z0 >= $signed(z_window[15:0]))
                    & (track_z0 <= $signed(z_window[31:16]));

  // TRACK BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_valid <= 1'b0;
      trk_first <= 1'b0;
      trk_last  <= 1'b0;
      trk_final <= 1'b0;
    end else begin
      trk_valid <= track_valid;
      trk_first <= track_valid & track_first;
      trk_last  <= track_valid & track_last;
      trk_final <= track_valid & (track_pass == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    trk_index  <= track_index;
    trk_z0     <= track_z0;
    trk_pt     <= track_word[27:16];
    trk_shift  <= {1'b0, class_term} + {1'b0, temp_term};
    trk_accept <= pass_cut;
  end

  // PRIMARY SELECTION
  // One vertex is compared per cycle, the lowest index winning a tie. The
  // lanes clear their sums at seed_load, so an empty event selects vertex 0.
  for (genvar lane = 0; lane < 16; lane++) begin : g_sum_p
    if (lane < K) begin : g_lane
      assign sum_p[lane] = sum_p_all[36*lane +: 36];
    end else begin : g_none
      assign sum_p[lane] = 36'd0;
    end
  end

  mvf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (state == SELECT),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    candidate       <= sum_p[select_step[3:0]];
    candidate_index <= select_step[3:0];
    if (select_step != 5'd0) begin
      if (candidate_index == 4'd0 || candidate > best) begin
        best       <= candidate;
        best_index <= candidate_index;
      end
    end
  end

  // EVENT RECORD
  // Bank b holds vertices 4b to 4b+3 in rows 192 to 199, two rows each.
  // Bank 0 also holds the event's own fields in rows 200 to 202.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_record
    logic [31:0] vertex_word [8];

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      if (4 * bank + slot < K) begin : g_vertex
        localparam int LANE = 4 * bank + slot;
        logic [15:0] position;
        logic [15:0] weight_sum;
        logic [23:0] pt_sum;

        assign position   = z_pos_all[16*LANE +: 16];
        assign weight_sum = sum_w_all[24*LANE + 8 +: 16];
        assign pt_sum     = sum_p_all[36*LANE + 12 +: 24];
        assign vertex_word[2*slot]     = {position, weight_sum};
        assign vertex_word[2*slot + 1] = {8'd0, pt_sum};
      end else begin : g_empty
        assign vertex_word[2*slot]     = 32'd0;
        assign vertex_word[2*slot + 1] = 32'd0;
      end
    end

    if (bank == 0) begin : g_event
      assign record_word[bank] = (record_step == 4'd8)  ? {event_number, track_count, 2'd0, status_count}
                               : (record_step == 4'd9)  ? {best_index, fit_cycles, longest_gap, dropped_events}
                               : (record_step == 4'd10) ? {20'd0, dropped_tracks}
                               : vertex_word[record_step[2:0]];
    end else begin : g_vertices
      assign record_word[bank] = vertex_word[record_step[2:0]];
    end
  end

  mvf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (state == RECORD),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // Record rows 192 to 202 share their upper four bits, which are not registered.
  assign record_row = {4'b1100, record_offset};

  always_ff @(posedge record_clk) begin
    record_offset <= record_step;
    for (int bank = 0; bank < BANKS; bank++) begin
      record_data[32*bank +: 32] <= record_word[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        record_write[bank] <= (state == RECORD) && (record_step < 4'd8 || bank == 0);
      end
    end
  end

endmodule
