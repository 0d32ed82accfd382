// Best candidate of a track. Each beat's lanes are reduced in two registered steps, first to a west
// and an east winner and then to one, and a single-cycle loop keeps the running best over the
// track's beats. Equal scores go to the lower slot, so the tree prefers the lower lane and the
// loop replaces its best only on a strictly lower score.
module tkl_select #(
  parameter int LANES = tkl_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   scan_en,
  input  logic                   in_beat,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [LANES-1:0]       in_cand,
  input  logic [LANES-1:0][15:0] in_score,
  output logic                   out_valid,
  output logic                   out_found,
  output logic [15:0]            out_score,
  output logic [4:0]             out_slot
);

  localparam int HALF       = LANES / 2;
  localparam int LANE_BITS  = (LANES == 8) ? 3 : 2;
  localparam int HALF_BITS  = LANE_BITS - 1;
  localparam int BEAT_BITS  = 5 - LANE_BITS;

  // beat flags
  logic [1:0] beat;
  logic [1:0] first;
  logic [1:0] last;
  logic       flag_clk;

  tkl_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      beat      <= '0;
      first     <= '0;
      last      <= '0;
      out_valid <= 1'b0;
    end else begin
      beat      <= {beat[0], in_beat};
      first     <= {first[0], in_beat & in_first};
      last      <= {last[0], in_beat & in_last};
      out_valid <= beat[1] & last[1];
    end
  end

  // data gates
  logic tree_clk;
  logic pair_clk;
  logic best_clk;

  tkl_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (adv & in_beat | rst),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  tkl_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (adv & beat[0] | rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  tkl_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (adv & beat[1] | rst),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  // pairwise order within each half, all compares side by side
  logic [LANES-1:0][LANES-1:0] beaten;

  always_comb begin
    beaten = '0;
    for (int h = 0; h < 2; h++) begin
      for (int i = h * HALF; i < (h + 1) * HALF; i++) begin
        for (int j = i + 1; j < (h + 1) * HALF; j++) begin
          beaten[j][i] = in_cand[i] & (in_score[i] <= in_score[j]);
          beaten[i][j] = in_cand[j] & ~(in_score[i] <= in_score[j]);
        end
      end
    end
  end

  // one-hot winner of each half
  logic [LANES-1:0] wins;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      wins[i] = in_cand[i] & ~(|beaten[i]);
    end
  end

  // half winners; a half without a candidate gives score 0xFFFF and lane 0
  logic [1:0]                half_found;
  logic [1:0][15:0]          half_score;
  logic [1:0][HALF_BITS-1:0] half_lane;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_found[h] = |wins[h * HALF +: HALF];
      half_score[h] = {16{~half_found[h]}};
      half_lane[h]  = '0;
      for (int i = 0; i < HALF; i++) begin
        half_score[h] = half_score[h] | ({16{wins[h * HALF + i]}} & in_score[h * HALF + i]);
        half_lane[h]  = half_lane[h] | ({HALF_BITS{wins[h * HALF + i]}} & HALF_BITS'(i));
      end
    end
  end

  // tree rank 1: west and east winners, beat number
  logic                      west_found;
  logic                      east_found;
  logic [15:0]               west_score;
  logic [15:0]               east_score;
  logic [HALF_BITS-1:0]      west_lane;
  logic [HALF_BITS-1:0]      east_lane;
  logic [BEAT_BITS-1:0]      beat_number;

  always_ff @(posedge tree_clk) begin
    west_found  <= half_found[0];
    east_found  <= half_found[1];
    west_score  <= half_score[0];
    east_score  <= half_score[1];
    west_lane   <= half_lane[0];
    east_lane   <= half_lane[1];
    beat_number <= in_first ? '0 : beat_number + 1'b1;
  end

  // final pair, ties to the west
  logic take_east;

  assign take_east = east_found & (~west_found | (east_score < west_score));

  // tree rank 2: winner of the beat
  logic        beat_found;
  logic [15:0] beat_score;
  logic [4:0]  beat_slot;

  always_ff @(posedge pair_clk) begin
    beat_found <= west_found | east_found;
    beat_score <= take_east ? east_score : west_score;
    beat_slot  <= take_east ? {beat_number, 1'b1, east_lane} : {beat_number, 1'b0, west_lane};
  end

  // running best; the first beat of a track always loads
  logic take_beat;

  assign take_beat = first[1] | (beat_found & (~out_found | (beat_score < out_score)));

  always_ff @(posedge best_clk) begin
    if (rst) begin
      out_found <= 1'b0;
    end else if (take_beat) begin
      out_found <= beat_found;
    end
  end

  always_ff @(posedge best_clk) begin
    if (take_beat) begin
      out_score <= beat_score;
      out_slot  <= beat_slot;
    end
  end

endmodule
