// Lockstep bench of release 2.1's track queue and the derivative's, as renamed copies
`timescale 1ns/1ps

module tkl_queue_compare_tb;

  typedef enum logic [1:0] {IDLE, SCORE, DISCARD} state_t;
  typedef enum int {FILL, DROP, SCORE_RUN, MIX} phase_t;

  logic clk = 1'b0;
  logic rst;
  logic adv;
  logic scan_en = 1'b0;
  logic trk_track;
  logic trk_boundary;
  logic trk_cut;
  logic [61:0] trk_word;
  logic issue;
  logic discard;
  logic head_release;

  // Outputs of each queue
  typedef struct packed {
    logic        open_copy;
    logic        drop;
    logic        overflow;
    logic        head_valid;
    logic [11:0] head_num;
    logic        head_copy;
    logic        head_closed;
    logic        head_cut;
    logic        head_avail;
    logic        head_empty;
    logic [1:0][2:0] queued_events;
  } outs_t;

  outs_t r, d;
  logic [61:0] r_word, d_word;

  tkl_track_queue_r21 u_r21 (
    .clk (clk), .rst (rst), .adv (adv), .scan_en (scan_en),
    .trk_track (trk_track), .trk_boundary (trk_boundary), .trk_cut (trk_cut), .trk_word (trk_word),
    .open_copy (r.open_copy), .drop (r.drop), .overflow (r.overflow), .head_valid (r.head_valid),
    .head_num (r.head_num), .head_copy (r.head_copy), .head_closed (r.head_closed), .head_cut (r.head_cut),
    .head_avail (r.head_avail), .head_empty (r.head_empty), .queued_events (r.queued_events),
    .issue (issue), .discard (discard), .head_release (head_release), .read_word (r_word)
  );

  tkl_track_queue_q128 u_q128 (
    .clk (clk), .rst (rst), .adv (adv), .scan_en (scan_en),
    .trk_track (trk_track), .trk_boundary (trk_boundary), .trk_cut (trk_cut), .trk_word (trk_word),
    .open_copy (d.open_copy), .drop (d.drop), .overflow (d.overflow), .head_valid (d.head_valid),
    .head_num (d.head_num), .head_copy (d.head_copy), .head_closed (d.head_closed), .head_cut (d.head_cut),
    .head_avail (d.head_avail), .head_empty (d.head_empty), .queued_events (d.queued_events),
    .issue (issue), .discard (discard), .head_release (head_release), .read_word (d_word)
  );

  // Run settings
  int unsigned seed;
  int steps;
  int beats;
  logic [63:0] random_state;

  // Stimulus state
  state_t state;
  int spacing;
  bit blocked;
  bit synced;
  int since_cut;
  bit rst_q;
  int reset_left;
  bit word_due;
  phase_t phase;
  int phase_left;
  int event_target;
  int event_tracks;
  int track_rate;
  int boundary_rate;
  int pair_rate;
  int discard_rate;
  int cut_rate;
  logic [11:0] next_number;
  logic [13:0] next_id;

  // Figures, from release 2.1's queue
  int cycle;
  int enabled;
  int held_max;
  int skid_max;
  int discard_skid;
  int open_discard;
  int discards;
  int discard_b2b;
  int drops;
  int issues;
  int cuts;
  int resets;
  int word_checks;
  int word_unused_differences;
  bit discard_last;
  bit released_by_discard;
  int full_steps;

  // Recent cycles for a failure report
  string history [$];

  function logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int pick(int range);
    return int'(next_random() % 64'(range));
  endfunction

  function bit chance(int per_thousand);
    return pick(1000) < per_thousand;
  endfunction

  // Phases bias the stimulus towards filling the queue while the fetch waits, discarding as soon as a head
  // event exists, scoring, or a mix. Events have up to 200 tracks.
  function void new_phase();
    phase = phase_t'(pick(4));
    phase_left = 100 + pick(900);
    case (phase)
      FILL: begin
        // Fetch waits, queue fills to 128 and drops
        track_rate = 700 + pick(300);
        boundary_rate = 5 + pick(30);
        pair_rate = 0;
        discard_rate = 0;
        cut_rate = pick(20);
      end
      DROP: begin
        track_rate = 300 + pick(700);
        boundary_rate = 5 + pick(60);
        pair_rate = pick(100);
        discard_rate = 300 + pick(700);
        cut_rate = 10 + pick(60);
      end
      SCORE_RUN: begin
        track_rate = 100 + pick(600);
        boundary_rate = 5 + pick(40);
        pair_rate = 200 + pick(800);
        discard_rate = pick(50);
        cut_rate = pick(30);
      end
      default: begin
        track_rate = pick(1000);
        boundary_rate = pick(100);
        pair_rate = pick(1000);
        discard_rate = pick(1000);
        cut_rate = pick(100);
      end
    endcase
  endfunction

  function string outs_text(outs_t o, logic [61:0] w);
    return $sformatf("open_copy %b drop %b overflow %b head_valid %b head_num %03h head_copy %b head_closed %b head_cut %b head_avail %b head_empty %b queued_events %0d/%0d read_word %016h",
                     o.open_copy, o.drop, o.overflow, o.head_valid, o.head_num, o.head_copy, o.head_closed,
                     o.head_cut, o.head_avail, o.head_empty, o.queued_events[1], o.queued_events[0], w);
  endfunction

  function void remember(string text);
    history.push_back(text);
    if (history.size() > 12)
      void'(history.pop_front());
  endfunction

  task automatic fail(string what);
    $display("FAIL seed %0d: %s differs at clock cycle %0d (enabled step %0d)", seed, what, cycle, enabled);
    $display("  release 2.1: %s", outs_text(r, r_word));
    $display("  derivative : %s", outs_text(d, d_word));
    $display("  release 2.1 state: held %0d skid_used %0d ring_used %0d", u_r21.held, u_r21.skid_used,
             u_r21.ring_used);
    $display("  last cycles (inputs, fetch state):");
    foreach (history[i])
      $display("    %s", history[i]);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Track inputs as tkl_ports makes them. Tracks and boundaries come only in enabled cycles and never
  // together, and tracks only after a boundary and not after a lost boundary (trk_cut) until the next one.
  // trk_cut is a one-step pulse at least 9 steps after the one before, and it may meet a boundary.
  task automatic drive_track();
    trk_track = 1'b0;
    trk_boundary = 1'b0;
    if (!adv) begin
      // Port registers hold, and trk_cut stays until the next enabled step
      return;
    end
    trk_cut = 1'b0;
    if (since_cut >= 9 && chance(cut_rate)) begin
      trk_cut = 1'b1;
      since_cut = 0;
    end
    if (chance(boundary_rate) || (synced && event_tracks >= event_target && chance(500))) begin
      trk_boundary = 1'b1;
      // Mostly the next number, sometimes another
      if (chance(900))
        next_number = next_number + 12'd1;
      else
        next_number = 12'(pick(4096));
      trk_word = {50'(next_random()), next_number};
      event_tracks = 0;
      event_target = chance(200) ? 65 + pick(136) : pick(65);
    end
    else if (synced && !trk_cut && chance(track_rate)) begin
      trk_track = 1'b1;
      next_id = next_id + 14'd1;
      trk_word = {48'(next_random()), next_id};
      event_tracks++;
    end
    else if (chance(300)) begin
      // Another word on the bus, of a kind the queue does not take
      trk_word = 62'(next_random());
    end
    if (trk_boundary)
      synced = 1'b1;
    else if (trk_cut)
      synced = 1'b0;
  endtask

  // Fetch requests as tkl_fetch makes them, from release 2.1's outputs. From IDLE the fetch pairs a closed
  // head event (SCORE) or discards any head event, open or closed (DISCARD). In SCORE it issues when
  // head_avail and at least BEATS steps after its last issue, unless the settings copy blocks it. discard is
  // high through DISCARD, and head_release ends either state once the head is closed and empty.
  task automatic drive_fetch();
    issue = (state == SCORE) && r.head_avail && spacing == 0 && !blocked;
    discard = state == DISCARD;
    head_release = (state != IDLE) && r.head_closed && r.head_empty;
  endtask

  // The fetch state after an enabled step, decided before its clock edge from the values the fetch sees
  state_t state_next;
  int spacing_next;

  task automatic decide_fetch();
    state_next = state;
    case (state)
      IDLE:
        if (r.head_closed && chance(pair_rate))
          state_next = SCORE;
        else if (r.head_valid && chance(discard_rate))
          state_next = DISCARD;
      default:
        if (head_release)
          state_next = IDLE;
    endcase
    if (issue)
      spacing_next = beats - 1;
    else if (spacing != 0)
      spacing_next = spacing - 1;
    else
      spacing_next = 0;
  endtask

  task automatic count();
    if (int'(u_r21.held) > held_max)
      held_max = int'(u_r21.held);
    if (int'(u_r21.skid_used) > skid_max)
      skid_max = int'(u_r21.skid_used);
    if (u_r21.held == 128)
      full_steps++;
    if (discard && u_r21.skid_used != 0)
      discard_skid++;
    if (discard && !r.head_closed)
      open_discard++;
    if (r.drop)
      drops++;
    if (issue)
      issues++;
    if (trk_cut)
      cuts++;
    if (discard && !discard_last && released_by_discard)
      discard_b2b++;
    if (issue)
      released_by_discard = 1'b0;
    if (head_release) begin
      released_by_discard = discard;
      if (discard)
        discards++;
    end
    discard_last = discard;
  endtask

  // read_word is compared only in the cycles in which the fetch takes it (after an issue, up to the next
  // enabled step). Elsewhere it is unused, and differences there are only counted.
  task automatic compare();
    if (r !== d)
      fail("an output other than read_word");
    if (word_due) begin
      word_checks++;
      if (r_word !== d_word)
        fail("read_word, taken by the fetch in this cycle,");
    end
    else if (r_word !== d_word)
      word_unused_differences++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("steps=%d", steps))
      steps = 100000;
    // Issue spacing of 4 steps at eight lanes and 8 at four, with odd seeds at eight lanes
    if (!$value$plusargs("beats=%d", beats))
      beats = (seed % 2 == 1) ? 4 : 8;
    random_state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'd1);
    repeat (4) void'(next_random());

    rst = 1'b1;
    rst_q = 1'b1;
    adv = 1'b0;
    trk_track = 1'b0;
    trk_boundary = 1'b0;
    trk_cut = 1'b0;
    trk_word = '0;
    issue = 1'b0;
    discard = 1'b0;
    head_release = 1'b0;
    state = IDLE;
    spacing = 0;
    blocked = 1'b0;
    synced = 1'b0;
    since_cut = 9;
    word_due = 1'b0;
    reset_left = 3;
    next_number = 12'(pick(4096));
    next_id = '0;
    event_tracks = 0;
    event_target = 32;
    cycle = 0;
    enabled = 0;
    held_max = 0;
    skid_max = 0;
    discard_skid = 0;
    open_discard = 0;
    discards = 0;
    discard_b2b = 0;
    drops = 0;
    issues = 0;
    cuts = 0;
    resets = 1;
    word_checks = 0;
    word_unused_differences = 0;
    discard_last = 1'b0;
    released_by_discard = 1'b0;
    full_steps = 0;
    new_phase();

    // Reset for a few cycles
    repeat (4) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end

    while (enabled < steps) begin
      bit rst_next;
      bit adv_next;

      // Reset and enable for the next cycle. Enable is low in reset and in the cycle after it, as the port
      // registers make it.
      if (reset_left > 0)
        reset_left--;
      else if (!rst && enabled > 0 && pick(100000) == 0) begin
        reset_left = 1 + pick(4);
        resets++;
      end
      rst_next = reset_left > 0;
      rst_q = rst;
      rst = rst_next;
      adv_next = !rst && !rst_q && !chance(100);
      adv = adv_next;
      if (rst) begin
        state = IDLE;
        spacing = 0;
        synced = 1'b0;
        word_due = 1'b0;
        trk_cut = 1'b0;
        discard_last = 1'b0;
        released_by_discard = 1'b0;
      end

      drive_track();
      #0.2;
      drive_fetch();
      #0.2;
      compare();
      remember($sformatf("cycle %0d rst %b adv %b track %b boundary %b cut %b word %016h | state %0d issue %b discard %b release %b | held %0d skid %0d ring %0d",
                         cycle, rst, adv, trk_track, trk_boundary, trk_cut, trk_word, state, issue, discard,
                         head_release, u_r21.held, u_r21.skid_used, u_r21.ring_used));
      if (adv && !rst) begin
        count();
        decide_fetch();
      end

      #0.6 clk = 1'b1;
      if (adv && !rst) begin
        enabled++;
        if (since_cut < 9)
          since_cut++;
        word_due = issue;
        state = state_next;
        spacing = spacing_next;
        blocked = chance(100);
        if (--phase_left <= 0)
          new_phase();
      end
      #1 clk = 1'b0;
      cycle++;
    end

    $display("seed %0d: %0d enabled steps of %0d cycles, beats %0d, %0d resets; held_max %0d skid_max %0d steps_at_128 %0d discard_skid %0d open_discard %0d discards %0d discard_b2b %0d drops %0d issues %0d cuts %0d read_word_checks %0d",
             seed, enabled, cycle, beats, resets, held_max, skid_max, full_steps, discard_skid, open_discard, discards,
             discard_b2b, drops, issues, cuts, word_checks);
    if (word_unused_differences > 0)
      $display("NOTE seed %0d: read_word differs in %0d cycles in which the fetch does not take it",
               seed, word_unused_differences);
    $display("BENCH PASS");
    $finish;
  end

endmodule
