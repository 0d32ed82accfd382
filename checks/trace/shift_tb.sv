`timescale 1ns/1ps

// Scan shifts in the middle of scoring, each followed by a short reset, then a whole case against its records
module tklink_shift_tb;

  localparam int LANES = tkl_pkg::LANES;
  localparam int STIM_MAX = 16384;
  localparam int RECORD_MAX = 8192;
  localparam int DRAIN_MIN = 1100;
  localparam int REPORT_MAX = 8;
  localparam int SHIFT_MIN = 100;
  localparam int SHIFT_MAX = 600;
  localparam int RESET_EDGES_MAX = 6;
  localparam int FINAL_RESET_MIN = 2;
  localparam logic [31:0] UNCHECKED = 32'hFFFF_FFFF;

  // Ports
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adv_en = 1'b0;
  logic        trk_valid = 1'b0;
  logic [63:0] trk_data = '0;
  logic        clu_valid = 1'b0;
  logic [63:0] clu_data = '0;
  logic        lnk_valid;
  logic [95:0] lnk_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tklink dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .adv_en    (adv_en),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .clu_valid (clu_valid),
    .clu_data  (clu_data),
    .lnk_valid (lnk_valid),
    .lnk_data  (lnk_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case files, one bit wider than their lines to mark lines not read
  logic [35:0]  info_words   [0:3];
  logic [135:0] stim_words   [0:STIM_MAX-1];
  logic [163:0] expect_words [0:RECORD_MAX-1];
  int           stim_count;
  int           expect_count;

  // Run settings
  string       traffic_name;
  string       check_name;
  string       cases_root;
  string       expect_name;
  int          rounds;
  int          adv_eighths;
  int          valid_eighths;
  int          gap_max;
  int          seed;
  real         period_ns;
  int          period_ps;
  logic [63:0] random_state;
  real         deadline_ns;
  string       phase;

  // Cycle history, as in the locked bench
  int          cycle_index;
  int          enabled_count;
  logic [3:0]  rst_history;
  logic [129:0] words_pending;
  logic        adv_previous;
  int          enabled_previous;
  logic        reset_seen;
  logic        reset_previous;
  logic        valid_previous;
  logic [95:0] data_previous;
  logic        transfer_valid;

  // Outputs are judged by the port rules only while this is set, and records are compared with the
  // expected ones only while comparing is set too.
  bit          judging;
  bit          comparing;

  // Results
  int          errors;
  int          messages;
  int          records_seen;
  int          records_checked;
  int          mismatches;
  int          first_mismatch;
  int          extra_records;
  int          repeated_records;
  int          unshown_records;
  bit          assertions_live;

  function logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function void complain(string text);
    errors++;
    messages++;
    if (messages <= 4 * REPORT_MAX)
      $display("ERROR: %s: %s", phase, text);
  endfunction

  function automatic string position_text(logic [31:0] value);
    return (value == UNCHECKED) ? "unchecked" : $sformatf("%0d", value);
  endfunction

  // Case loading
  function bit load_case(string name);
    string case_dir;
    string path;

    foreach (info_words[i])
      info_words[i] = {1'b1, 35'd0};
    foreach (stim_words[i])
      stim_words[i] = {1'b1, 135'd0};
    foreach (expect_words[i])
      expect_words[i] = {1'b1, 163'd0};
    case_dir = {cases_root, "/", name};

    path = {case_dir, "/info.hex"};
    $readmemh(path, info_words);
    if (info_words[0][35:32] != 0 || info_words[1][35:32] != 0 || info_words[2][35] != 1'b1) begin
      complain($sformatf("%s is missing, unreadable or not two 32-bit counts", path));
      return 1'b0;
    end
    stim_count = int'(info_words[0][31:0]);
    expect_count = int'(info_words[1][31:0]);
    if (stim_count <= 0 || stim_count >= STIM_MAX || expect_count <= 0 || expect_count >= RECORD_MAX) begin
      complain($sformatf("%s gives %0d stimulus lines and %0d records, outside the harness's limits", path,
                         stim_count, expect_count));
      return 1'b0;
    end

    path = {case_dir, "/stim.hex"};
    $readmemh(path, stim_words);
    for (int i = 0; i <= stim_count; i++)
      if (stim_words[i][135] !== (i == stim_count) || stim_words[i][134:132] !== 3'd0) begin
        complain($sformatf("%s is missing, unreadable or not %0d lines of 132 bits (line %0d)", path,
                           stim_count, i));
        return 1'b0;
      end

    path = {case_dir, "/", expect_name};
    $readmemh(path, expect_words);
    for (int i = 0; i <= expect_count; i++)
      if (expect_words[i][163] !== (i == expect_count) || expect_words[i][162:160] !== 3'd0) begin
        complain($sformatf("%s is missing, unreadable or not %0d lines of 160 bits (line %0d)", path,
                           expect_count, i));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // Leading lines of a case with rst_n low
  function int leading_reset();
    for (int i = 0; i < stim_count; i++)
      if (stim_words[i][131])
        return i;
    return stim_count;
  endfunction

  // Output checks, once per clock cycle
  task automatic take_record(logic [95:0] record, int position);
    int index;
    logic [31:0] expected_position;
    logic [95:0] expected_record;

    index = records_seen;
    records_seen++;
    if (!comparing)
      return;

    if (index >= expect_count) begin
      extra_records++;
      complain($sformatf("extra record %0d at enabled cycle %0d: %h", index, position, record));
      return;
    end
    expected_position = expect_words[index][127:96];
    expected_record = expect_words[index][95:0];
    records_checked++;
    if (record !== expected_record || (expected_position != UNCHECKED && position != int'(expected_position))) begin
      mismatches++;
      if (first_mismatch < 0)
        first_mismatch = index;
      complain($sformatf("record %0d mismatch, expected pos %s %h, observed pos %0d %h", index,
                         position_text(expected_position), expected_record, position, record));
    end
  endtask

  task automatic check_outputs();
    logic reset_now;

    reset_now = cycle_index >= 2 && rst_history[2] == 1'b0;
    if (reset_now && judging)
      reset_seen = 1'b1;

    if (reset_seen) begin
      if ($isunknown(lnk_valid))
        complain($sformatf("lnk_valid unknown after clock cycle %0d", cycle_index));
      else if (reset_now) begin
        if (lnk_valid !== 1'b0)
          complain($sformatf("lnk_valid high in reset after clock cycle %0d", cycle_index));
        if (lnk_data !== '0)
          complain($sformatf("lnk_data %h, not 0, in reset after clock cycle %0d", lnk_data, cycle_index));
      end
      else if (!adv_previous) begin
        if (lnk_valid !== valid_previous || lnk_data !== data_previous)
          complain($sformatf("outputs changed after a stalled clock cycle %0d (enabled cycle %0d)", cycle_index,
                             enabled_previous));
      end
      else if (lnk_valid) begin
        if (transfer_valid) begin
          complain($sformatf("lnk_valid high in the transfer cycles of enabled cycles %0d and %0d: %h",
                             enabled_previous - 1, enabled_previous, lnk_data));
          if (lnk_data === data_previous)
            repeated_records++;
          else
            take_record(lnk_data, enabled_previous);
        end
        else
          take_record(lnk_data, enabled_previous);
      end
      else begin
        if (lnk_data !== data_previous)
          complain($sformatf("lnk_data changed without lnk_valid after clock cycle %0d (enabled cycle %0d)",
                             cycle_index, enabled_previous));
        if (comparing && records_seen < expect_count
            && expect_words[records_seen][127:96] == 32'(enabled_previous)) begin
          unshown_records++;
          complain($sformatf("record %0d not shown in the transfer cycle of enabled cycle %0d: %h", records_seen,
                             enabled_previous, expect_words[records_seen][95:0]));
        end
      end
    end

    if (reset_now)
      transfer_valid = 1'b0;
    else if (adv_previous)
      transfer_valid = lnk_valid;
    valid_previous = lnk_valid;
    data_previous = lnk_data;
    reset_previous = reset_now;
  endtask

  // One clock cycle. The words of a line go to the ports one clock cycle after its rst_n and adv_en, as in
  // the locked bench, while scan_en and scan_in act in the line's own cycle.
  task automatic run_cycle(logic [131:0] line, logic shift, logic [7:0] shift_bits);
    int position;

    rst_n = line[131];
    adv_en = line[130];
    scan_en = shift;
    scan_in = shift_bits;
    {trk_valid, clu_valid, trk_data, clu_data} = words_pending;
    words_pending = line[129:0];

    rst_history = {rst_history[2:0], line[131]};
    position = enabled_count;
    if (line[130])
      enabled_count++;

    @(negedge core_clk);
    check_outputs();

    adv_previous = line[130];
    enabled_previous = position;
    cycle_index++;
  endtask

  function logic [129:0] random_words();
    logic [63:0] trk_word;
    logic [63:0] clu_word;

    trk_word = next_random();
    clu_word = next_random();
    return {trk_word[7], clu_word[7], trk_word, clu_word};
  endfunction

  // History of a new stretch of lines that begins with rst_n low, as the locked bench keeps it per case
  function void clear_history(bit judge, bit compare);
    messages = 0;
    records_seen = 0;
    records_checked = 0;
    mismatches = 0;
    first_mismatch = -1;
    extra_records = 0;
    repeated_records = 0;
    unshown_records = 0;
    cycle_index = 0;
    enabled_count = 0;
    rst_history = '0;
    words_pending = '0;
    adv_previous = 1'b0;
    enabled_previous = 0;
    reset_seen = 1'b0;
    reset_previous = 1'b0;
    valid_previous = 1'b0;
    data_previous = '0;
    transfer_valid = 1'b0;
    judging = judge;
    comparing = compare;
  endfunction

  function void set_deadline(int lines);
    deadline_ns = $realtime + real'(lines) * period_ps / 1000.0 + 1000.0;
  endfunction

  // Random reset between a shift and the next traffic. Outputs are judged from the cycle the reset acts.
  task automatic short_reset(int edges);
    clear_history(1'b1, 1'b0);
    repeat (edges)
      run_cycle({1'b0, 1'(next_random()), 130'd0}, 1'b0, 8'd0);
  endtask

  // Contract traffic of one round, from the case's first line after its own reset when a short reset
  // came before. Returns once the chosen record has left and a few more lines have run.
  task automatic traffic(int round, int from, output int after_record);
    int target;
    int lines;
    int tail;

    target = random_range(1, expect_count * 3 / 4);
    tail = random_range(0, 3);
    after_record = -1;
    lines = 0;
    set_deadline(stim_count + DRAIN_MIN + 16);
    for (int i = from; i < stim_count + DRAIN_MIN; i++) begin
      if (i < stim_count)
        run_cycle(stim_words[i][131:0], 1'b0, 8'd0);
      else
        run_cycle({1'b1, 1'b1, 130'd0}, 1'b0, 8'd0);
      if (after_record < 0 && records_seen >= target)
        after_record = records_seen;
      else if (after_record >= 0 && lines++ >= tail)
        return;
    end
    complain($sformatf("round %0d: only %0d records of %0d came out before the shift was due after record %0d",
                       round, records_seen, expect_count, target));
  endtask

  // Random cycles: shift cycles with random scan data, or capture cycles with scan_en low on the state a
  // shift left. Both take random adv_en and random words on the streams, at densities from plusargs.
  task automatic random_cycles(int cycles, logic shifting, int adv_density, int valid_density);
    set_deadline(cycles + 16);
    repeat (cycles) begin
      logic [129:0] words;
      logic         adv;
      words = random_words();
      adv = random_range(1, 8) <= adv_density;
      words[129] = random_range(1, 8) <= valid_density;
      words[128] = random_range(1, 8) <= valid_density;
      run_cycle({1'b1, adv, words}, shifting, shifting ? 8'(next_random()) : 8'd0);
    end
  endtask

  // The whole check case from its start, judged as the locked bench judges it
  task automatic check_case();
    int stim_enabled;
    int last_position;
    int drain_lines;
    int missing;
    logic last_reset;

    clear_history(1'b1, 1'b1);
    stim_enabled = 0;
    for (int i = 0; i < stim_count; i++)
      stim_enabled += int'(stim_words[i][130]);
    last_position = 0;
    for (int i = 0; i < expect_count; i++)
      if (expect_words[i][127:96] != UNCHECKED && int'(expect_words[i][127:96]) > last_position)
        last_position = int'(expect_words[i][127:96]);
    drain_lines = DRAIN_MIN;
    if (last_position + 64 - stim_enabled > drain_lines)
      drain_lines = last_position + 64 - stim_enabled;
    last_reset = stim_words[stim_count - 1][131];
    set_deadline(stim_count + drain_lines + 16);

    for (int i = 0; i < stim_count; i++)
      run_cycle(stim_words[i][131:0], 1'b0, 8'd0);
    for (int i = 0; i < drain_lines; i++)
      run_cycle({last_reset, 1'b1, 130'd0}, 1'b0, 8'd0);

    if (messages > 4 * REPORT_MAX)
      $display("ERROR: %s: %0d further errors not shown", phase, messages - 4 * REPORT_MAX);
    missing = expect_count - records_seen;
    if (missing > 0)
      complain($sformatf("%0d records missing, the first is record %0d at pos %s", missing, records_seen,
                         position_text(expect_words[records_seen][127:96])));
    else
      missing = 0;
    if (!reset_seen)
      complain("the reset never acted, so no output was judged");
    $display("shift: case %s: records checked %0d of %0d expected, %0d mismatched, %0d extra, %0d missing",
             check_name, records_checked, expect_count, mismatches, extra_records, missing);
    if (repeated_records > 0 || unshown_records > 0)
      $display("shift: case %s: %0d records shown twice, %0d not shown in their own transfer cycle", check_name,
               repeated_records, unshown_records);
  endtask

  initial begin : main
    int from;
    int final_reset;

    errors = 0;
    final_reset = 0;
    clear_history(1'b0, 1'b0);
    phase = "setup";

    // The build must keep immediate assertions, or the RTL's checks could not fire
    assertions_live = 1'b0;
    assert (assertions_live) else assertions_live = 1'b1;
    if (!assertions_live)
      complain("immediate assertions are off in this build");

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("adv=%d", adv_eighths))
      adv_eighths = 4;
    if (!$value$plusargs("valid=%d", valid_eighths))
      valid_eighths = 4;
    if (!$value$plusargs("gap=%d", gap_max))
      gap_max = 0;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 4;
    if (!$value$plusargs("traffic=%s", traffic_name))
      traffic_name = "workload";
    if (!$value$plusargs("check=%s", check_name))
      check_name = "transfer";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    random_state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'd1);
    expect_name = $sformatf("expect_l%0d.hex", LANES);
    if (LANES != 8 && LANES != 4)
      complain($sformatf("no expected records for LANES = %0d", LANES));
    if (rounds < 1 || period_ps < 2)
      complain($sformatf("%0d rounds at %0d ps cannot run", rounds, period_ps));
    $display("shift: seed %0d, %0d rounds of %s, then case %s, LANES %0d, period %0d ps", seed, rounds,
             traffic_name, check_name, LANES, period_ps);

    deadline_ns = 1.0e9;
    fork
      forever begin
        #(real'(period_ps - period_ps / 2) / 1000.0) core_clk = 1'b1;
        #(real'(period_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      forever begin
        #(1000.0);
        if ($realtime > deadline_ns) begin
          $display("ERROR: %s: watchdog expired after %0d clock cycles", phase, cycle_index);
          $display("SHIFT FAIL");
          $fatal(0);
        end
      end
    join_none

    if (errors == 0 && load_case(traffic_name)) begin
      from = 0;
      for (int round = 0; round < rounds; round++) begin
        int after_record;
        int cycles;
        int adv_density;
        int valid_density;
        int gap;
        int edges;

        phase = $sformatf("round %0d traffic", round);
        if (round > 0)
          judging = 1'b1;
        else
          clear_history(1'b1, 1'b0);
        traffic(round, from, after_record);
        if (after_record < 0)
          break;

        phase = $sformatf("round %0d shift", round);
        cycles = random_range(SHIFT_MIN, SHIFT_MAX);
        adv_density = adv_eighths;
        valid_density = valid_eighths;
        $display("shift: round %0d: scan_en high for %0d cycles after record %0d, from clock cycle %0d, adv_en %0d/8, valid %0d/8",
                 round, cycles, after_record, cycle_index, adv_density, valid_density);
        judging = 1'b0;
        reset_seen = 1'b0;
        random_cycles(cycles, 1'b1, adv_density, valid_density);

        // Half the shifts go straight into reset, and the others first run capture cycles
        phase = $sformatf("round %0d after the shift", round);
        gap = 0;
        if (gap_max > 0 && random_range(0, 1) == 1)
          gap = random_range(1, gap_max);
        random_cycles(gap, 1'b0, adv_density, valid_density);

        phase = $sformatf("round %0d reset", round);
        edges = random_range(1, RESET_EDGES_MAX);
        $display("shift: round %0d: scan_en low for %0d cycles, then rst_n low over %0d edges", round, gap, edges);
        short_reset(edges);
        from = leading_reset();
        final_reset = edges;
      end
    end

    // The check case's own leading reset continues the last short one
    phase = $sformatf("case %s", check_name);
    if (errors == 0 && load_case(check_name)) begin
      final_reset += leading_reset();
      if (final_reset < FINAL_RESET_MIN)
        complain($sformatf("final reset of %0d edges is too short", final_reset));
      else begin
        $display("shift: case %s from its start, rst_n low over %0d edges before it ends", check_name,
                 final_reset);
        check_case();
      end
    end

    if (errors == 0) begin
      $display("SHIFT PASS");
      $finish;
    end
    else begin
      $display("shift: %0d errors", errors);
      $display("SHIFT FAIL");
      $fatal(0);
    end
  end

endmodule
