// Track attributes delayed once for all lanes, each sent one cycle before the lane stage that reads it.
module mvf_track_delay
  import mvf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // TRACK BUS
  input  logic               trk_first,
  input  logic               trk_last,
  input  logic               trk_final,
  input  logic [7:0]         trk_index,
  input  logic signed [15:0] trk_z0,
  input  logic [11:0]        trk_pt,
  input  logic [4:0]         trk_shift,
  input  logic               trk_accept,

  // TO THE LANES
  output logic [4:0]         line_shift,      // stage 3
  output logic               line_accept,
  output logic signed [15:0] line_z0,         // stage 19
  output logic [11:0]        line_pt,
  output logic               line_first,      // stage 21
  output logic               line_last,

  // TO THE WEIGHT STORE
  output logic               line_final,      // stage 21, with the stored weight
  output logic [7:0]         line_index
);

  // Stage n holds the track that was on the track bus n cycles earlier.
  // Each lane lands a field in a register of its own at the stage that reads it.
  localparam int SHIFT_END = LANE_SHIFT_STAGE - 1;
  localparam int PRODUCT_END = LANE_WEIGHT_STAGE - 1;
  localparam int COMBINE_END = LANE_COMBINE_STAGE - 1;
  localparam int WEIGHT_END = LANE_WT_LATENCY;

  logic [SHIFT_END:1]        accept_pipe;
  logic [4:0]                shift_pipe [1:SHIFT_END];
  logic signed [15:0]        z0_pipe [1:PRODUCT_END];
  logic [11:0]               pt_pipe [1:PRODUCT_END];
  logic [COMBINE_END:1]      first_pipe;
  logic [COMBINE_END:1]      last_pipe;
  logic [WEIGHT_END:1]       final_pipe;
  logic [7:0]                index_pipe [1:WEIGHT_END];

  // PASS FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pipe <= '0;
      last_pipe <= '0;
      final_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[COMBINE_END-1:1], trk_first};
      last_pipe <= {last_pipe[COMBINE_END-1:1], trk_last};
      final_pipe <= {final_pipe[WEIGHT_END-1:1], trk_final};
    end
  end

  // ATTRIBUTES
  always_ff @(posedge clk) begin
    accept_pipe <= {accept_pipe[SHIFT_END-1:1], trk_accept};
    shift_pipe[1] <= trk_shift;
    for (int n = 2; n <= SHIFT_END; n++) begin
      shift_pipe[n] <= shift_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    z0_pipe[1] <= trk_z0;
    pt_pipe[1] <= trk_pt;
    for (int n = 2; n <= PRODUCT_END; n++) begin
      z0_pipe[n] <= z0_pipe[n-1];
      pt_pipe[n] <= pt_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[1] <= trk_index;
    for (int n = 2; n <= WEIGHT_END; n++) begin
      index_pipe[n] <= index_pipe[n-1];
    end
  end

  assign line_shift = shift_pipe[SHIFT_END];
  assign line_accept = accept_pipe[SHIFT_END];
  assign line_z0 = z0_pipe[PRODUCT_END];
  assign line_pt = pt_pipe[PRODUCT_END];
  assign line_first = first_pipe[COMBINE_END];
  assign line_last = last_pipe[COMBINE_END];
  assign line_final = final_pipe[WEIGHT_END];
  assign line_index = index_pipe[WEIGHT_END];

endmodule
