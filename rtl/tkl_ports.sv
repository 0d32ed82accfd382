// The stream words and adv_en are registered every cycle, so a word that
// follows an idle cycle is still caught. A word counts as accepted when its
// registered valid and the registered enable are both high, and each stream
// ignores words until its first boundary after reset. The enable register is
// replicated for fan-out and stays clear until the first cycle after reset.
module tkl_ports #(
  parameter int ADV_COPIES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  adv_en,
  input  logic                  scan_en,
  input  logic                  trk_valid,
  input  logic [63:0]           trk_data,
  input  logic                  clu_valid,
  input  logic [63:0]           clu_data,
  output logic                  rst,
  output logic [ADV_COPIES-1:0] adv,
  output logic                  trk_track,
  output logic                  trk_boundary,
  output logic                  trk_config,
  output logic [61:0]           trk_word,
  output logic                  clu_cluster,
  output logic                  clu_boundary,
  output logic [61:0]           clu_word
);

  import tkl_pkg::*;

  logic rst_q;
  logic trk_valid_q;
  logic clu_valid_q;
  logic trk_synced;
  logic clu_synced;
  logic trk_accept;
  logic clu_accept;
  logic [1:0] trk_header;
  logic [1:0] clu_header;
  logic [63:0] trk_data_q;
  logic [63:0] clu_data_q;
  logic control_clk;

  // Reset synchronizer
  tkl_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Ungated port registers. The reset ends with the edge that first sees the
  // synchronized reset low, so the word of the cycle ending there still falls
  // in reset, and we keep the enable clear for it with a delayed reset.
  always_ff @(posedge clk) begin
    rst_q       <= rst;
    adv         <= {ADV_COPIES{adv_en & ~rst & ~rst_q}};
    trk_valid_q <= trk_valid;
    trk_data_q  <= trk_data;
    clu_valid_q <= clu_valid;
    clu_data_q  <= clu_data;
  end

  // Stream synchronization after reset
  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv[0] | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign trk_header = trk_data_q[63:62];
  assign clu_header = clu_data_q[63:62];
  assign trk_word   = trk_data_q[61:0];
  assign clu_word   = clu_data_q[61:0];
  assign trk_accept = trk_valid_q & adv[0];
  assign clu_accept = clu_valid_q & adv[0];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      trk_synced <= 1'b0;
      clu_synced <= 1'b0;
    end else begin
      if (trk_accept && trk_header == HEADER_BOUNDARY) begin
        trk_synced <= 1'b1;
      end
      if (clu_accept && clu_header == HEADER_BOUNDARY) begin
        clu_synced <= 1'b1;
      end
    end
  end

  // Word decode
  assign trk_boundary = trk_accept & (trk_header == HEADER_BOUNDARY);
  assign trk_track    = trk_accept & trk_synced & (trk_header == HEADER_DATA);
  assign trk_config   = trk_accept & trk_synced & (trk_header == HEADER_CONFIG);
  assign clu_boundary = clu_accept & (clu_header == HEADER_BOUNDARY);
  assign clu_cluster  = clu_accept & clu_synced & (clu_header == HEADER_DATA);

endmodule
