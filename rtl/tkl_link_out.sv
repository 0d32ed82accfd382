// The fetch leaves the fields of each track in a small FIFO when it reads the
// track, and the select result of that track pops them again, in the same
// order. We build the record there, apply the threshold of the track's
// settings copy, and one step later load the output registers, which hold
// until the next record.
module tkl_link_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             adv,
  input  logic             scan_en,
  input  logic             push,
  input  logic [13:0]      push_id,
  input  logic [9:0]       push_eta,
  input  logic [9:0]       push_phi,
  input  logic [15:0]      push_energy,
  input  logic [11:0]      push_event,
  input  logic             push_mismatch,
  input  logic             push_overflow,
  input  logic             push_copy,
  input  logic             sel_valid,
  input  logic             sel_found,
  input  logic [15:0]      sel_score,
  input  logic [4:0]       sel_slot,
  input  logic [1:0][15:0] thresh,
  input  logic [1:0]       thresh_load,
  input  logic             track_overflow,
  output logic             retire,
  output logic             retire_copy,
  output logic             lnk_valid,
  output logic [95:0]      lnk_data
);

  // Reads are at least BEATS steps apart, so at most 4 tracks lie between
  // their read and their record at either lane count.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [13:0] id;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [15:0] energy;
    logic [11:0] event_num;
    logic        mismatch;
    logic        overflow;
    logic        copy;
  } entry_t;

  logic control_clk;
  logic record_clk;
  logic data_clk;
  logic record_valid;
  logic [95:0] record_q;
  entry_t [DEPTH-1:0] entry;
  logic [1:0] head;
  logic [1:0] tail;
  entry_t track;
  logic [15:0] score;
  logic [4:0] slot;
  logic matched;
  logic [3:0] eta_bin_low;
  logic [3:0] phi_bin_low;
  logic [95:0] record;

  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Track fields
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    entry_t entry_q;

    tkl_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((adv & push & (tail == 2'(i))) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.id        <= push_id;
      entry_q.eta       <= push_eta;
      entry_q.phi       <= push_phi;
      entry_q.energy    <= push_energy;
      entry_q.event_num <= push_event;
      entry_q.mismatch  <= push_mismatch;
      entry_q.overflow  <= push_overflow;
      entry_q.copy      <= push_copy;
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      head         <= '0;
      tail         <= '0;
      record_valid <= 1'b0;
      lnk_valid    <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (sel_valid) begin
        head <= head + 2'd1;
      end
      record_valid <= sel_valid;
      lnk_valid    <= record_valid;
    end
  end

  // Record
  assign track       = entry[head];
  assign score       = sel_found ? sel_score : 16'hFFFF;
  assign slot        = sel_found ? sel_slot : 5'd0;
  assign matched     = sel_found & (sel_score <= thresh[track.copy]);
  assign eta_bin_low = track.eta[5] ? track.eta[9:6] : track.eta[9:6] - 4'd1;
  assign phi_bin_low = track.phi[5] ? track.phi[9:6] : track.phi[9:6] - 4'd1;

  assign record = {track.id, track.eta, track.phi, track.energy, score, slot,
                   eta_bin_low, phi_bin_low, track.event_num,
                   matched, sel_found, track_overflow, track.mismatch, track.overflow};

  // Record register, then the output register
  tkl_clock_gate u_record_gate (
    .clk       (clk),
    .enable    ((adv & sel_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record;
  end

  tkl_clock_gate u_data_gate (
    .clk       (clk),
    .enable    ((adv & record_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      lnk_data <= '0;
    end else begin
      lnk_data <= record_q;
    end
  end

  assign retire      = sel_valid;
  assign retire_copy = track.copy;

  // Scan shift leaves no functional state, so the checks rest from the first
  // shifted edge until a reset has acted. The flag serves only the checks.
  logic shift_seen;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      shift_seen <= 1'b1;
    end else if (rst) begin
      shift_seen <= 1'b0;
    end
  end

  // Threshold reads
  // A settings copy loads one enabled cycle after the decision to load it, so no record may read the
  // threshold of that copy in the loading cycle.
  always_ff @(posedge clk) begin
    if (!rst && adv && !scan_en && !shift_seen) begin
      for (int c = 0; c < 2; c++) begin
        assert (!(thresh_load[c] && sel_valid && track.copy == 1'(c)))
          else $error("record reads threshold copy %0d in the cycle that loads it", c);
      end
    end
  end

endmodule
