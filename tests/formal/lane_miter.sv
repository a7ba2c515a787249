module lane_miter #(
  parameter int INDEX = 2,
  parameter bit PRODUCT_RESET = 0,      // lemmas for product_valid's reset value, else for the divider's done
  parameter bit COMBINE_LAST = 0        // lemmas and contiguous passes for a last flag stuck at 1
) (
  input logic               clk,
  input logic               rst,
  input logic               seed_load,
  input logic signed [15:0] seed_first,
  input logic signed [15:0] seed_step,
  input logic               trk_valid,
  input logic               trk_first,
  input logic               trk_last,
  input logic               trk_final,
  input logic [7:0]         trk_index,
  input logic signed [15:0] trk_z0,
  input logic [11:0]        trk_pt,
  input logic [4:0]         trk_shift,
  input logic               trk_accept,
  input logic [16:0]        recip_y_design,
  input logic [4:0]         recip_h_design,
  input logic [16:0]        recip_y_idle,
  input logic [4:0]         recip_h_idle
);

  localparam int NORM_LATENCY = mvf_pkg::NORM_LATENCY;
  localparam int PASS_GAP = mvf_pkg::LANE_PASS_GAP;
  localparam int FINAL_DONE = mvf_pkg::LANE_FINAL_DONE;
  localparam int COMBINE_STAGE = mvf_pkg::LANE_COMBINE_STAGE;
  localparam int START_STAGE = mvf_pkg::LANE_SUM_LATENCY;
  localparam logic [6:0] FAR = 7'd127;

  logic [4:0]         line_shift;
  logic               line_accept;
  logic signed [15:0] line_z0;
  logic [11:0]        line_pt;
  logic               line_first;
  logic               line_last;
  logic               line_final;
  logic [7:0]         line_index;

  logic               g_valid_design, g_valid_mutant;
  logic [16:0]        g_design, g_mutant;
  logic               wt_valid_design, wt_valid_mutant;
  logic               wt_final_design, wt_final_mutant;
  logic [7:0]         wt_byte_design, wt_byte_mutant;
  logic signed [15:0] z_design, z_mutant;
  logic [23:0]        sum_w_design, sum_w_mutant;
  logic [35:0]        sum_p_design, sum_p_mutant;

  logic [NORM_LATENCY-1:0] norm_valid;
  logic                    recip_valid;
  logic [16:0]             recip_y_mutant;
  logic [4:0]              recip_h_mutant;
  logic [6:0]              since_last;       // cycles since trk_last, FAR when none since the reset
  logic                    seed_seen;
  logic                    sums_seeded;
  logic                    reset_1;          // rst one cycle ago
  logic                    reset_2;          // rst two cycles ago

  // NORMALIZER
  // 1/Z of a slot depends on that slot's terms alone, so both lanes get the
  // same value in valid slots and unrelated values in idle ones.
  always_ff @(posedge clk) begin
    if (rst) norm_valid <= '0;
    else norm_valid <= {norm_valid[NORM_LATENCY-2:0], g_valid_design};
  end

  assign recip_valid = norm_valid[NORM_LATENCY-1];
  assign recip_y_mutant = recip_valid ? recip_y_design : recip_y_idle;
  assign recip_h_mutant = recip_valid ? recip_h_design : recip_h_idle;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      since_last <= FAR;
      seed_seen <= 1'b0;
      sums_seeded <= 1'b0;
    end else begin
      if (trk_last) since_last <= 7'd1;
      else if (since_last != FAR) since_last <= since_last + 7'd1;
      if (seed_load) seed_seen <= 1'b1;
      if (seed_seen) sums_seeded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_1 <= rst;
    reset_2 <= reset_1;
  end

  always_comb begin
    if (!trk_valid) assume (!trk_first && !trk_last && !trk_final);
    if (trk_valid) assume (seed_seen && since_last >= 7'(PASS_GAP));
  end

  // SHARED DELAY LINE
  mvf_track_delay u_line (
    .clk (clk), .rst (rst),
    .trk_first (trk_first), .trk_last (trk_last), .trk_final (trk_final), .trk_index (trk_index),
    .trk_z0 (trk_z0), .trk_pt (trk_pt), .trk_shift (trk_shift), .trk_accept (trk_accept),
    .line_shift (line_shift), .line_accept (line_accept), .line_z0 (line_z0), .line_pt (line_pt),
    .line_first (line_first), .line_last (line_last), .line_final (line_final), .line_index (line_index)
  );

  // LANES
  mvf_lane #(.INDEX (INDEX)) u_design (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .seed_load (seed_load), .seed_first (seed_first), .seed_step (seed_step),
    .trk_valid (trk_valid), .trk_z0 (trk_z0),
    .line_shift (line_shift), .line_accept (line_accept), .line_z0 (line_z0), .line_pt (line_pt),
    .line_first (line_first), .line_last (line_last),
    .g_valid (g_valid_design), .g_out (g_design),
    .recip_valid (recip_valid), .recip_y (recip_y_design), .recip_h (recip_h_design),
    .wt_valid (wt_valid_design), .wt_byte (wt_byte_design),
    .z_pos (z_design), .sum_w (sum_w_design), .sum_p (sum_p_design)
  );

  mvf_lane #(.INDEX (INDEX)) u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .seed_load (seed_load), .seed_first (seed_first), .seed_step (seed_step),
    .trk_valid (trk_valid), .trk_z0 (trk_z0),
    .line_shift (line_shift), .line_accept (line_accept), .line_z0 (line_z0), .line_pt (line_pt),
    .line_first (line_first), .line_last (line_last),
    .g_valid (g_valid_mutant), .g_out (g_mutant),
    .recip_valid (recip_valid), .recip_y (recip_y_mutant), .recip_h (recip_h_mutant),
    .wt_valid (wt_valid_mutant), .wt_byte (wt_byte_mutant),
    .z_pos (z_mutant), .sum_w (sum_w_mutant), .sum_p (sum_p_mutant)
  );

  // WHAT THE FITTER READS
  // The normalizer takes g in valid slots, the weight store takes bytes with
  // wt_valid and the line's final flag, and the sequencer reads the sums and
  // positions in its select and record states, which come after a seed and at
  // least LANE_FINAL_DONE cycles after the last track. The stored index comes
  // from the line, so both lanes share it.
  assign wt_final_design = wt_valid_design & line_final;
  assign wt_final_mutant = wt_valid_mutant & line_final;

  always_comb begin
    assert (g_valid_design == g_valid_mutant);
    assert (wt_final_design == wt_final_mutant);
    if (g_valid_design) assert (g_design == g_mutant);
    if (wt_final_design) assert (wt_byte_design == wt_byte_mutant);
    if (sums_seeded) assert (sum_w_design == sum_w_mutant && sum_p_design == sum_p_mutant);
    if (sums_seeded && since_last >= 7'(FINAL_DONE)) assert (z_design == z_mutant);
  end

  // PASS TIMING
  // Lemmas from here on make the proof inductive at a small depth. The last
  // flag on the line and in the lane, the division that it starts and the
  // tracks in flight are tied to since_last.
  always_comb begin
    if (sums_seeded) assert (seed_seen);
    if (u_design.in_valid) assert (sums_seeded && (since_last == 7'd1 || since_last > 7'(PASS_GAP)));
    for (int n = 1; n < COMBINE_STAGE; n++) begin
      if (u_line.last_pipe[n]) assert (since_last == 7'(n));
    end
    if (u_design.combine_last) assert (since_last == 7'(COMBINE_STAGE));
    if (u_design.divide_start) assert (since_last == 7'(START_STAGE));
    if (u_design.u_divider.busy) assert (u_design.u_divider.step <= 5'd16
                                         && since_last == 7'(START_STAGE + 1) + 7'(u_design.u_divider.step));
    if (u_line.last_pipe != '0 || u_design.combine_last || u_design.divide_start || u_design.u_divider.busy)
      assert (sums_seeded);
    if (seed_seen && !sums_seeded) assert (u_design.seed_apply);
  end

  // TRACK STAGES
  // Stage 23 is the mutant's divider start, which takes every track in the
  // combine_last task.
  logic [23:0] stage_valid;             // a track at stage n
  logic [22:0] stage_first;             // the first track of a pass at stage n
  logic [23:0] stage_last;              // the last track of a pass at stage n

  assign stage_valid[0] = trk_valid;
  assign stage_valid[1] = u_design.in_valid;
  assign stage_valid[7:2] = u_design.valid_pipe;
  assign stage_valid[16:8] = norm_valid;
  assign stage_valid[17] = u_design.recip_valid_q;
  assign stage_valid[20:18] = u_design.weight_valid_pipe;
  assign stage_valid[21] = u_design.product_valid;
  assign stage_valid[22] = u_design.combine_valid;
  assign stage_valid[23] = u_mutant.divide_start;

  assign stage_first[0] = trk_first;
  assign stage_first[21:1] = u_line.first_pipe;
  assign stage_first[22] = u_design.combine_first;

  assign stage_last[0] = trk_last;
  assign stage_last[21:1] = u_line.last_pipe;
  assign stage_last[22] = u_design.combine_last;
  assign stage_last[23] = u_design.divide_start;

  // The pT sum's gate stays open while a carry is pending, and a first flag
  // then loads pt_product, which the lanes share only in valid slots. So a
  // first flag at any stage must come with a track.
  always_comb begin
    for (int n = 1; n <= 22; n++) begin
      if (stage_first[n]) assert (stage_valid[n]);
    end
    assert (u_mutant.combine_first == u_design.combine_first);
  end

  // SLOT DATA
  // Data of a valid slot is the same in both lanes at every stage.
  always_comb begin
    if (u_design.valid_pipe[2]) assert (u_design.dz_abs == u_mutant.dz_abs);
    if (u_design.valid_pipe[3]) assert (u_design.square_high == u_mutant.square_high
                                        && u_design.square_cross == u_mutant.square_cross
                                        && u_design.square_low == u_mutant.square_low);
    if (u_design.valid_pipe[4]) assert (u_design.square == u_mutant.square);
    if (u_design.valid_pipe[5]) assert (u_design.argument == u_mutant.argument);
    if (u_design.valid_pipe[6]) assert (u_design.u_exp.base_q == u_mutant.u_exp.base_q
                                        && u_design.u_exp.slope_q == u_mutant.u_exp.slope_q
                                        && u_design.u_exp.fraction_q == u_mutant.u_exp.fraction_q);
    for (int n = 0; n < NORM_LATENCY; n++) begin
      if (norm_valid[n]) assert (u_design.g_pipe[n+8] == u_mutant.g_pipe[n+8]);
    end
    if (u_design.recip_valid_q) assert (u_design.g_pipe[17] == u_mutant.g_pipe[17]
                                        && u_design.recip_y_q == u_mutant.recip_y_q
                                        && u_design.recip_h_q == u_mutant.recip_h_q);
    if (u_design.weight_valid_pipe[18]) assert (u_design.weight_part_0 == u_mutant.weight_part_0
                                                && u_design.weight_part_1 == u_mutant.weight_part_1
                                                && u_design.weight_part_2 == u_mutant.weight_part_2
                                                && u_design.weight_part_3 == u_mutant.weight_part_3
                                                && u_design.weight_shift_1 == u_mutant.weight_shift_1);
    if (u_design.weight_valid_pipe[19]) assert (u_design.weight_product == u_mutant.weight_product
                                                && u_design.weight_shift_2 == u_mutant.weight_shift_2);
    if (u_design.weight_valid_pipe[20]) assert (u_design.weight == u_mutant.weight);
    if (u_design.product_valid) assert (u_design.z_part_0 == u_mutant.z_part_0
                                        && u_design.z_part_1 == u_mutant.z_part_1
                                        && u_design.z_part_2 == u_mutant.z_part_2
                                        && u_design.z_part_3 == u_mutant.z_part_3
                                        && u_design.pt_part_0 == u_mutant.pt_part_0
                                        && u_design.pt_part_1 == u_mutant.pt_part_1
                                        && u_design.pt_part_2 == u_mutant.pt_part_2
                                        && u_design.pt_part_3 == u_mutant.pt_part_3
                                        && u_design.weight_q == u_mutant.weight_q);
    if (u_design.combine_valid) assert (u_design.z_product == u_mutant.z_product
                                        && u_design.pt_product == u_mutant.pt_product
                                        && u_design.weight_combined == u_mutant.weight_combined);
  end

  // DIVIDER AND POSITION
  logic sums_equal;
  logic divider_equal;

  assign sums_equal = sum_w_design == sum_w_mutant && sum_p_design == sum_p_mutant
                    && u_design.pt_carry == u_mutant.pt_carry
                    && u_design.sum_z == u_mutant.sum_z;
  assign divider_equal = u_design.u_divider.remainder == u_mutant.u_divider.remainder
                       && u_design.u_divider.quotient == u_mutant.u_divider.quotient
                       && u_design.u_divider.divisor == u_mutant.u_divider.divisor
                       && u_design.u_divider.negative == u_mutant.u_divider.negative
                       && u_design.u_divider.zero_weight == u_mutant.u_divider.zero_weight;

  always_comb begin
    if (!COMBINE_LAST) assert (u_design.u_divider.busy == u_mutant.u_divider.busy
                               && u_design.u_divider.step == u_mutant.u_divider.step);
  end

  if (PRODUCT_RESET) begin : g_product_reset
    // The mutant's product_valid is 1 through a reset, so its sums take one
    // extra term in the cycle after it. No last flag is in flight then, and the
    // seed clears the sums before anything reads them.
    always_comb begin
      if (u_design.product_valid != u_mutant.product_valid) assert (reset_1);
      if (u_design.combine_valid != u_mutant.combine_valid) assert (reset_2 && !reset_1);
      if (reset_2) assert (u_line.last_pipe == '0 && u_line.first_pipe == '0
                           && !u_design.combine_last && !u_design.combine_first);
      assert (u_design.divide_start == u_mutant.divide_start);
      if (!sums_equal) assert (!sums_seeded);
      assert (divider_equal);
      assert (z_design == z_mutant);
    end

    // Reached in the cover task
    always_comb begin
      cover (!sums_equal && !rst);
    end
  end else if (COMBINE_LAST) begin : g_combine_last
    logic        in_pass;               // a first flag has come and its last flag not yet
    logic        restarted;             // the mutant divider took a start that the design did not
    logic        restarting;
    logic        control_equal;

    // CONTIGUOUS PASSES
    // The sequencer's READ state reads a pass from address 0 to the last address,
    // one address per cycle, from a buffer that the ingest does not write, and each
    // read reaches the track bus four cycles later. So trk_valid stays 1 from a first
    // flag to the next last flag, and a valid track outside a pass carries a first flag.
    always_ff @(posedge clk) begin
      if (rst) in_pass <= 1'b0;
      else if (trk_last) in_pass <= 1'b0;
      else if (trk_valid && trk_first) in_pass <= 1'b1;
    end

    always_comb begin
      if (in_pass) assume (trk_valid && !trk_first);
      if (trk_valid && !in_pass) assume (trk_first);
    end

    // Each track of a pass but the last has its successor one stage behind it,
    // and a track's stage ties it to the cycles since trk_last.
    always_comb begin
      assert (in_pass == (stage_valid[1] && !stage_last[1]));
      for (int n = 1; n <= 23; n++) begin
        if (stage_last[n]) assert (stage_valid[n]);
        if (stage_valid[n] && !stage_last[n]) assert (stage_valid[n-1]);
        if (stage_valid[n]) assert (since_last <= 7'(n) || since_last >= 7'(PASS_GAP + n));
      end
    end

    // DIVIDER RESTARTS
    // The mutant starts its divider on every track at stage 23, and the next
    // track restarts it one cycle later, so it never reaches step 16 inside a
    // pass. The last track starts both dividers from the same sums. A reset in
    // a pass can leave the mutant's data registers apart, which nothing reads
    // until the next start loads them.
    assign control_equal = u_design.u_divider.busy == u_mutant.u_divider.busy
                         && u_design.u_divider.step == u_mutant.u_divider.step;
    assign restarting = u_mutant.u_divider.busy && u_mutant.u_divider.step == 5'd0
                      && u_mutant.divide_start && !u_design.u_divider.busy;

    always_comb begin
      assert (sums_equal);
      assert (z_design == z_mutant);
      if (!control_equal) assert (restarting);
      if (!divider_equal) assert (restarting || (!u_design.u_divider.busy && !u_mutant.u_divider.busy));
    end

    // Reached in the cover task
    always_ff @(posedge clk) begin
      if (rst) restarted <= 1'b0;
      else if (u_mutant.divide_start && !u_design.divide_start) restarted <= 1'b1;
    end

    always_comb begin
      cover (u_mutant.divide_start && !u_design.divide_start && !rst);
      cover (restarted && u_design.divide_done && !rst);
    end
  end else begin : g_divider_done
    // The mutant writes a partial quotient into z_pos in every cycle of a
    // division. The last write is the right one, and no track reads z_pos
    // while the division runs.
    always_comb begin
      assert (sums_equal);
      assert (divider_equal);
      if (z_design != z_mutant)
        assert ((u_design.u_divider.busy && u_design.u_divider.step != 5'd0 && !u_design.divide_hold) || !sums_seeded);
    end

    // Reached in the cover task
    always_comb begin
      cover (z_design != z_mutant && u_design.u_divider.step == 5'd16);
      cover (trk_valid && trk_first && since_last == 7'(PASS_GAP) && z_design == z_mutant && !u_design.seed_apply);
    end
  end

endmodule
