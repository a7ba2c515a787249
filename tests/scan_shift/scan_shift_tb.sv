`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime HALF_PERIOD = 5.0;        // 100 MHz shift in both domains

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               out_valid;
  wire  [63:0]       out_data;

  logic [63:0]       state [CHAINS];           // one generator per chain
  int                cycles;
  logic [63:0]       seed;
  string             trace_name;
  int                trace;

  // Both clock ports share one source, so the domains shift in phase.
  mvf_fitter dut (
    .clk_core   (shift_clock),
    .clk_rx     (shift_clock),
    .rst_core_n (1'b1),
    .rst_rx_n   (1'b1),
    .rx_valid   (1'b0),
    .rx_data    (64'd0),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // xorshift64 step
  function automatic logic [63:0] next_state(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // SETUP
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN_SHIFT ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("SCAN_SHIFT ERROR no +trace");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("SCAN_SHIFT ERROR cannot open %s", trace_name);
      $finish;
    end

    // SEEDS
    // The first 32 steps are dropped because seeds close together give
    // similar bits at first.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = (seed + 64'(chain + 1)) * 64'h9e37_79b9_7f4a_7c15;
      if (state[chain] == 64'd0)
        state[chain] = 64'd1;
      repeat (32)
        state[chain] = next_state(state[chain]);
    end

    shift_clock = 1'b0;
    scan_in = '0;

    // SHIFT
    // A line holds the bits that the next rising edge loads and the outputs
    // just before that edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][63];
        state[chain] = next_state(state[chain]);
      end
      #(HALF_PERIOD);
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
    end

    $fclose(trace);
    $display("SCAN_SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
