// One scoring lane. Each beat brings one stored cluster record and the track's operands, and six
// steps later the lane gives the candidate flag and the saturated 16-bit score of that pair. The
// position, shape and energy terms run side by side and meet in the last stages. The settings unit
// gives each rank the settings copy of the beat that it holds. Only the lane with FLAGS set carries
// the beat flags to its outputs, since the select reads them from one lane.
module tkl_lane #(
  parameter bit FLAGS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   scan_en,
  input  logic                   in_beat,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic                   in_stored,
  input  logic [63:0]            in_record,
  input  logic [9:0]             in_trk_eta,
  input  logic [9:0]             in_trk_phi,
  input  logic [9:0]             in_trk_log,
  input  logic [5:0]             in_trk_shape0,
  input  logic [5:0]             in_trk_shape1,
  input  logic [7:0]             cfg_w_eta,
  input  logic [7:0]             cfg_w_phi,
  input  logic [7:0]             cfg_w_shape0,
  input  logic [7:0]             cfg_w_shape1,
  input  logic [9:0]             cfg_win_eta,
  input  logic [9:0]             cfg_win_phi,
  input  logic [31:0][15:0]      cfg_penalty,
  output logic                   out_beat,
  output logic                   out_first,
  output logic                   out_last,
  output logic                   out_cand,
  output logic [15:0]            out_score
);

  // beat flags
  logic [5:0] beat;
  logic       flag_clk;

  tkl_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      beat <= '0;
    end else begin
      beat <= {beat[4:0], in_beat};
    end
  end

  if (FLAGS) begin : g_flags
    logic       beat_out;
    logic [6:0] first;
    logic [6:0] last;

    always_ff @(posedge flag_clk) begin
      if (rst) begin
        beat_out <= 1'b0;
        first    <= '0;
        last     <= '0;
      end else begin
        beat_out <= beat[5];
        first    <= {first[5:0], in_beat & in_first};
        last     <= {last[5:0], in_beat & in_last};
      end
    end

    assign out_beat  = beat_out;
    assign out_first = first[6];
    assign out_last  = last[6];
  end else begin : g_no_flags
    assign out_beat  = 1'b0;
    assign out_first = 1'b0;
    assign out_last  = 1'b0;
  end

  // data gates, one per rank
  logic [6:0] rank_load;
  logic [6:0] rank_clk;

  assign rank_load = {beat[5:0], in_beat};

  for (genvar k = 0; k < 7; k++) begin : g_rank
    tkl_clock_gate u_gate (
      .clk       (clk),
      .enable    (adv & rank_load[k] | rst),
      .scan_en   (scan_en),
      .gated_clk (rank_clk[k])
    );
  end

  // rank 0: record and track operands
  logic        stored_0;
  logic [9:0]  cluster_eta;
  logic [9:0]  cluster_phi;
  logic [15:0] cluster_energy;
  logic [5:0]  cluster_shape0;
  logic [5:0]  cluster_shape1;
  logic [9:0]  track_eta;
  logic [9:0]  track_phi;
  logic [9:0]  track_log_0;
  logic [5:0]  track_shape0;
  logic [5:0]  track_shape1;

  always_ff @(posedge rank_clk[0]) begin
    stored_0       <= in_stored;
    cluster_eta    <= in_record[61:52];
    cluster_phi    <= in_record[51:42];
    cluster_energy <= in_record[41:26];
    cluster_shape0 <= in_record[25:20];
    cluster_shape1 <= in_record[19:14];
    track_eta      <= in_trk_eta;
    track_phi      <= in_trk_phi;
    track_log_0    <= in_trk_log;
    track_shape0   <= in_trk_shape0;
    track_shape1   <= in_trk_shape1;
  end

  // eta residual and window
  logic [10:0] eta_up;
  logic [10:0] eta_down;
  logic [9:0]  eta_magnitude;
  logic        eta_inside;

  assign eta_up        = {1'b0, cluster_eta} - {1'b0, track_eta};
  assign eta_down      = {1'b0, track_eta} - {1'b0, cluster_eta};
  assign eta_magnitude = eta_up[10] ? eta_down[9:0] : eta_up[9:0];
  assign eta_inside    = eta_magnitude <= cfg_win_eta;

  // phi residual and window, modulo 1024
  logic [9:0] phi_up;
  logic [9:0] phi_down;
  logic [9:0] phi_magnitude;
  logic       phi_inside;

  assign phi_up        = cluster_phi - track_phi;
  assign phi_down      = track_phi - cluster_phi;
  assign phi_magnitude = phi_up[9] ? phi_down : phi_up;
  assign phi_inside    = phi_magnitude <= cfg_win_phi;

  // shape residuals
  logic [6:0] shape0_up;
  logic [6:0] shape0_down;
  logic [6:0] shape1_up;
  logic [6:0] shape1_down;

  assign shape0_up   = {1'b0, cluster_shape0} - {1'b0, track_shape0};
  assign shape0_down = {1'b0, track_shape0} - {1'b0, cluster_shape0};
  assign shape1_up   = {1'b0, cluster_shape1} - {1'b0, track_shape1};
  assign shape1_down = {1'b0, track_shape1} - {1'b0, cluster_shape1};

  // energy leading one
  logic [3:0]  energy_lead;
  logic [15:0] energy_shifted;

  always_comb begin
    energy_lead = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (cluster_energy[i]) begin
        energy_lead = 4'(i);
      end
    end
  end

  assign energy_shifted = cluster_energy << (4'd15 - energy_lead);

  // rank 1: clamped residuals, window result, normalized energy
  logic        cand_1;
  logic [7:0]  eta_residual;
  logic [7:0]  phi_residual;
  logic [5:0]  shape0_residual;
  logic [5:0]  shape1_residual;
  logic [3:0]  energy_position;
  logic [14:0] energy_mantissa;
  logic [9:0]  track_log_1;

  always_ff @(posedge rank_clk[1]) begin
    cand_1          <= stored_0 & eta_inside & phi_inside;
    eta_residual    <= (|eta_magnitude[9:8]) ? 8'hFF : eta_magnitude[7:0];
    phi_residual    <= (|phi_magnitude[9:8]) ? 8'hFF : phi_magnitude[7:0];
    shape0_residual <= shape0_up[6] ? shape0_down[5:0] : shape0_up[5:0];
    shape1_residual <= shape1_up[6] ? shape1_down[5:0] : shape1_up[5:0];
    energy_position <= energy_lead;
    energy_mantissa <= energy_shifted[14:0];
    track_log_1     <= track_log_0;
  end

  // cluster log; the leading one was found a stage earlier, so the log unit only interpolates
  logic [9:0] mantissa_log;

  tkl_log2 u_cluster_log (
    .value  ({1'b1, energy_mantissa}),
    .result (mantissa_log)
  );

  // squares; bit 1 of a square is always 0, and we keep it out of the register so that no register is constant
  logic [15:0] eta_product;
  logic [15:0] phi_product;

  assign eta_product = eta_residual * eta_residual;
  assign phi_product = phi_residual * phi_residual;

  // rank 2: squares, shape terms, cluster log
  logic        cand_2;
  logic [14:0] eta_square_bits;
  logic [14:0] phi_square_bits;
  logic [13:0] shape0_term;
  logic [13:0] shape1_term;
  logic [9:0]  cluster_log;
  logic [9:0]  track_log_2;

  always_ff @(posedge rank_clk[2]) begin
    cand_2          <= cand_1;
    eta_square_bits <= {eta_product[15:2], eta_product[0]};
    phi_square_bits <= {phi_product[15:2], phi_product[0]};
    shape0_term     <= cfg_w_shape0 * shape0_residual;
    shape1_term     <= cfg_w_shape1 * shape1_residual;
    cluster_log     <= {energy_position, mantissa_log[5:0]};
    track_log_2     <= track_log_1;
  end

  // squares with bit 1 restored
  logic [15:0] eta_square;
  logic [15:0] phi_square;

  assign eta_square = {eta_square_bits[14:1], 1'b0, eta_square_bits[0]};
  assign phi_square = {phi_square_bits[14:1], 1'b0, phi_square_bits[0]};

  // penalty index, floor of the log difference over 32 plus 16, clamped
  logic [10:0] log_difference;
  logic [5:0]  log_coarse;
  logic [4:0]  index_next;

  assign log_difference = {1'b0, cluster_log} - {1'b0, track_log_2};
  assign log_coarse     = log_difference[10:5];

  always_comb begin
    if (log_coarse[5] & ~log_coarse[4]) begin
      index_next = 5'd0;
    end else if (~log_coarse[5] & log_coarse[4]) begin
      index_next = 5'd31;
    end else begin
      index_next = {~log_coarse[4], log_coarse[3:0]};
    end
  end

  // rank 3: weighted squares, shape sum, penalty index
  logic        cand_3;
  logic [23:0] eta_term;
  logic [23:0] phi_term;
  logic [14:0] shape_sum;
  logic [4:0]  penalty_index;

  always_ff @(posedge rank_clk[3]) begin
    cand_3        <= cand_2;
    eta_term      <= cfg_w_eta * eta_square;
    phi_term      <= cfg_w_phi * phi_square;
    shape_sum     <= shape0_term + shape1_term;
    penalty_index <= index_next;
  end

  // position term plus shape; the shape is added above the truncated bits, so the floor is unchanged
  logic [25:0] weighted_sum;

  assign weighted_sum = 26'(eta_term) + 26'(phi_term) + {3'd0, shape_sum, 8'd0};

  // rank 4: position and shape, penalty
  logic        cand_4;
  logic [17:0] position_shape;
  logic [15:0] penalty;

  always_ff @(posedge rank_clk[4]) begin
    cand_4         <= cand_3;
    position_shape <= weighted_sum[25:8];
    penalty        <= cfg_penalty[penalty_index];
  end

  // rank 5: full sum
  logic        cand_5;
  logic [17:0] total;

  always_ff @(posedge rank_clk[5]) begin
    cand_5 <= cand_4;
    total  <= position_shape + {2'd0, penalty};
  end

  // rank 6: saturated score
  always_ff @(posedge rank_clk[6]) begin
    out_cand  <= cand_5;
    out_score <= (|total[17:16]) ? 16'hFFFF : total[15:0];
  end

endmodule
