// Packets write the shadow at once. Each track boundary copies the shadow into
// the settings copy of the event it opens. We count the tracks of each copy
// between their queue read and their record, and a copy waits while any of its
// tracks is still in flight, so no track ever sees its settings change.
module tkl_config (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  adv,
  input  logic                  scan_en,
  input  logic                  trk_config,
  input  logic                  trk_boundary,
  input  logic [5:0]            packet_address,
  input  logic [15:0]           packet_data,
  input  logic                  open_copy,
  input  logic                  issue,
  input  logic                  issue_copy,
  input  logic                  retire,
  input  logic                  retire_copy,
  output logic [1:0]            copy_pending,
  output logic [1:0][7:0]       w_eta,
  output logic [1:0][7:0]       w_phi,
  output logic [1:0][7:0]       w_shape0,
  output logic [1:0][7:0]       w_shape1,
  output logic [1:0][9:0]       win_eta,
  output logic [1:0][9:0]       win_phi,
  output logic [1:0][15:0]      thresh,
  output logic [1:0][31:0][15:0] penalty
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

  logic [7:0] shadow_w_eta;
  logic [7:0] shadow_w_phi;
  logic [7:0] shadow_w_shape0;
  logic [7:0] shadow_w_shape1;
  logic [9:0] shadow_win_eta;
  logic [9:0] shadow_win_phi;
  logic [15:0] shadow_thresh;
  logic [31:0][15:0] shadow_penalty;

  logic [1:0][3:0] in_flight;
  logic [1:0] copy_target;
  logic [1:0] copy_free;
  logic [1:0] copy_now;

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

  // Copy scheduling
  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic copy_clk;

    assign copy_target[c] = trk_boundary & (open_copy != 1'(c));
    assign copy_free[c]   = (in_flight[c] == 4'd0) & ~(issue & (issue_copy == 1'(c)));
    assign copy_now[c]    = (copy_target[c] | copy_pending[c]) & copy_free[c];

    always_ff @(posedge control_clk) begin
      if (rst) begin
        in_flight[c]    <= '0;
        copy_pending[c] <= 1'b0;
      end else begin
        in_flight[c] <= in_flight[c] + 4'(issue & (issue_copy == 1'(c)))
                                     - 4'(retire & (retire_copy == 1'(c)));
        if (copy_now[c]) begin
          copy_pending[c] <= 1'b0;
        end else if (copy_target[c]) begin
          copy_pending[c] <= 1'b1;
        end
      end
    end

    // Settings copy
    tkl_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    ((adv & copy_now[c]) | rst),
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
        w_eta_q    <= shadow_w_eta;
        w_phi_q    <= shadow_w_phi;
        w_shape0_q <= shadow_w_shape0;
        w_shape1_q <= shadow_w_shape1;
        win_eta_q  <= shadow_win_eta;
        win_phi_q  <= shadow_win_phi;
        thresh_q   <= shadow_thresh;
        penalty_q  <= shadow_penalty;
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

endmodule
