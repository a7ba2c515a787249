// Parameters and pipeline constants shared by the fitter's units.
package mvf_pkg;

  // SIZE
  localparam int NUM_VERTICES = 9;

  // FORMATS
  localparam int G_BITS = 17;                 // g and w, unsigned 1.16
  localparam int SUM_W_BITS = 24;
  localparam int SUM_P_BITS = 36;

  // PIPELINE
  // Each latency counts cycles from the cycle in which a track is on the track bus.
  localparam int LANE_G_LATENCY = 7;                              // g_valid and g_out
  localparam int NORM_LATENCY = 9;                                // g_valid to recip_valid
  localparam int LANE_WT_LATENCY = LANE_G_LATENCY + NORM_LATENCY + 5;   // wt_valid, wt_byte, and the index and final flag beside them
  localparam int LANE_SUM_LATENCY = LANE_WT_LATENCY + 2;          // first cycle whose sums include the track
  localparam int DIV_LATENCY = 18;                                // sums final to new z_pos

  // Lane stages that read the track's attributes from the shared delay line.
  localparam int LANE_SHIFT_STAGE = 4;                            // shift and cut result, for the argument
  localparam int LANE_WEIGHT_STAGE = LANE_WT_LATENCY - 1;         // z0 and pT, for the products
  localparam int LANE_COMBINE_STAGE = LANE_WT_LATENCY + 1;        // first and last flags, for the sums

  // Smallest distance from trk_last of a pass to trk_first of the next pass.
  localparam int LANE_PASS_GAP = LANE_SUM_LATENCY + DIV_LATENCY - 1;

  // Distance from the final trk_last to the first cycle in which z_pos, sum_w and sum_p are final.
  localparam int LANE_FINAL_DONE = LANE_SUM_LATENCY + DIV_LATENCY;

endpackage
