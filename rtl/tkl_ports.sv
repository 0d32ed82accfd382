// The stream port registers advance on the registered enable like every other
// register, so a word counts in the cycle after an enabled cycle, the same rule
// by which a receiver takes our link records. Each stream ignores tracks or
// clusters until its first boundary after reset, and again after its boundary
// is found lost: a boundary whose partner on the other stream came 8 steps
// earlier and found none closes the open event of its stream. The enable
// register is replicated for fan-out and stays clear until reset has ended.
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
  output logic [61:0]           clu_word,
  output logic                  trk_cut,
  output logic                  clu_cut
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
  logic port_clk;
  logic control_clk;
  logic watch_valid;
  logic watch_track;
  logic [2:0] watch_count;

  // Reset synchronizer
  tkl_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Enable register. The reset ends with the edge that first sees the
  // synchronized reset low, so the cycle ending there still falls in reset,
  // and we keep the enable clear for it with a delayed reset.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    adv   <= {ADV_COPIES{adv_en & ~rst & ~rst_q}};
  end

  // Stream port registers
  tkl_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (adv[0] | rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // The valid bits clear in reset, its last cycle included, so that no word
  // presented then is held into the first enabled cycle.
  always_ff @(posedge port_clk) begin
    if (rst) begin
      trk_valid_q <= 1'b0;
      clu_valid_q <= 1'b0;
    end else begin
      trk_valid_q <= trk_valid;
      clu_valid_q <= clu_valid;
    end
    trk_data_q <= trk_data;
    clu_data_q <= clu_data;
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
      if (trk_boundary) begin
        trk_synced <= 1'b1;
      end else if (trk_cut) begin
        trk_synced <= 1'b0;
      end
      if (clu_boundary) begin
        clu_synced <= 1'b1;
      end else if (clu_cut) begin
        clu_synced <= 1'b0;
      end
    end
  end

  // Boundary partners. Only one stream can wait at a time, since a boundary
  // on the other stream ends the wait.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      watch_valid <= 1'b0;
      watch_track <= 1'b0;
      watch_count <= '0;
      trk_cut     <= 1'b0;
      clu_cut     <= 1'b0;
    end else begin
      trk_cut <= 1'b0;
      clu_cut <= 1'b0;
      if (trk_boundary && clu_boundary) begin
        watch_valid <= 1'b0;
      end else if (trk_boundary || clu_boundary) begin
        if (watch_valid && watch_track != trk_boundary) begin
          watch_valid <= 1'b0;
        end else begin
          watch_valid <= 1'b1;
          watch_track <= trk_boundary;
          watch_count <= '0;
        end
      end else if (watch_valid) begin
        if (watch_count == 3'd7) begin
          watch_valid <= 1'b0;
          trk_cut     <= ~watch_track;
          clu_cut     <= watch_track;
        end else begin
          watch_count <= watch_count + 3'd1;
        end
      end
    end
  end

  // Word decode. Packets need no boundary first.
  assign trk_boundary = trk_accept & (trk_header == HEADER_BOUNDARY);
  assign trk_track    = trk_accept & trk_synced & ~trk_cut & (trk_header == HEADER_DATA);
  assign trk_config   = trk_accept & (trk_header == HEADER_CONFIG);
  assign clu_boundary = clu_accept & (clu_header == HEADER_BOUNDARY);
  assign clu_cluster  = clu_accept & clu_synced & ~clu_cut & (clu_header == HEADER_DATA);

endmodule
