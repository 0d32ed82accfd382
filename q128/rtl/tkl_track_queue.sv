// Accepted tracks are written straight into a 128-entry ring in the 128x64
// register file at its tail, and the fetch reads them at its head, so the queue
// holds 128 tracks, two full events. Shadow counts of the released design's
// 64-word skid and 64-entry ring decide when a track may be read (two steps
// after it arrived) and how many a discard removes, so the queue behaves as the
// 64x64 one cycle for cycle. A discard step removes every track of the head
// event that is held. Each track event has a descriptor with its
// number, settings copy, track count and lost-boundary mark, and the head
// descriptor tells the fetch which tracks are its own. A track that arrives
// while 128 are held is dropped and the overflow sticks.
module tkl_track_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,
  input  logic        scan_en,
  input  logic        trk_track,
  input  logic        trk_boundary,
  input  logic        trk_cut,
  input  logic [61:0] trk_word,
  output logic        open_copy,
  output logic        open_event,
  output logic        drop,
  output logic        overflow,
  output logic        head_valid,
  output logic [11:0] head_num,
  output logic        head_copy,
  output logic        head_closed,
  output logic        head_cut,
  output logic        head_avail,
  output logic        head_empty,
  output logic [1:0][2:0] queued_events,
  input  logic        issue,
  input  logic        discard,
  input  logic        head_release,
  output logic [61:0] read_word
);

  localparam int RING = 64;
  localparam int SKID = 64;
  localparam int HOLD = RING + SKID;
  localparam int ENTRIES = 128;
  localparam int DESCRIPTORS = 4;

  logic control_clk;

  // Ring pointers and the shadow counts of the released skid and ring
  logic [6:0] skid_used;
  logic [6:0] ring_head;
  logic [6:0] ring_tail;
  logic [6:0] ring_used;
  logic [7:0] held;
  logic push;
  logic drain;

  // Descriptor state
  logic open_valid;
  logic [11:0] open_num;
  logic [7:0] open_count;
  logic [DESCRIPTORS-1:0][11:0] closed_num;
  logic [DESCRIPTORS-1:0] closed_copy;
  logic [DESCRIPTORS-1:0] closed_cut;
  logic [DESCRIPTORS-1:0][7:0] closed_count;
  logic [1:0] closed_head;
  logic [1:0] closed_tail;
  logic [2:0] closed_used;
  logic [7:0] head_count;
  logic [7:0] head_read;
  logic close_event;

  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Drop rule
  assign held = {1'b0, skid_used} + {1'b0, ring_used};
  assign drop = trk_track & (held >= 8'(HOLD));
  assign push = trk_track & ~drop;

  // Shadow skid into shadow ring
  assign drain = (skid_used != 7'd0) & (ring_used != 7'(RING));

  // Head descriptor
  assign head_valid  = (closed_used != 3'd0) | open_valid;
  assign head_closed = closed_used != 3'd0;
  assign head_num    = head_closed ? closed_num[closed_head] : open_num;
  assign head_copy   = head_closed ? closed_copy[closed_head] : open_copy;
  assign head_cut    = head_closed & closed_cut[closed_head];
  assign head_count  = head_closed ? closed_count[closed_head] : open_count;
  assign head_empty  = head_count == head_read;
  assign head_avail  = head_valid & ~head_empty & (ring_used != 7'd0);

  // Discard reach. A discard step removes every held track of the head event,
  // those in the shadow ring and, when that holds fewer, the first ones in the
  // shadow skid. ring_rest is what the shadow ring keeps, negative when the
  // discard reaches into the skid, and its first sum is formed while the head
  // is selected.
  logic [7:0] ring_reach;
  logic [8:0] ring_rest;
  logic skid_reach;

  assign ring_reach = {1'b0, ring_used} + head_read;
  assign ring_rest  = {1'b0, ring_reach} - {1'b0, head_count};
  assign skid_reach = ring_rest[8];

  // The head pointer passes every discarded track
  logic [6:0] head_base;

  assign head_base = ring_head - head_read[6:0];

  assign close_event = (trk_boundary | trk_cut) & open_valid & (closed_used != 3'(DESCRIPTORS));
  assign open_event  = trk_boundary & (~open_valid | close_event);

  // Closed events of each settings copy. A descriptor's place behind the head
  // wraps at four.
  logic [DESCRIPTORS-1:0] closed_valid;

  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_closed_valid
    logic [1:0] place;

    assign place           = 2'(i) - closed_head;
    assign closed_valid[i] = {1'b0, place} < closed_used;
  end

  for (genvar c = 0; c < 2; c++) begin : g_queued
    always_comb begin
      queued_events[c] = '0;
      for (int i = 0; i < DESCRIPTORS; i++) begin
        queued_events[c] = queued_events[c] + 3'(closed_valid[i] & (closed_copy[i] == 1'(c)));
      end
    end
  end

  // Ring pointers and shadow counts. The pointers wrap at 128, and the words
  // between them are the held tracks.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      skid_used <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_used <= '0;
      overflow  <= 1'b0;
    end else begin
      if (push) begin
        ring_tail <= ring_tail + 7'd1;
      end
      if (discard && skid_reach) begin
        skid_used <= skid_used + 7'(push) + ring_rest[6:0];
        ring_used <= '0;
      end else if (discard) begin
        skid_used <= skid_used + 7'(push) - 7'(drain);
        ring_used <= ring_rest[6:0] + 7'(drain);
      end else begin
        skid_used <= skid_used + 7'(push) - 7'(drain);
        ring_used <= ring_used + 7'(drain) - 7'(issue);
      end
      ring_head <= discard ? head_base + head_count[6:0] : ring_head + 7'(issue);
      if (drop) begin
        overflow <= 1'b1;
      end
    end
  end

  // Open event and closed descriptors. A boundary that finds every descriptor
  // taken keeps the open event open, and its tracks join that event. A lost
  // boundary closes the open event without opening another.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      open_valid  <= 1'b0;
      open_num    <= '0;
      open_copy   <= 1'b0;
      open_count  <= '0;
      closed_head <= '0;
      closed_tail <= '0;
      closed_used <= '0;
      head_read   <= '0;
    end else begin
      if (open_event) begin
        open_valid <= 1'b1;
        open_num   <= trk_word[11:0];
        open_copy  <= ~open_copy;
        open_count <= '0;
      end else if (close_event) begin
        open_valid <= 1'b0;
      end else if (push) begin
        open_count <= open_count + 8'd1;
      end
      if (close_event) begin
        closed_tail <= closed_tail + 2'd1;
      end
      if (head_release) begin
        closed_head <= closed_head + 2'd1;
      end
      closed_used <= closed_used + 3'(close_event) - 3'(head_release);
      if (head_release) begin
        head_read <= '0;
      end else if (discard) begin
        head_read <= head_count;
      end else if (issue) begin
        head_read <= head_read + 8'd1;
      end
    end
  end

  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_descriptor
    always_ff @(posedge control_clk) begin
      if (rst) begin
        closed_num[i]   <= '0;
        closed_copy[i]  <= 1'b0;
        closed_count[i] <= '0;
        closed_cut[i]   <= 1'b0;
      end else if (close_event && closed_tail == 2'(i)) begin
        closed_num[i]   <= open_num;
        closed_copy[i]  <= open_copy;
        closed_count[i] <= open_count;
        closed_cut[i]   <= trk_cut;
      end
    end
  end

  // Ring in the register file. A push writes its track at the tail in its own
  // step. A read takes the head, which is in the shadow ring, so its track
  // drained there a step before at the latest and was written two steps before
  // at the latest. The write of the same step goes to the tail, which equals
  // the head only while none or all 128 are held, and then there is no read or
  // no push.
  logic [63:0] ring_word;
  logic unused_ring_bits;

  assign read_word        = ring_word[61:0];
  assign unused_ring_bits = ^ring_word[63:62];

  tkl_rf_128x64 u_ring (
    .clk     (clk),
    .adv     (adv),
    .scan_en (scan_en),
    .ren     (issue),
    .raddr   (ring_head),
    .rdata   (ring_word),
    .wen     (push),
    .waddr   (ring_tail),
    .wdata   ({2'b00, trk_word}),
    .wmask   ({64{1'b1}})
  );

  // Scan shift leaves no functional state, so the checks of the ring rest from the first
  // shifted edge until a reset has acted. The flag serves only the checks.
  logic shift_seen;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      shift_seen <= 1'b1;
    end else if (rst) begin
      shift_seen <= 1'b0;
    end
  end

  // Checks of the ring against the shadow counts
  always_ff @(posedge clk) begin
    if (!rst && adv && !scan_en && !shift_seen) begin
      assert ((7'(ring_tail - ring_head) == held[6:0]) && (held <= 8'(ENTRIES)))
        else $error("ring holds %0d words from head %0d to tail %0d, but %0d tracks are held",
                    7'(ring_tail - ring_head), ring_head, ring_tail, held);
      assert (!(push && (held >= 8'(ENTRIES))))
        else $error("track written into the ring while %0d are held", held);
      assert (drop == (trk_track && (held == 8'(HOLD))))
        else $error("drop is %0b for a track valid %0b while %0d are held", drop, trk_track, held);
      assert (ring_used <= 7'(RING))
        else $error("shadow ring holds %0d tracks, more than %0d", ring_used, RING);
      assert (skid_used <= 7'(SKID))
        else $error("shadow skid holds %0d tracks, more than %0d", skid_used, SKID);
    end
  end

endmodule
