// One vertex lane: Gaussian term, weight, pass sums and position of vertex INDEX.
module mvf_lane
  import mvf_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // FIT START
  input  logic               seed_load,
  input  logic signed [15:0] seed_first,
  input  logic signed [15:0] seed_step,

  // TRACK BUS
  input  logic               trk_valid,
  input  logic signed [15:0] trk_z0,

  // SHARED DELAY LINE
  input  logic [4:0]         line_shift,
  input  logic               line_accept,
  input  logic signed [15:0] line_z0,
  input  logic [11:0]        line_pt,
  input  logic               line_first,
  input  logic               line_last,

  // NORMALIZER
  output logic               g_valid,
  output logic [16:0]        g_out,
  input  logic               recip_valid,
  input  logic [16:0]        recip_y,
  input  logic [4:0]         recip_h,

  // STORED WEIGHT
  output logic               wt_valid,
  output logic [7:0]         wt_byte,

  // VERTEX STATE
  output logic signed [15:0] z_pos,
  output logic [23:0]        sum_w,
  output logic [35:0]        sum_p
);

  // Stage n holds the track that was on the track bus n cycles earlier.
  localparam int RECIP_STAGE = LANE_G_LATENCY + NORM_LATENCY + 1;
  localparam int WEIGHT_STAGE = LANE_WEIGHT_STAGE;

  logic               in_valid;
  logic signed [15:0] in_z0;

  logic [LANE_G_LATENCY:2]   valid_pipe;
  logic [16:0]               g_pipe [LANE_G_LATENCY+1:RECIP_STAGE];

  logic [4:0]         argument_shift;          // stage LANE_SHIFT_STAGE
  logic               argument_accept;
  logic signed [15:0] product_z0;              // stage WEIGHT_STAGE
  logic [11:0]        product_pt;
  logic               combine_first;           // stage LANE_COMBINE_STAGE
  logic               combine_last;

  logic signed [16:0] dz_forward;
  logic signed [16:0] dz_backward;
  logic [15:0]        dz_abs;
  logic [15:0]        square_high;
  logic [15:0]        square_cross;
  logic [15:0]        square_low;
  logic [31:0]        square;
  logic [31:0]        square_shifted;
  logic [11:0]        argument;

  logic        recip_valid_q;
  logic [15:0] recip_y_q;
  logic [4:0]  recip_h_q;
  logic [WEIGHT_STAGE:RECIP_STAGE+1] weight_valid_pipe;
  logic [20:0] weight_part_0;
  logic [20:0] weight_part_1;
  logic [20:0] weight_part_2;
  logic [20:0] weight_part_3;
  logic [4:0]  weight_shift_1;
  logic [19:0] weight_round;
  logic [33:0] weight_product;
  logic [4:0]  weight_shift_2;
  logic [33:0] weight_scaled;
  logic [16:0] weight;
  logic [17:0] weight_rounded;

  logic               product_valid;
  logic               combine_valid;
  logic signed [4:0]  weight_slice_0;
  logic signed [4:0]  weight_slice_1;
  logic signed [4:0]  weight_slice_2;
  logic signed [5:0]  weight_slice_3;
  logic signed [21:0] z_part_0;
  logic signed [21:0] z_part_1;
  logic signed [21:0] z_part_2;
  logic signed [21:0] z_part_3;
  logic [16:0]        pt_part_0;
  logic [16:0]        pt_part_1;
  logic [16:0]        pt_part_2;
  logic [16:0]        pt_part_3;
  logic [16:0]        weight_q;
  logic signed [33:0] z_product;
  logic [28:0]        pt_product;
  logic [16:0]        weight_combined;
  logic signed [39:0] sum_z;
  logic signed [39:0] sum_z_next;
  logic [23:0]        sum_w_next;
  logic               sums_enable;
  logic               sums_clk;
  logic [35:0]        pt_addend;
  logic [12:0]        pt_block_next [3];
  logic [2:1]         pt_carry;               // carry into blocks 1 and 2, one cycle late
  logic               pt_sum_enable;
  logic               pt_sum_clk;

  logic               seed_apply;
  logic signed [15:0] seed_base;
  logic signed [15:0] seed_offset;
  logic signed [15:0] lane_index;
  logic               divide_start;
  logic               divide_done;
  logic               divide_hold;
  logic signed [15:0] divide_z;
  logic               position_enable;
  logic               position_clk;

  // LANE INPUT REGISTER
  // The keep attribute stops synthesis from merging these registers across lanes,
  // which would turn the short hop from the track bus back into one long net.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= trk_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    in_z0 <= trk_z0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_G_LATENCY-1:2], in_valid};
    end
  end

  // LANDING REGISTERS
  // Each field of the shared delay line lands here one cycle before the stage
  // that reads it. Kept per lane like the input register, so that the hop across
  // the die ends in a register and never in a multiplier.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      combine_first <= 1'b0;
      combine_last <= 1'b0;
    end else begin
      combine_first <= line_first;
      combine_last <= line_last;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    argument_shift <= line_shift;
    argument_accept <= line_accept;
    product_z0 <= line_z0;
    product_pt <= line_pt;
  end

  // DISTANCE
  // Both differences are formed and the non-negative one kept, to avoid a negate after the subtract.
  assign dz_forward = 17'(in_z0) - 17'(z_pos);
  assign dz_backward = 17'(z_pos) - 17'(in_z0);

  always_ff @(posedge clk) begin
    dz_abs <= dz_forward[16] ? dz_backward[15:0] : dz_forward[15:0];
  end

  // SQUARE
  always_ff @(posedge clk) begin
    square_high <= dz_abs[15:8] * dz_abs[15:8];
    square_cross <= dz_abs[15:8] * dz_abs[7:0];
    square_low <= dz_abs[7:0] * dz_abs[7:0];
  end

  always_ff @(posedge clk) begin
    square <= {square_high, 16'd0} + {7'd0, square_cross, 9'd0} + {16'd0, square_low};
  end

  // ARGUMENT
  // A cut track takes the largest argument, where the exponential table is 0.
  assign square_shifted = square >> argument_shift;

  always_ff @(posedge clk) begin
    if (!argument_accept || square_shifted[31:12] != 20'd0) begin
      argument <= 12'd4095;
    end else begin
      argument <= square_shifted[11:0];
    end
  end

  // EXPONENTIAL
  mvf_exp u_exp (
    .clk (clk),
    .arg (argument),
    .g   (g_out)
  );

  assign g_valid = valid_pipe[LANE_G_LATENCY];

  // G WAITS FOR 1/Z
  always_ff @(posedge clk) begin
    g_pipe[LANE_G_LATENCY+1] <= g_out;
    for (int n = LANE_G_LATENCY + 2; n <= RECIP_STAGE; n++) begin
      g_pipe[n] <= g_pipe[n-1];
    end
  end

  // RECIPROCAL INPUT REGISTER
  // Kept per lane for the same reason as the lane input register.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      recip_valid_q <= 1'b0;
    end else begin
      recip_valid_q <= recip_valid;
    end
  end

  // recip_y[16] is always 0, since y is below 65536.
  (* keep *) always_ff @(posedge clk) begin
    recip_y_q <= recip_y[15:0];
    recip_h_q <= recip_h;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid_pipe <= '0;
    end else begin
      weight_valid_pipe <= {weight_valid_pipe[WEIGHT_STAGE-1:RECIP_STAGE+1], recip_valid_q};
    end
  end

  // WEIGHT MULTIPLY
  always_ff @(posedge clk) begin
    weight_part_0 <= g_pipe[RECIP_STAGE] * recip_y_q[3:0];
    weight_part_1 <= g_pipe[RECIP_STAGE] * recip_y_q[7:4];
    weight_part_2 <= g_pipe[RECIP_STAGE] * recip_y_q[11:8];
    weight_part_3 <= g_pipe[RECIP_STAGE] * recip_y_q[15:12];
    weight_shift_1 <= recip_h_q;
  end

  assign weight_round = (weight_shift_1 == 5'd0) ? 20'd0 : 20'd1 << (weight_shift_1 - 5'd1);

  always_ff @(posedge clk) begin
    weight_product <= {1'b0, weight_part_3, 12'd0}
                    + {5'd0, weight_part_2, 8'd0}
                    + {9'd0, weight_part_1, 4'd0}
                    + {13'd0, weight_part_0}
                    + {14'd0, weight_round};
    weight_shift_2 <= weight_shift_1;
  end

  // WEIGHT SHIFT AND LIMIT
  assign weight_scaled = weight_product >> weight_shift_2;

  always_ff @(posedge clk) begin
    if (weight_scaled[33:17] != 17'd0 || (weight_scaled[16] && weight_scaled[15:0] != 16'd0)) begin
      weight <= 17'd65536;
    end else begin
      weight <= weight_scaled[16:0];
    end
  end

  // STORED WEIGHT
  assign weight_rounded = {1'b0, weight} + 18'd128;

  // wt_valid marks every weight. The weight store takes it with the final flag of the shared line.
  always_ff @(posedge clk) begin
    if (rst) begin
      wt_valid <= 1'b0;
    end else begin
      wt_valid <= weight_valid_pipe[WEIGHT_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    wt_byte <= (weight_rounded[17:16] != 2'd0) ? 8'd255 : weight_rounded[15:8];
  end

  // POSITION AND PT PRODUCTS
  // Four-bit slices of the weight keep each partial product short enough for one cycle.
  assign weight_slice_0 = {1'b0, weight[3:0]};
  assign weight_slice_1 = {1'b0, weight[7:4]};
  assign weight_slice_2 = {1'b0, weight[11:8]};
  assign weight_slice_3 = {1'b0, weight[16:12]};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      combine_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid_pipe[WEIGHT_STAGE];
      combine_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    z_part_0 <= product_z0 * weight_slice_0;
    z_part_1 <= product_z0 * weight_slice_1;
    z_part_2 <= product_z0 * weight_slice_2;
    z_part_3 <= product_z0 * weight_slice_3;
    pt_part_0 <= product_pt * weight[3:0];
    pt_part_1 <= product_pt * weight[7:4];
    pt_part_2 <= product_pt * weight[11:8];
    pt_part_3 <= product_pt * weight[16:12];
    weight_q <= weight;
  end

  // PRODUCT COMBINE
  always_ff @(posedge clk) begin
    z_product <= (34'(z_part_3) <<< 12)
               + (34'(z_part_2) <<< 8)
               + (34'(z_part_1) <<< 4)
               + 34'(z_part_0);
    pt_product <= {pt_part_3, 12'd0}
                + {4'd0, pt_part_2, 8'd0}
                + {8'd0, pt_part_1, 4'd0}
                + {12'd0, pt_part_0};
    weight_combined <= weight_q;
  end

  // SUMS
  // The first track of a pass restarts every sum, and a seed load clears them for an empty event.
  // The clock gate holds the sums in all other cycles, so the registers carry no enable of their own.
  assign sum_w_next = sum_w + 24'(weight_combined);
  assign sum_z_next = sum_z + 40'(z_product);

  assign sums_enable = combine_valid | seed_apply;

  mvf_clock_gate u_cg_sums (
    .clk         (clk),
    .enable      (sums_enable),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (seed_apply) begin
      sum_w <= 24'd0;
      sum_z <= 40'sd0;
    end else if (combine_first) begin
      sum_w <= 24'(weight_combined);
      sum_z <= 40'(z_product);
    end else begin
      sum_w <= sum_w_next;
      sum_z <= sum_z_next;
    end
  end

  // PT SUM
  // Only the primary selection and the record read S_p, at least 18 cycles after
  // the last product. It is kept as three 12-bit blocks, and the carry out of a
  // block enters the next block one cycle later, so that no carry crosses all
  // 36 bits in one cycle. The gate stays open until the carries have settled,
  // which takes two cycles after the last product.
  assign pt_addend = combine_valid ? 36'(pt_product) : 36'd0;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pt_block_next[k] = {1'b0, sum_p[12*k +: 12]} + {1'b0, pt_addend[12*k +: 12]}
                       + ((k == 0) ? 13'd0 : {12'd0, pt_carry[k]});
    end
  end

  assign pt_sum_enable = combine_valid | seed_apply | (pt_carry != 2'd0);

  mvf_clock_gate u_cg_pt_sum (
    .clk         (clk),
    .enable      (pt_sum_enable),
    .test_enable (scan_en),
    .gated_clk   (pt_sum_clk)
  );

  always_ff @(posedge pt_sum_clk) begin
    if (seed_apply) begin
      sum_p <= 36'd0;
      pt_carry <= 2'd0;
    end else if (combine_first) begin
      sum_p <= 36'(pt_product);
      pt_carry <= 2'd0;
    end else begin
      sum_p <= {pt_block_next[2][11:0], pt_block_next[1][11:0], pt_block_next[0][11:0]};
      pt_carry <= {pt_block_next[1][12], pt_block_next[0][12]};
    end
  end

  // DIVIDER
  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= combine_valid && combine_last;
    end
  end

  mvf_divider u_divider (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (divide_start),
    .sum_w   (sum_w),
    .sum_z   (sum_z),
    .done    (divide_done),
    .hold    (divide_hold),
    .z_new   (divide_z)
  );

  // START POSITION
  // ZFIRST + INDEX * ZSTEP, modulo 2^16
  assign lane_index = 16'(INDEX);

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_apply <= 1'b0;
    end else begin
      seed_apply <= seed_load;
    end
  end

  always_ff @(posedge clk) begin
    seed_base <= seed_first;
    seed_offset <= seed_step * lane_index;
  end

  // POSITION REGISTER
  // The clock gate holds z_pos unless a seed or a new position arrives.
  assign position_enable = seed_apply | (divide_done & ~divide_hold);

  mvf_clock_gate u_cg_position (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (seed_apply) begin
      z_pos <= seed_base + seed_offset;
    end else begin
      z_pos <= divide_z;
    end
  end

endmodule
