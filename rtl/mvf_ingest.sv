// Word decoder that opens, fills, closes and drops events in the track store.
module mvf_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO READ SIDE
  input  logic        rx_reset,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_word,
  input  logic        fifo_lost,
  input  logic [7:0]  fifo_lost_count,
  output logic        fifo_pop,

  // TRACK STORE
  input  logic        buffer_free,
  output logic        store_write,
  output logic [7:0]  store_address,
  output logic [33:0] store_data,
  output logic        header_accept,
  output logic [15:0] event_number,
  output logic        event_close,
  output logic [7:0]  track_count,
  output logic [7:0]  dropped_events,
  output logic [11:0] dropped_tracks,
  output logic        event_drop,

  // CONFIGURATION
  input  logic        queue_full,
  input  logic        queue_almost_full,
  input  logic        open_limit,
  input  logic        open_almost,
  output logic        packet_valid,
  output logic [7:0]  packet_address,
  output logic [15:0] packet_tag,
  output logic [31:0] packet_data
);

  localparam logic [7:0] MAX_TRACKS = 8'd192;

  logic       rst;
  logic       rx_reset_q;
  logic       open;

  logic       is_header;
  logic       is_track;
  logic       is_end;
  logic       is_packet;
  logic       stall;
  logic       packet_blocked;
  logic       take;
  logic       still_open;
  logic       drop;
  logic       accept;
  logic       track_in_event;
  logic       track_write;
  logic       track_over;
  logic       close;
  logic [8:0] events_lost;
  logic [8:0] events_sum;
  logic [7:0] events_base;
  logic [11:0] tracks_base;

  always_ff @(posedge clk) begin
    rst        <= ~rst_n;
    rx_reset_q <= rx_reset;
  end

  // DECODE
  assign is_header = (fifo_word[63:60] == 4'h1);
  assign is_track  = (fifo_word[63:60] == 4'h2);
  assign is_end    = (fifo_word[63:60] == 4'h3);
  assign is_packet = (fifo_word[63:60] == 4'h4);

  // The track store and the queue see a close, a packet or a header one
  // cycle late, so the word after one is held for a cycle when it needs
  // their state.
  assign stall = (is_header & (~buffer_free | event_close))
               | (is_packet & (queue_full | (queue_almost_full & packet_valid) | header_accept))
               | (is_packet & open & (open_limit | (open_almost & packet_valid)));
  assign take = fifo_valid & ~stall & ~rx_reset_q;

  // A packet that finds 16 words waiting for the open event's end word,
  // which is behind the packet, drops the open event and then waits for
  // room like any other.
  assign packet_blocked = fifo_valid & is_packet & open & open_limit & ~header_accept & ~rx_reset_q;
  assign fifo_pop = take;

  // EVENT STATE
  // A marked word drops the open event before the word itself is handled.
  assign still_open     = open & ~(take & fifo_lost);
  assign accept         = take & is_header;
  assign track_in_event = take & is_track & still_open;
  assign track_write    = track_in_event & (track_count < MAX_TRACKS);
  assign track_over     = track_in_event & (track_count >= MAX_TRACKS);
  assign close          = take & is_end & still_open;
  assign drop           = (rx_reset_q & open)
                        | (packet_blocked & open)
                        | (take & fifo_lost & open)
                        | (accept & still_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      open        <= 1'b0;
      track_count <= 8'd0;
    end else begin
      if (rx_reset_q | packet_blocked) begin
        open <= 1'b0;
      end else if (accept) begin
        open <= 1'b1;
      end else if (close | (take & fifo_lost)) begin
        open <= 1'b0;
      end
      if (accept) begin
        track_count <= 8'd0;
      end else if (track_write) begin
        track_count <= track_count + 8'd1;
      end
    end
  end

  // LOSS COUNTS
  // The counts go to the track store with the close and restart from zero
  // in the cycle after it.
  assign events_lost = (take & fifo_lost) ? {1'b0, fifo_lost_count} : 9'd0;
  assign events_base = event_close ? 8'd0 : dropped_events;
  assign tracks_base = event_close ? 12'd0 : dropped_tracks;
  assign events_sum  = {1'b0, events_base} + events_lost + {8'd0, drop};

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_events <= 8'd0;
      dropped_tracks <= 12'd0;
    end else begin
      dropped_events <= events_sum[8] ? 8'hFF : events_sum[7:0];
      if (track_over && tracks_base != 12'hFFF) begin
        dropped_tracks <= tracks_base + 12'd1;
      end else begin
        dropped_tracks <= tracks_base;
      end
    end
  end

  // REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      store_write   <= 1'b0;
      header_accept <= 1'b0;
      event_close   <= 1'b0;
      event_drop    <= 1'b0;
      packet_valid  <= 1'b0;
    end else begin
      store_write   <= track_write;
      header_accept <= accept;
      event_close   <= close;
      event_drop    <= drop;
      packet_valid  <= take & is_packet;
    end
  end

  always_ff @(posedge clk) begin
    store_address  <= track_count;
    store_data     <= fifo_word[33:0];
    event_number   <= fifo_word[15:0];
    packet_address <= fifo_word[55:48];
    packet_tag     <= fifo_word[47:32];
    packet_data    <= fifo_word[31:0];
  end

endmodule
