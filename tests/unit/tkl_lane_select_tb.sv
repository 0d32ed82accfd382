// Randomized bench of LANES scoring lanes feeding the select unit, against the model's vectors
module tkl_lane_select_tb #(
  parameter int LANES = tkl_pkg::LANES
);

  localparam int BEATS      = 32 / LANES;
  localparam int MAX_TRACKS = 16384;
  localparam int MAX_PHASES = 64;
  localparam int LANE_DELAY = 7;
  localparam int BEST_DELAY = 10;

  // vectors
  logic [31:0]  counts    [2];
  logic [7:0]   stall_mem [MAX_PHASES];
  logic [563:0] cfg_mem   [2 * MAX_PHASES];
  logic [79:0]  track_mem [MAX_TRACKS];
  logic [83:0]  slot_mem  [32 * MAX_TRACKS];

  // stimulus
  logic                         clk;
  logic                         rst;
  logic                         adv;
  logic                         scan_en;
  logic                         in_beat;
  logic                         in_first;
  logic                         in_last;
  logic                         in_copy;
  logic [LANES-1:0]             in_stored;
  logic [LANES-1:0][63:0]       in_record;
  logic [9:0]                   trk_eta;
  logic [9:0]                   trk_phi;
  logic [9:0]                   trk_log;
  logic [5:0]                   trk_shape0;
  logic [5:0]                   trk_shape1;
  logic [1:0][7:0]              w_eta;
  logic [1:0][7:0]              w_phi;
  logic [1:0][7:0]              w_shape0;
  logic [1:0][7:0]              w_shape1;
  logic [1:0][9:0]              win_eta;
  logic [1:0][9:0]              win_phi;
  logic [1:0][31:0][15:0]       penalty;

  // results
  logic [LANES-1:0]             lane_beat;
  logic [LANES-1:0]             lane_first;
  logic [LANES-1:0]             lane_last;
  logic [LANES-1:0]             lane_cand;
  logic [LANES-1:0][15:0]       lane_score;
  logic                         best_valid;
  logic                         best_found;
  logic [15:0]                  best_score;
  logic [4:0]                   best_slot;

  // Copy of each lane rank, as the settings unit picks it for all lanes
  logic [3:0] rank_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_copy <= '0;
    end else if (adv) begin
      rank_copy <= {rank_copy[2:0], in_copy};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tkl_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .adv           (adv),
      .scan_en       (scan_en),
      .in_beat       (in_beat),
      .in_first      (in_first),
      .in_last       (in_last),
      .in_stored     (in_stored[i]),
      .in_record     (in_record[i]),
      .in_trk_eta    (trk_eta),
      .in_trk_phi    (trk_phi),
      .in_trk_log    (trk_log),
      .in_trk_shape0 (trk_shape0),
      .in_trk_shape1 (trk_shape1),
      .cfg_w_eta     (w_eta[rank_copy[2]]),
      .cfg_w_phi     (w_phi[rank_copy[2]]),
      .cfg_w_shape0  (w_shape0[rank_copy[1]]),
      .cfg_w_shape1  (w_shape1[rank_copy[1]]),
      .cfg_win_eta   (win_eta[rank_copy[0]]),
      .cfg_win_phi   (win_phi[rank_copy[0]]),
      .cfg_penalty   (penalty[rank_copy[3]]),
      .out_beat      (lane_beat[i]),
      .out_first     (lane_first[i]),
      .out_last      (lane_last[i]),
      .out_cand      (lane_cand[i]),
      .out_score     (lane_score[i])
    );
  end

  tkl_select #(.LANES(LANES)) u_select (
    .clk       (clk),
    .rst       (rst),
    .adv       (adv),
    .scan_en   (scan_en),
    .in_beat   (lane_beat[0]),
    .in_first  (lane_first[0]),
    .in_last   (lane_last[0]),
    .in_cand   (lane_cand),
    .in_score  (lane_score),
    .out_valid (best_valid),
    .out_found (best_found),
    .out_score (best_score),
    .out_slot  (best_slot)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // what was presented in each step, kept for the checks
  logic [63:0]  ring_valid;
  int           ring_track [64];
  int           ring_beat  [64];
  int           step;
  int           errors;
  int           lane_checks;
  int           track_checks;
  int           lost_tracks;
  int           resets;
  int           hold_checks;
  logic         result_seen [MAX_TRACKS];

  task automatic error(input string text);
    if (errors < 20) begin
      $display("step %0d: %s", step, text);
    end
    errors++;
  endtask

  // results seen in this step against the steps that fed them
  task automatic check_step();
    int lane_entry;
    int best_entry;
    int t;
    int b;
    int slot;
    logic [83:0] expected;
    logic [79:0] track_word;

    lane_entry = (step - LANE_DELAY) & 63;
    for (int i = 0; i < LANES; i++) begin
      if (step < LANE_DELAY || !ring_valid[lane_entry]) begin
        if (lane_beat[i] !== 1'b0) begin
          error($sformatf("lane %0d gives a beat where none was sent", i));
        end
      end else begin
        t = ring_track[lane_entry];
        b = ring_beat[lane_entry];
        slot = b * LANES + i;
        expected = slot_mem[32 * t + slot];
        lane_checks++;
        if (lane_beat[i] !== 1'b1 || lane_first[i] !== (b == 0) || lane_last[i] !== (b == BEATS - 1)) begin
          error($sformatf("lane %0d track %0d beat %0d: flags %b%b%b", i, t, b, lane_beat[i], lane_first[i], lane_last[i]));
        end else if (lane_cand[i] !== expected[65]) begin
          error($sformatf("track %0d slot %0d: candidate %b, expected %b", t, slot, lane_cand[i], expected[65]));
        end else if (expected[65] && lane_score[i] !== expected[81:66]) begin
          error($sformatf("track %0d slot %0d: score %0d, expected %0d", t, slot, lane_score[i], expected[81:66]));
        end
      end
    end

    best_entry = (step - BEST_DELAY) & 63;
    if (step < BEST_DELAY || !ring_valid[best_entry] || ring_beat[best_entry] != BEATS - 1) begin
      if (best_valid !== 1'b0) begin
        error("select gives a result where no track ended");
      end
    end else begin
      t = ring_track[best_entry];
      track_word = track_mem[t];
      track_checks++;
      result_seen[t] = 1'b1;
      if (best_valid !== 1'b1) begin
        error($sformatf("track %0d: no result", t));
      end else if (best_found !== track_word[52] || best_score !== track_word[68:53] || best_slot !== track_word[73:69]) begin
        error($sformatf("track %0d: found %b score %0d slot %0d, expected %b %0d %0d", t, best_found, best_score,
                        best_slot, track_word[52], track_word[68:53], track_word[73:69]));
      end
    end
  endtask

  // results must not move over a stalled cycle
  logic [LANES-1:0]       held_beat;
  logic [LANES-1:0]       held_cand;
  logic [LANES-1:0][15:0] held_score;
  logic [22:0]            held_best;

  task automatic sample_outputs();
    held_beat  = lane_beat;
    held_cand  = lane_cand;
    held_score = lane_score;
    held_best  = {best_valid, best_found, best_score, best_slot};
  endtask

  task automatic check_hold();
    hold_checks++;
    if (held_beat !== lane_beat || held_cand !== lane_cand || held_score !== lane_score
        || held_best !== {best_valid, best_found, best_score, best_slot}) begin
      error("results changed over a stalled cycle");
    end
  endtask

  task automatic scramble_inputs();
    in_beat    = 1'($urandom);
    in_first   = 1'($urandom);
    in_last    = 1'($urandom);
    in_copy    = 1'($urandom);
    trk_eta    = 10'($urandom);
    trk_phi    = 10'($urandom);
    trk_log    = 10'($urandom);
    trk_shape0 = 6'($urandom);
    trk_shape1 = 6'($urandom);
    for (int i = 0; i < LANES; i++) begin
      in_stored[i] = 1'($urandom);
      in_record[i] = {$urandom, $urandom};
    end
  endtask

  task automatic load_settings(input int phase);
    logic [563:0] word;
    for (int c = 0; c < 2; c++) begin
      word        = cfg_mem[2 * phase + c];
      w_eta[c]    = word[7:0];
      w_phi[c]    = word[15:8];
      w_shape0[c] = word[23:16];
      w_shape1[c] = word[31:24];
      win_eta[c]  = word[41:32];
      win_phi[c]  = word[51:42];
      for (int k = 0; k < 32; k++) begin
        penalty[c][k] = word[52 + 16 * k +: 16];
      end
    end
  endtask

  // tracks in flight that a reset discards
  task automatic discard_in_flight();
    for (int e = 0; e < 64; e++) begin
      if (ring_valid[e] && ring_beat[e] == BEATS - 1 && !result_seen[ring_track[e]]) begin
        lost_tracks++;
      end
    end
    ring_valid = '0;
  endtask

  string vectors;
  int    track_count;
  int    phase_count;
  int    track;
  int    beat_index;
  int    gap;
  int    phase;
  int    stall_percent;
  int    pending;
  int    reset_cycles;
  logic  last_cycle_stalled;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/lane_select";
    end
    counts[0] = 0;
    counts[1] = 0;
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/stall.hex"}, stall_mem);
    $readmemh({vectors, "/settings.hex"}, cfg_mem);
    $readmemh({vectors, "/tracks.hex"}, track_mem);
    $readmemh({vectors, "/slots.hex"}, slot_mem);
    track_count = counts[0];
    phase_count = counts[1];

    errors       = 0;
    lane_checks  = 0;
    track_checks = 0;
    lost_tracks  = 0;
    resets       = 0;
    hold_checks  = 0;
    ring_valid   = '0;
    step         = 0;
    for (int t = 0; t < MAX_TRACKS; t++) begin
      result_seen[t] = 1'b0;
    end
    scan_en      = 1'b0;

    // reset with the advance enable held low
    rst = 1'b1;
    adv = 1'b0;
    scramble_inputs();
    load_settings(0);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    track              = 0;
    beat_index         = 0;
    gap                = 0;
    phase              = 0;
    stall_percent      = int'(stall_mem[0]);
    last_cycle_stalled = 1'b0;

    while (track < track_count || ring_valid != '0) begin
      @(negedge clk);

      if (last_cycle_stalled) begin
        check_hold();
      end

      // reset in mid-traffic before a marked track
      if (track < track_count && beat_index == 0 && gap == 0 && track_mem[track][9] && !rst) begin
        rst          = 1'b1;
        adv          = 1'($urandom);
        reset_cycles = 1 + ($urandom % 4);
        resets++;
        discard_in_flight();
        scramble_inputs();
        track_mem[track][9] = 1'b0;
        last_cycle_stalled  = 1'b0;
        continue;
      end
      if (rst) begin
        reset_cycles--;
        if (reset_cycles > 0) begin
          adv = 1'($urandom);
          scramble_inputs();
          continue;
        end
        rst = 1'b0;
      end

      adv = 1'(($urandom % 100) >= stall_percent);
      if (!adv) begin
        sample_outputs();
        scramble_inputs();
        last_cycle_stalled = 1'b1;
        continue;
      end
      last_cycle_stalled = 1'b0;

      check_step();

      // settings change only with the pipeline empty
      pending = 0;
      for (int e = 0; e < 64; e++) begin
        pending += int'(ring_valid[e]);
      end
      if (track < track_count && beat_index == 0 && int'(track_mem[track][79:74]) != phase) begin
        if (pending == 0) begin
          phase         = int'(track_mem[track][79:74]);
          stall_percent = int'(stall_mem[phase]);
          load_settings(phase);
        end
        gap = 1;
      end

      ring_valid[step & 63] = 1'b0;
      if (track >= track_count || gap > 0) begin
        scramble_inputs();
        in_beat = 1'b0;
        if (gap > 0) begin
          gap--;
        end
      end else begin
        in_beat    = 1'b1;
        in_first   = (beat_index == 0);
        in_last    = (beat_index == BEATS - 1);
        in_copy    = track_mem[track][8];
        trk_eta    = track_mem[track][19:10];
        trk_phi    = track_mem[track][29:20];
        trk_log    = track_mem[track][39:30];
        trk_shape0 = track_mem[track][45:40];
        trk_shape1 = track_mem[track][51:46];
        for (int i = 0; i < LANES; i++) begin
          in_record[i] = slot_mem[32 * track + beat_index * LANES + i][63:0];
          in_stored[i] = slot_mem[32 * track + beat_index * LANES + i][64];
        end
        ring_valid[step & 63] = 1'b1;
        ring_track[step & 63] = track;
        ring_beat[step & 63]  = beat_index;
        beat_index++;
        if (beat_index == BEATS) begin
          beat_index = 0;
          gap        = int'(track_mem[track][7:0]);
          track++;
        end
      end
      step++;

      if (step > 64 * track_count + 100000) begin
        error("bench did not finish");
        break;
      end
    end

    $display("lanes %0d: %0d steps, %0d lane results, %0d track results, %0d stall holds, %0d resets, %0d tracks lost to them, %0d errors",
             LANES, step, lane_checks, track_checks, hold_checks, resets, lost_tracks, errors);
    if (track_count == 0 || errors != 0 || track_checks + lost_tracks != track_count
        || lane_checks < 32 * (track_count - lost_tracks)) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
