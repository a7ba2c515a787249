// Configuration shadow registers and the status word queue.
module mvf_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INGEST
  input  logic        packet_valid,
  input  logic [7:0]  packet_address,
  input  logic [15:0] packet_tag,
  input  logic [31:0] packet_data,
  input  logic        header_accept,
  input  logic        event_drop,
  output logic        queue_full,
  output logic        queue_almost_full,
  output logic        open_limit,        // 16 words wait for the newest event's end word
  output logic        open_almost,
  output logic [5:0]  accept_status_count,

  // SHADOW REGISTERS
  output logic [15:0] z_first,
  output logic [15:0] z_step,
  output logic [23:0] temp_shift,
  output logic [31:0] class_shift,
  output logic [16:0] rho,
  output logic [11:0] pt_min,
  output logic [2:0]  q_min,
  output logic [31:0] z_window,

  // OUTPUT UNIT
  input  logic        status_pop,
  input  logic        trailer_left,
  output logic        queue_empty,
  output logic        block_empty,
  output logic [56:0] status_head       // error, address, tag, value
);

  function automatic logic [31:0] reset_value(input logic [2:0] address);
    case (address)
      3'd0:    return 32'h0000_B500;    // ZFIRST -19200
      3'd1:    return 32'h0000_12C0;    // ZSTEP 4800
      3'd2:    return 32'h0001_2345;    // TEMP
      3'd3:    return 32'hEDCB_A987;    // CLASS
      3'd4:    return 32'h0000_02D2;    // RHO 722
      3'd7:    return 32'h7FFF_8000;    // ZWIN
      default: return 32'h0000_0000;    // PTMIN, QMIN
    endcase
  endfunction

  function automatic logic [31:0] value_mask(input logic [2:0] address);
    case (address)
      3'd0:    return 32'h0000_FFFF;
      3'd1:    return 32'h0000_FFFF;
      3'd2:    return 32'h00FF_FFFF;
      3'd4:    return 32'h0001_FFFF;
      3'd5:    return 32'h0000_0FFF;
      3'd6:    return 32'h0000_0007;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  logic        rst;
  wire  [7:0][31:0]  shadow;
  logic        address_error;
  logic [31:0] written_value;
  logic [56:0] status_entry;
  wire  [31:0][56:0] queue;

  logic [4:0]  head;
  logic [4:0]  tail;
  logic [5:0]  count;
  logic [5:0]  assigned;
  logic [5:0]  open_count;
  logic [3:0]  events;
  logic        pop_assigned;
  logic [5:0]  kept_assigned;
  logic [5:0]  remaining;
  logic [4:0]  head_next;
  logic [5:0]  open_waiting;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // SHADOW REGISTERS
  assign address_error = (packet_address > 8'd7);
  assign written_value = address_error ? 32'd0 : (packet_data & value_mask(packet_address[2:0]));

  for (genvar index = 0; index < 8; index++) begin : g_shadow
    localparam logic [2:0] ADDRESS = index;

    logic        shadow_enable;
    logic        shadow_clk;
    logic [31:0] shadow_value;

    assign shadow_enable = rst | (packet_valid && packet_address == index);

    mvf_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        shadow_value <= reset_value(ADDRESS);
      end else begin
        shadow_value <= packet_data & value_mask(ADDRESS);
      end
    end

    assign shadow[index] = shadow_value;
  end

  assign z_first     = shadow[0][15:0];
  assign z_step      = shadow[1][15:0];
  assign temp_shift  = shadow[2][23:0];
  assign class_shift = shadow[3];
  assign rho         = shadow[4][16:0];
  assign pt_min      = shadow[5][11:0];
  assign q_min       = shadow[6][2:0];
  assign z_window    = shadow[7];

  // STATUS QUEUE STORAGE
  assign status_entry = {address_error, packet_address, packet_tag, written_value};

  for (genvar entry = 0; entry < 32; entry++) begin : g_queue
    logic        entry_enable;
    logic        entry_clk;
    logic [56:0] entry_value;

    assign entry_enable = packet_valid && tail == entry;

    mvf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= status_entry;
    end

    assign queue[entry] = entry_value;
  end

  // HEAD REGISTER
  // The head word is registered here so that the output unit, at the far
  // side of the die, starts from a flop. A packet written into an empty
  // queue is taken straight from the ingest.
  assign head_next = head + {4'd0, status_pop};

  always_ff @(posedge clk) begin
    if (packet_valid && tail == head_next) begin
      status_head <= status_entry;
    end else begin
      status_head <= queue[head_next];
    end
  end

  // OWNERSHIP OF QUEUED WORDS
  // The oldest words in the queue belong to accepted events, the rest to no
  // event yet. A pop takes an owned word whenever there is one, because words
  // leave alone only while no accepted event is in the block.
  assign pop_assigned = status_pop & (assigned != 6'd0);
  assign kept_assigned = assigned - (event_drop ? open_count : 6'd0) - {5'd0, pop_assigned};
  assign remaining = count - {5'd0, status_pop};
  assign accept_status_count = remaining - kept_assigned;

  // While the newest event is open, its own words and every word behind
  // them wait for its end word. They are held to half the queue.
  assign open_waiting = count - assigned + open_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 5'd0;
      tail       <= 5'd0;
      count      <= 6'd0;
      assigned   <= 6'd0;
      open_count <= 6'd0;
      events     <= 4'd0;
    end else begin
      if (packet_valid) begin
        tail <= tail + 5'd1;
      end
      head  <= head_next;
      count <= remaining + {5'd0, packet_valid};

      if (header_accept) begin
        assigned   <= remaining;
        open_count <= accept_status_count;
      end else begin
        assigned <= kept_assigned;
      end

      events <= events + {3'd0, header_accept} - {3'd0, event_drop} - {3'd0, trailer_left};
    end
  end

  assign queue_full        = (count == 6'd32);
  assign queue_almost_full = (count >= 6'd31);
  assign queue_empty       = (count == 6'd0);
  assign open_limit        = (open_waiting >= 6'd16);
  assign open_almost       = (open_waiting >= 6'd15);
  assign block_empty       = (events == 4'd0);

endmodule
