// TKLink top level
module tklink (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        adv_en,
  input  logic        trk_valid,
  input  logic [63:0] trk_data,
  input  logic        clu_valid,
  input  logic [63:0] clu_data,
  output logic        lnk_valid,
  output logic [95:0] lnk_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = tkl_pkg::LANES;

  // Port side
  logic rst;
  logic [3:0] adv;
  logic trk_track;
  logic trk_boundary;
  logic trk_config;
  logic [61:0] trk_word;
  logic clu_cluster;
  logic clu_boundary;
  logic [61:0] clu_word;
  logic trk_cut;
  logic clu_cut;

  // Queue
  logic open_copy;
  logic open_event;
  logic drop;
  logic queue_overflow;
  logic head_valid;
  logic [11:0] head_num;
  logic head_copy;
  logic head_closed;
  logic head_cut;
  logic head_avail;
  logic head_empty;
  logic issue;
  logic discard;
  logic head_release;
  logic issue_copy;
  logic [61:0] read_word;

  // Configuration
  logic [1:0] copy_blocked;
  logic [1:0] copy_load;
  logic [1:0][2:0] queued_events;
  logic [7:0] lane_w_eta;
  logic [7:0] lane_w_phi;
  logic [7:0] lane_w_shape0;
  logic [7:0] lane_w_shape1;
  logic [9:0] lane_win_eta;
  logic [9:0] lane_win_phi;
  logic [31:0][15:0] lane_penalty;
  logic [1:0][15:0] thresh;

  // Bank writer
  logic clu_open_valid;
  logic [11:0] clu_open_num;
  logic clu_done;
  logic [11:0] clu_done_num;
  logic clu_done_buffer;
  logic clu_done_overflow;
  logic clu_done_cut;
  logic [1:0][255:0] touched;
  logic write;
  logic write_buffer;
  logic [1:0] write_bank;
  logic [7:0] write_addr;
  logic [127:0] write_data;

  // Banks
  logic [3:0] bank_read;
  logic [3:0][7:0] bank_addr;
  logic bank_buffer;
  logic data_buffer;
  logic [1:0] buffer_held;
  logic [3:0][127:0] bank_data;

  // Lane inputs
  logic in_beat;
  logic in_first;
  logic in_last;
  logic in_copy;
  logic [LANES-1:0] in_stored;
  logic [LANES-1:0][63:0] in_record;
  logic [9:0] in_trk_eta;
  logic [9:0] in_trk_phi;
  logic [9:0] in_trk_log;
  logic [5:0] in_trk_shape0;
  logic [5:0] in_trk_shape1;

  // Lane outputs
  logic [LANES-1:0] out_beat;
  logic [LANES-1:0] out_first;
  logic [LANES-1:0] out_last;
  logic [LANES-1:0] out_cand;
  logic [LANES-1:0][15:0] out_score;

  // Select and record
  logic sel_valid;
  logic sel_found;
  logic [15:0] sel_score;
  logic [4:0] sel_slot;
  logic track_push;
  logic [13:0] track_id;
  logic [9:0] track_eta;
  logic [9:0] track_phi;
  logic [15:0] track_energy;
  logic [11:0] track_event;
  logic track_mismatch;
  logic track_overflow;
  logic track_copy;
  logic retire;
  logic retire_copy;

  // Scan chains are stitched after placement
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  tkl_ports u_ports (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .adv_en       (adv_en),
    .scan_en      (scan_en),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .clu_valid    (clu_valid),
    .clu_data     (clu_data),
    .rst          (rst),
    .adv          (adv),
    .trk_track    (trk_track),
    .trk_boundary (trk_boundary),
    .trk_config   (trk_config),
    .trk_word     (trk_word),
    .clu_cluster  (clu_cluster),
    .clu_boundary (clu_boundary),
    .clu_word     (clu_word),
    .trk_cut      (trk_cut),
    .clu_cut      (clu_cut)
  );

  tkl_track_queue u_queue (
    .clk          (core_clk),
    .rst          (rst),
    .adv          (adv[0]),
    .scan_en      (scan_en),
    .trk_track    (trk_track),
    .trk_boundary (trk_boundary),
    .trk_cut      (trk_cut),
    .trk_word     (trk_word),
    .open_copy    (open_copy),
    .open_event   (open_event),
    .drop         (drop),
    .overflow     (queue_overflow),
    .head_valid   (head_valid),
    .head_num     (head_num),
    .head_copy    (head_copy),
    .head_closed  (head_closed),
    .head_cut     (head_cut),
    .head_avail   (head_avail),
    .head_empty   (head_empty),
    .queued_events (queued_events),
    .issue        (issue),
    .discard      (discard),
    .head_release (head_release),
    .read_word    (read_word)
  );

  tkl_config u_config (
    .clk          (core_clk),
    .rst          (rst),
    .adv          (adv[0]),
    .scan_en      (scan_en),
    .trk_config   (trk_config),
    .open_event   (open_event),
    .packet_address (trk_word[61:56]),
    .packet_data  (trk_word[15:0]),
    .open_copy    (open_copy),
    .issue        (issue),
    .issue_copy   (issue_copy),
    .retire       (retire),
    .retire_copy  (retire_copy),
    .queued_events (queued_events),
    .release_event (head_release),
    .release_copy (head_copy),
    .copy_blocked (copy_blocked),
    .copy_load    (copy_load),
    .lane_beat    (in_beat),
    .lane_copy    (in_copy),
    .lane_win_eta (lane_win_eta),
    .lane_win_phi (lane_win_phi),
    .lane_w_shape0 (lane_w_shape0),
    .lane_w_shape1 (lane_w_shape1),
    .lane_w_eta   (lane_w_eta),
    .lane_w_phi   (lane_w_phi),
    .lane_penalty (lane_penalty),
    .thresh       (thresh)
  );

  tkl_bank_writer u_writer (
    .clk           (core_clk),
    .rst           (rst),
    .adv           (adv[0]),
    .scan_en       (scan_en),
    .clu_cluster   (clu_cluster),
    .clu_boundary  (clu_boundary),
    .clu_cut       (clu_cut),
    .clu_word      (clu_word),
    .held          (buffer_held),
    .open_valid    (clu_open_valid),
    .open_num      (clu_open_num),
    .done          (clu_done),
    .done_num      (clu_done_num),
    .done_buffer   (clu_done_buffer),
    .done_overflow (clu_done_overflow),
    .done_cut      (clu_done_cut),
    .touched       (touched),
    .write         (write),
    .write_buffer  (write_buffer),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank
    tkl_bank u_bank (
      .clk          (core_clk),
      .adv          (adv[1 + k / 2]),
      .scan_en      (scan_en),
      .read         (bank_read[k]),
      .read_buffer  (bank_buffer),
      .read_addr    (bank_addr[k]),
      .data_buffer  (data_buffer),
      .write        (write & (write_bank == 2'(k))),
      .write_buffer (write_buffer),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_data    (bank_data[k])
    );
  end

  tkl_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk               (core_clk),
    .rst               (rst),
    .adv               (adv[1]),
    .scan_en           (scan_en),
    .clu_open_valid    (clu_open_valid),
    .clu_open_num      (clu_open_num),
    .clu_done          (clu_done),
    .clu_done_num      (clu_done_num),
    .clu_done_buffer   (clu_done_buffer),
    .clu_done_overflow (clu_done_overflow),
    .clu_done_cut      (clu_done_cut),
    .touched           (touched),
    .head_valid        (head_valid),
    .head_num          (head_num),
    .head_copy         (head_copy),
    .head_closed       (head_closed),
    .head_cut          (head_cut),
    .head_avail        (head_avail),
    .head_empty        (head_empty),
    .issue             (issue),
    .discard           (discard),
    .head_release      (head_release),
    .issue_copy        (issue_copy),
    .read_word         (read_word),
    .copy_blocked      (copy_blocked),
    .bank_read         (bank_read),
    .bank_addr         (bank_addr),
    .bank_buffer       (bank_buffer),
    .data_buffer       (data_buffer),
    .held              (buffer_held),
    .bank_data         (bank_data),
    .in_beat           (in_beat),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_copy           (in_copy),
    .in_stored         (in_stored),
    .in_record         (in_record),
    .in_trk_eta        (in_trk_eta),
    .in_trk_phi        (in_trk_phi),
    .in_trk_log        (in_trk_log),
    .in_trk_shape0     (in_trk_shape0),
    .in_trk_shape1     (in_trk_shape1),
    .track_push        (track_push),
    .track_id          (track_id),
    .track_eta         (track_eta),
    .track_phi         (track_phi),
    .track_energy      (track_energy),
    .track_event       (track_event),
    .track_mismatch    (track_mismatch),
    .track_overflow    (track_overflow),
    .track_copy        (track_copy)
  );

  // Scoring lanes, each half on its own enable copy
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tkl_lane #(
      .FLAGS (i == 0)
    ) u_lane (
      .clk           (core_clk),
      .rst           (rst),
      .adv           (adv[2 + (2 * i) / LANES]),
      .scan_en       (scan_en),
      .in_beat       (in_beat),
      .in_first      (in_first),
      .in_last       (in_last),
      .in_stored     (in_stored[i]),
      .in_record     (in_record[i]),
      .in_trk_eta    (in_trk_eta),
      .in_trk_phi    (in_trk_phi),
      .in_trk_log    (in_trk_log),
      .in_trk_shape0 (in_trk_shape0),
      .in_trk_shape1 (in_trk_shape1),
      .cfg_w_eta     (lane_w_eta),
      .cfg_w_phi     (lane_w_phi),
      .cfg_w_shape0  (lane_w_shape0),
      .cfg_w_shape1  (lane_w_shape1),
      .cfg_win_eta   (lane_win_eta),
      .cfg_win_phi   (lane_win_phi),
      .cfg_penalty   (lane_penalty),
      .out_beat      (out_beat[i]),
      .out_first     (out_first[i]),
      .out_last      (out_last[i]),
      .out_cand      (out_cand[i]),
      .out_score     (out_score[i])
    );
  end


  tkl_select #(
    .LANES (LANES)
  ) u_select (
    .clk       (core_clk),
    .rst       (rst),
    .adv       (adv[3]),
    .scan_en   (scan_en),
    .in_beat   (out_beat[0]),
    .in_first  (out_first[0]),
    .in_last   (out_last[0]),
    .in_cand   (out_cand),
    .in_score  (out_score),
    .out_valid (sel_valid),
    .out_found (sel_found),
    .out_score (sel_score),
    .out_slot  (sel_slot)
  );

  tkl_link_out u_link_out (
    .clk            (core_clk),
    .rst            (rst),
    .adv            (adv[3]),
    .scan_en        (scan_en),
    .push           (track_push),
    .push_id        (track_id),
    .push_eta       (track_eta),
    .push_phi       (track_phi),
    .push_energy    (track_energy),
    .push_event     (track_event),
    .push_mismatch  (track_mismatch),
    .push_overflow  (track_overflow),
    .push_copy      (track_copy),
    .sel_valid      (sel_valid),
    .sel_found      (sel_found),
    .sel_score      (sel_score),
    .sel_slot       (sel_slot),
    .thresh         (thresh),
    .thresh_load    (copy_load),
    .track_overflow (queue_overflow | drop),
    .retire         (retire),
    .retire_copy    (retire_copy),
    .lnk_valid      (lnk_valid),
    .lnk_data       (lnk_data)
  );

endmodule
