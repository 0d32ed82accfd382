// Packets write the shadow at once. Each track boundary that opens an event
// copies the shadow into the settings copy of that event; one that opens none
// leaves the copies alone. A copy waits while an older event of
// the same copy is still queued or has tracks between their queue read and their
// record, so no track ever sees its settings change. The shadow is then held
// aside in a snapshot of that copy, so that packets after the boundary stay out
// of it, and the new event's reads wait until the copy is made. Copy and snapshot
// load one enabled cycle after they are decided, from registered decisions, so
// that no queue state reaches their clock gates in the same cycle. The lanes get
// one copy of each setting, picked here by the copy bit of the lane rank that
// reads it, which halves the wires from this unit to the lanes.
module tkl_config (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  adv,
  input  logic                  scan_en,
  input  logic                  trk_config,
  input  logic                  open_event,
  input  logic [5:0]            packet_address,
  input  logic [15:0]           packet_data,
  input  logic                  open_copy,
  input  logic                  issue,
  input  logic                  issue_copy,
  input  logic                  retire,
  input  logic                  retire_copy,
  input  logic [1:0][2:0]       queued_events,
  input  logic                  release_event,
  input  logic                  release_copy,
  input  logic                  lane_beat,
  input  logic                  lane_copy,
  output logic [1:0]            copy_blocked,
  output logic [1:0]            copy_load,
  output logic [9:0]            lane_win_eta,
  output logic [9:0]            lane_win_phi,
  output logic [7:0]            lane_w_shape0,
  output logic [7:0]            lane_w_shape1,
  output logic [7:0]            lane_w_eta,
  output logic [7:0]            lane_w_phi,
  output logic [31:0][15:0]     lane_penalty,
  output logic [1:0][15:0]      thresh
);

  // Register addresses
  localparam logic [5:0] ADDR_WEIGHTS = 6'h00;
  localparam logic [5:0] ADDR_SHAPES  = 6'h01;
  localparam logic [5:0] ADDR_WIN_ETA = 6'h02;
  localparam logic [5:0] ADDR_WIN_PHI = 6'h03;
  localparam logic [5:0] ADDR_THRESH  = 6'h04;

  // Reset values
  localparam logic [7:0]  RESET_W_POS   = 8'd16;
  localparam logic [7:0]  RESET_W_SHAPE = 8'd4;
  localparam logic [9:0]  RESET_WINDOW  = 10'd1023;
  localparam logic [15:0] RESET_THRESH  = 16'hFFFF;

  logic shadow_clk;
  logic control_clk;

  logic [1:0][7:0] w_eta;
  logic [1:0][7:0] w_phi;
  logic [1:0][7:0] w_shape0;
  logic [1:0][7:0] w_shape1;
  logic [1:0][9:0] win_eta;
  logic [1:0][9:0] win_phi;
  logic [1:0][31:0][15:0] penalty;
  logic [3:0] rank_copy;
  logic [3:0] rank_beat;

  logic [7:0] shadow_w_eta;
  logic [7:0] shadow_w_phi;
  logic [7:0] shadow_w_shape0;
  logic [7:0] shadow_w_shape1;
  logic [9:0] shadow_win_eta;
  logic [9:0] shadow_win_phi;
  logic [15:0] shadow_thresh;
  logic [31:0][15:0] shadow_penalty;

  localparam int SETTINGS_BITS = 4 * 8 + 2 * 10 + 16 + 32 * 16;

  logic [SETTINGS_BITS-1:0] shadow_all;
  logic [1:0][3:0] in_flight;
  logic [1:0][2:0] older;
  logic [1:0][2:0] older_next;
  logic [1:0] copy_pending;
  logic [1:0] copy_target;
  logic [1:0] copy_released;
  logic [1:0] copy_free;
  logic [1:0] copy_now;
  logic [1:0] snapshot_now;
  logic [1:0] copy_load_q;
  logic [1:0] copy_from_snapshot;
  logic [1:0] snapshot_load;

  // Shadow registers
  tkl_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    ((adv & trk_config) | rst),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_w_eta    <= RESET_W_POS;
      shadow_w_phi    <= RESET_W_POS;
      shadow_w_shape0 <= RESET_W_SHAPE;
      shadow_w_shape1 <= RESET_W_SHAPE;
      shadow_win_eta  <= RESET_WINDOW;
      shadow_win_phi  <= RESET_WINDOW;
      shadow_thresh   <= RESET_THRESH;
    end else begin
      case (packet_address)
        ADDR_WEIGHTS: begin
          shadow_w_eta <= packet_data[7:0];
          shadow_w_phi <= packet_data[15:8];
        end
        ADDR_SHAPES: begin
          shadow_w_shape0 <= packet_data[7:0];
          shadow_w_shape1 <= packet_data[15:8];
        end
        ADDR_WIN_ETA: shadow_win_eta <= packet_data[9:0];
        ADDR_WIN_PHI: shadow_win_phi <= packet_data[9:0];
        ADDR_THRESH:  shadow_thresh  <= packet_data;
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_shadow_penalty
    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        shadow_penalty[i] <= '0;
      end else if (packet_address == {1'b1, 5'(i)}) begin
        shadow_penalty[i] <= packet_data;
      end
    end
  end

  assign shadow_all = {shadow_w_eta, shadow_w_phi, shadow_w_shape0, shadow_w_shape1, shadow_win_eta,
                       shadow_win_phi, shadow_thresh, shadow_penalty};

  // Copy scheduling
  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic copy_clk;
    logic snapshot_clk;
    logic [SETTINGS_BITS-1:0] snapshot;
    logic [SETTINGS_BITS-1:0] source;

    // Older events of this copy. At the boundary they are the queued events of
    // the copy, since the event it closes has the other copy. Later we count
    // them down as the queue releases them. A boundary that finds a copy still
    // waiting leaves the waiting settings in place.
    assign copy_target[c]   = open_event & (open_copy != 1'(c));
    assign copy_released[c] = release_event & (release_copy == 1'(c));
    assign older_next[c]    = (copy_target[c] & ~copy_pending[c]) ? queued_events[c] - 3'(copy_released[c])
                            : older[c] - 3'(copy_released[c] & (older[c] != 3'd0));
    assign copy_free[c]     = (older_next[c] == 3'd0) & (in_flight[c] == 4'd0)
                              & ~(issue & (issue_copy == 1'(c)));
    assign copy_now[c]      = (copy_target[c] | copy_pending[c]) & copy_free[c];
    assign copy_blocked[c]  = copy_pending[c] & (older[c] == 3'd0);
    assign snapshot_now[c]  = copy_target[c] & ~copy_free[c] & ~copy_pending[c];

    always_ff @(posedge control_clk) begin
      if (rst) begin
        in_flight[c]    <= '0;
        older[c]        <= '0;
        copy_pending[c] <= 1'b0;
      end else begin
        in_flight[c] <= in_flight[c] + 4'(issue & (issue_copy == 1'(c)))
                                     - 4'(retire & (retire_copy == 1'(c)));
        older[c] <= older_next[c];
        if (copy_now[c]) begin
          copy_pending[c] <= 1'b0;
        end else if (copy_target[c]) begin
          copy_pending[c] <= 1'b1;
        end
      end
    end

    // Registered load decisions
    // A decision taken at a boundary loads in the next enabled cycle, which holds no packet, so the shadow
    // is still the one of the decision. No track of the copy is in flight in that cycle either.
    always_ff @(posedge control_clk) begin
      if (rst) begin
        copy_load_q[c]        <= 1'b0;
        copy_from_snapshot[c] <= 1'b0;
        snapshot_load[c]      <= 1'b0;
      end else begin
        copy_load_q[c]        <= copy_now[c];
        copy_from_snapshot[c] <= copy_pending[c];
        snapshot_load[c]      <= snapshot_now[c];
      end
    end

    assign copy_load[c] = copy_load_q[c];

    // Settings held aside while the copy waits
    tkl_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    ((adv & snapshot_load[c]) | rst),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      snapshot <= shadow_all;
    end

    assign source = copy_from_snapshot[c] ? snapshot : shadow_all;

    // Settings copy
    tkl_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    ((adv & copy_load_q[c]) | rst),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    logic [7:0] w_eta_q;
    logic [7:0] w_phi_q;
    logic [7:0] w_shape0_q;
    logic [7:0] w_shape1_q;
    logic [9:0] win_eta_q;
    logic [9:0] win_phi_q;
    logic [15:0] thresh_q;
    logic [31:0][15:0] penalty_q;

    always_ff @(posedge copy_clk) begin
      if (rst) begin
        w_eta_q    <= RESET_W_POS;
        w_phi_q    <= RESET_W_POS;
        w_shape0_q <= RESET_W_SHAPE;
        w_shape1_q <= RESET_W_SHAPE;
        win_eta_q  <= RESET_WINDOW;
        win_phi_q  <= RESET_WINDOW;
        thresh_q   <= RESET_THRESH;
        penalty_q  <= '0;
      end else begin
        {w_eta_q, w_phi_q, w_shape0_q, w_shape1_q, win_eta_q, win_phi_q, thresh_q, penalty_q} <= source;
      end
    end

    assign w_eta[c]    = w_eta_q;
    assign w_phi[c]    = w_phi_q;
    assign w_shape0[c] = w_shape0_q;
    assign w_shape1[c] = w_shape1_q;
    assign win_eta[c]  = win_eta_q;
    assign win_phi[c]  = win_phi_q;
    assign thresh[c]   = thresh_q;
    assign penalty[c]  = penalty_q;
  end

  // Copy of each lane rank
  // Every lane holds the beats of one track in the same ranks, so one register per rank gives the copy
  // that all lanes read there. They load in every enabled cycle, as a rank that holds a beat was loaded
  // one enabled cycle after the rank before it.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      rank_copy <= '0;
    end else begin
      rank_copy <= {rank_copy[2:0], lane_copy};
    end
  end

  assign lane_win_eta  = win_eta[rank_copy[0]];
  assign lane_win_phi  = win_phi[rank_copy[0]];
  assign lane_w_shape0 = w_shape0[rank_copy[1]];
  assign lane_w_shape1 = w_shape1[rank_copy[1]];
  assign lane_w_eta    = w_eta[rank_copy[2]];
  assign lane_w_phi    = w_phi[rank_copy[2]];
  assign lane_penalty  = penalty[rank_copy[3]];

  // Lane reads against copy loads
  // A copy loads one enabled cycle after the decision to load it, so we check that no lane rank which
  // reads that copy holds a beat in the loading cycle. The rank flags serve only this check.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      rank_beat <= '0;
    end else begin
      rank_beat <= {rank_beat[2:0], lane_beat};
    end
  end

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

  always_ff @(posedge clk) begin
    if (!rst && adv && !scan_en && !shift_seen) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          assert (!(copy_load_q[c] && rank_beat[k] && rank_copy[k] == 1'(c)))
            else $error("lane rank %0d reads settings copy %0d in the cycle that loads it", k, c);
        end
      end
    end
  end

endmodule
