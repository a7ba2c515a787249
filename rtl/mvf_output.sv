// Output stream: status words, header, vertex records, association words and trailer.
module mvf_output #(
  parameter int NUM_VERTICES = mvf_pkg::NUM_VERTICES,
  localparam int BANKS = (NUM_VERTICES + 3) / 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PORT
  output logic                 out_valid,
  output logic [63:0]          out_data,
  input  logic                 out_ready,

  // WEIGHT STORE
  input  logic                 read_ready,
  output logic                 read_enable,
  output logic [7:0]           read_row,
  input  logic                 read_valid,
  input  logic [BANKS*32-1:0]  read_data,
  output logic                 read_release,

  // STATUS QUEUE
  input  logic [56:0]          status_head,
  input  logic                 queue_empty,
  input  logic                 block_empty,
  output logic                 status_pop,
  output logic                 trailer_left
);

  localparam int K = NUM_VERTICES;
  localparam int WORDS = (K + 5) / 6;   // association words per track
  localparam int DEPTH = 8;             // word FIFO entries

  localparam logic [1:0] KIND_EVENT  = 2'd0;
  localparam logic [1:0] KIND_HIGH   = 2'd1;
  localparam logic [1:0] KIND_LOW    = 2'd2;
  localparam logic [1:0] KIND_ASSOC  = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    EVENT,
    EVENT_WAIT,
    STATUS,
    HEADER,
    VERTEX,
    ASSOC,
    TRAILER
  } state_t;

  logic                 rst;
  state_t               state;

  // EVENT RECORD
  logic                 event_clk;
  logic [15:0]          event_number;
  logic [7:0]           track_count;
  logic [5:0]           status_count;
  logic [3:0]           primary;
  logic [11:0]          fit_cycles;
  logic [7:0]           longest_gap;
  logic [7:0]           dropped_events;
  logic [11:0]          dropped_tracks;

  // READ ISSUE
  logic [1:0]           event_step;
  logic [5:0]           status_left;
  logic [3:0]           vertex;
  logic                 vertex_low;
  logic [7:0]           track;
  logic [1:0]           assoc_wait;
  logic                 issue;
  logic [1:0]           issue_kind;
  logic [7:0]           issue_item;
  logic [7:0]           issue_row;
  logic [2:0]           tag_valid;
  logic [1:0]           tag_kind [3];
  logic [7:0]           tag_item [3];
  logic                 pipe_idle;

  // ROW CAPTURE AND WORD BUILDER
  logic                 capture_clk;
  logic                 capture_valid;
  logic [1:0]           capture_kind;
  logic [7:0]           capture_item;
  logic [BANKS*32-1:0]  capture_data;
  logic [31:0]          capture_bank [BANKS];
  logic [31:0]          vertex_bank;
  logic                 high_clk;
  logic [31:0]          vertex_high;
  logic [WORDS*48-1:0]  weights;
  logic                 assoc_busy;
  logic [1:0]           assoc_word;
  logic [1:0]           word_index;

  // WORD FIFO
  logic                 push;
  logic [63:0]          push_word;
  logic                 direct_push;
  logic [63:0]          direct_word;
  logic [3:0]           reserve;
  logic [3:0]           credit_used;
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  wire  [DEPTH-1:0][63:0] fifo;
  logic                 fifo_pop;
  logic [63:0]          fifo_word;

  // PORT AND SKID REGISTERS
  logic                 skid_clk;
  logic                 skid_valid;
  logic [63:0]          skid_data;
  logic                 port_clk;
  logic                 port_valid;
  logic                 port_take;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // STATE MACHINE
  assign pipe_idle = ~read_enable & ~(|tag_valid) & ~capture_valid & ~assoc_busy;

  function automatic logic credit_for(input logic [3:0] used, input int words);
    return (32'(used) + words) <= DEPTH;
  endfunction

  always_comb begin
    issue       = 1'b0;
    issue_kind  = KIND_EVENT;
    issue_item  = 8'd0;
    issue_row   = 8'd0;
    reserve     = 4'd0;
    direct_push = 1'b0;
    direct_word = 64'd0;
    status_pop  = 1'b0;

    case (state)
      IDLE: begin
        if (!read_ready && block_empty && !queue_empty && credit_for(credit_used, 1)) begin
          status_pop  = 1'b1;
          direct_push = 1'b1;
          direct_word = {4'h8, status_head[56], 3'd0, status_head[55:0]};
        end
      end

      EVENT: begin
        issue      = 1'b1;
        issue_kind = KIND_EVENT;
        issue_item = {6'd0, event_step};
        issue_row  = 8'd200 + {6'd0, event_step};
      end

      STATUS: begin
        if (status_left != 6'd0 && credit_for(credit_used, 1)) begin
          status_pop  = 1'b1;
          direct_push = 1'b1;
          direct_word = {4'h8, status_head[56], 3'd0, status_head[55:0]};
        end
      end

      HEADER: begin
        if (credit_for(credit_used, 1)) begin
          direct_push = 1'b1;
          direct_word = {4'h9, primary, track_count, 8'(K), 2'd0, status_count, 16'd0, event_number};
        end
      end

      VERTEX: begin
        issue_item = {4'd0, vertex};
        issue_row  = {5'b11000, vertex[1:0], vertex_low};
        if (!vertex_low) begin
          issue      = 1'b1;
          issue_kind = KIND_HIGH;
        end else if (credit_for(credit_used, 1)) begin
          issue      = 1'b1;
          issue_kind = KIND_LOW;
          reserve    = 4'd1;
        end
      end

      ASSOC: begin
        issue_kind = KIND_ASSOC;
        issue_item = track;
        issue_row  = track;
        if (assoc_wait == 2'd0 && credit_for(credit_used, WORDS)) begin
          issue   = 1'b1;
          reserve = 4'(WORDS);
        end
      end

      TRAILER: begin
        if (pipe_idle && credit_for(credit_used, 1)) begin
          direct_push = 1'b1;
          direct_word = {4'hC, 4'd0, fit_cycles, longest_gap, dropped_events, dropped_tracks, event_number};
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      event_step   <= 2'd0;
      status_left  <= 6'd0;
      vertex       <= 4'd0;
      vertex_low   <= 1'b0;
      track        <= 8'd0;
      assoc_wait   <= 2'd0;
      read_release <= 1'b0;
    end else begin
      read_release <= 1'b0;
      if (assoc_wait != 2'd0) begin
        assoc_wait <= assoc_wait - 2'd1;
      end

      case (state)
        IDLE: begin
          // The release of the previous buffer reaches read_ready one cycle late.
          if (read_ready && !read_release) begin
            event_step <= 2'd0;
            state      <= EVENT;
          end
        end

        EVENT: begin
          event_step <= event_step + 2'd1;
          if (event_step == 2'd2) begin
            state <= EVENT_WAIT;
          end
        end

        EVENT_WAIT: begin
          if (pipe_idle) begin
            status_left <= status_count;
            state       <= STATUS;
          end
        end

        STATUS: begin
          if (status_left == 6'd0) begin
            state <= HEADER;
          end else if (status_pop) begin
            status_left <= status_left - 6'd1;
          end
        end

        HEADER: begin
          if (direct_push) begin
            vertex     <= 4'd0;
            vertex_low <= 1'b0;
            state      <= VERTEX;
          end
        end

        VERTEX: begin
          if (issue) begin
            vertex_low <= ~vertex_low;
            if (vertex_low) begin
              vertex <= vertex + 4'd1;
              if (vertex == 4'(K - 1)) begin
                track <= 8'd0;
                if (track_count == 8'd0) begin
                  state <= TRAILER;
                end else begin
                  state <= ASSOC;
                end
              end
            end
          end
        end

        ASSOC: begin
          if (issue) begin
            track      <= track + 8'd1;
            assoc_wait <= 2'(WORDS - 1);
            if (track == track_count - 8'd1) begin
              state <= TRAILER;
            end
          end
        end

        TRAILER: begin
          if (direct_push) begin
            read_release <= 1'b1;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ REQUESTS
  // A row returns three cycles after its request, and the tags follow it.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      tag_valid   <= 3'd0;
    end else begin
      read_enable <= issue;
      tag_valid   <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_row    <= issue_row;
    tag_kind[0] <= issue_kind;
    tag_item[0] <= issue_item;
    tag_kind[1] <= tag_kind[0];
    tag_item[1] <= tag_item[0];
    tag_kind[2] <= tag_kind[1];
    tag_item[2] <= tag_item[1];
  end

  // ROW CAPTURE
  mvf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_data;
    capture_kind <= tag_kind[2];
    capture_item <= tag_item[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign capture_bank[bank] = capture_data[32*bank +: 32];
  end

  assign vertex_bank = capture_bank[capture_item[3:2]];

  // EVENT FIELDS
  mvf_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (capture_valid && capture_kind == KIND_EVENT),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    case (capture_item[1:0])
      2'd0: begin
        event_number <= capture_bank[0][31:16];
        track_count  <= capture_bank[0][15:8];
        status_count <= capture_bank[0][5:0];
      end
      2'd1: begin
        primary        <= capture_bank[0][31:28];
        fit_cycles     <= capture_bank[0][27:16];
        longest_gap    <= capture_bank[0][15:8];
        dropped_events <= capture_bank[0][7:0];
      end
      default: begin
        dropped_tracks <= capture_bank[0][11:0];
      end
    endcase
  end

  // VERTEX RECORDS
  mvf_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (capture_valid && capture_kind == KIND_HIGH),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    vertex_high <= vertex_bank;
  end

  // ASSOCIATION WORDS
  // A row gives WORDS words on consecutive cycles, and the next row is
  // requested no sooner than WORDS cycles later, so the capture holds.
  assign weights = (WORDS*48)'(capture_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      assoc_busy <= 1'b0;
      assoc_word <= 2'd0;
    end else if (capture_valid && capture_kind == KIND_ASSOC && WORDS > 1) begin
      assoc_busy <= 1'b1;
      assoc_word <= 2'd1;
    end else if (assoc_busy) begin
      assoc_word <= assoc_word + 2'd1;
      if (assoc_word == 2'(WORDS - 1)) begin
        assoc_busy <= 1'b0;
      end
    end
  end

  assign word_index = assoc_busy ? assoc_word : 2'd0;

  // WORD FIFO
  always_comb begin
    push      = direct_push;
    push_word = direct_word;
    if (capture_valid && capture_kind == KIND_LOW) begin
      push      = 1'b1;
      push_word = {4'hA, capture_item[3:0], vertex_high, vertex_bank[23:0]};
    end else if ((capture_valid && capture_kind == KIND_ASSOC) || assoc_busy) begin
      push      = 1'b1;
      push_word = {4'hB, 2'd0, word_index, capture_item, weights[48*word_index +: 48]};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] entry_value;

    assign entry_enable = push && write_pointer[2:0] == entry;

    mvf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= push_word;
    end

    assign fifo[entry] = entry_value;
  end

  assign fifo_word = fifo[read_pointer[2:0]];
  assign fifo_pop  = (write_pointer != read_pointer) & ~skid_valid;

  // Every word is counted against the FIFO when its read is issued, so rows
  // in flight always find room.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      credit_used   <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      credit_used <= credit_used + reserve + {3'd0, direct_push} - {3'd0, fifo_pop};
    end
  end

  // PORT AND SKID REGISTERS
  // out_ready only steers these registers. The FIFO sees the registered
  // skid_valid, so the input's late arrival stops here.
  assign port_take = ~port_valid | out_ready;

  mvf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_word;
  end

  mvf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (skid_valid | fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_take) begin
      out_data <= skid_valid ? skid_data : fifo_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      trailer_left <= 1'b0;
    end else begin
      if (port_take) begin
        port_valid <= skid_valid | fifo_pop;
        skid_valid <= 1'b0;
      end else if (fifo_pop) begin
        skid_valid <= 1'b1;
      end
      trailer_left <= port_valid & out_ready & (out_data[63:60] == 4'hC);
    end
  end

  // The port drops its word as soon as the core reset is asserted, ahead of
  // the registered reset.
  assign out_valid = port_valid & rst_n;

endmodule
