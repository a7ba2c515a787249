`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 12;
  localparam realtime HALF_PERIOD = 5.0;        // 100 MHz shift in both domains

  logic              clk_core;
  logic              clk_rx;
  logic              scan_en;
  logic              out_ready;
  logic [63:0]       rx_data;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               out_valid;
  wire  [63:0]       out_data;

  logic [63:0]       state [CHAINS + 1];       // one generator per chain and one for the data inputs
  int                length;
  string             clock_order;              // one letter per pattern, c for clk_core, r for clk_rx
  logic [63:0]       seed;
  string             trace_name;
  int                trace;
  int                cycle;

  mvf_fitter dut (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx),
    .rst_core_n (1'b1),
    .rst_rx_n   (1'b1),
    .rx_valid   (1'b0),
    .rx_data    (rx_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pin references of every scan flop and clock gate, written per netlist
  `include "scan_capture_probes.svh"

  // xorshift64 step
  function automatic logic [63:0] next_state(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // A line holds the bits that the next rising edge loads and the outputs
  // just before that edge.
  task automatic shift_chains;
    for (int step = 0; step < length; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][63];
        state[chain] = next_state(state[chain]);
      end
      #(HALF_PERIOD);
      $fwrite(trace, "S %0d %b %b\n", cycle, scan_in, scan_out);
      clk_core = 1'b1;
      clk_rx = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_rx = 1'b0;
      cycle++;
    end
  endtask

  // SETUP
  initial begin
    if (!$value$plusargs("length=%d", length) || length <= 0) begin
      $display("SCAN_CAPTURE ERROR no +length");
      $finish;
    end
    if (!$value$plusargs("order=%s", clock_order) || clock_order.len() == 0) begin
      $display("SCAN_CAPTURE ERROR no +order");
      $finish;
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("SCAN_CAPTURE ERROR no +trace");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("SCAN_CAPTURE ERROR cannot open %s", trace_name);
      $finish;
    end

    // SEEDS
    // The first 32 steps are dropped because seeds close together give
    // similar bits at first.
    for (int chain = 0; chain <= CHAINS; chain++) begin
      state[chain] = (seed * 64'd16 + 64'(chain + 1)) * 64'h9e37_79b9_7f4a_7c15;
      if (state[chain] == 64'd0)
        state[chain] = 64'd1;
      repeat (32)
        state[chain] = next_state(state[chain]);
    end

    clk_core = 1'b0;
    clk_rx = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    cycle = 0;

    // PATTERNS
    // The load of each pattern unloads the one before it.
    for (int pattern = 0; pattern < clock_order.len(); pattern++) begin
      if (clock_order[pattern] != "c" && clock_order[pattern] != "r") begin
        $display("SCAN_CAPTURE ERROR clock letter %0d of +order", pattern);
        $finish;
      end
      rx_data = state[CHAINS];
      state[CHAINS] = next_state(state[CHAINS]);
      out_ready = state[CHAINS][63];
      state[CHAINS] = next_state(state[CHAINS]);
      shift_chains();

      // CAPTURE
      #(1.0);
      scan_en = 1'b0;
      #(3.0);
      if (clock_order[pattern] == "r")
        $fwrite(trace, "C %0d clk_rx\n", pattern);
      else
        $fwrite(trace, "C %0d clk_core\n", pattern);
      write_probes(trace);
      #(1.0);
      if (clock_order[pattern] == "r")
        clk_rx = 1'b1;
      else
        clk_core = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_rx = 1'b0;
      #(2.0);
      scan_en = 1'b1;
      #(3.0);
    end

    // UNLOAD
    shift_chains();
    $fclose(trace);
    $display("SCAN_CAPTURE DONE %0d patterns %0d cycles", clock_order.len(), cycle);
    $finish;
  end

endmodule
