`timescale 1ns/1ps

module tklink_tb;

  localparam int LANES = tkl_pkg::LANES;
  localparam int STIM_MAX = 16384;
  localparam int RECORD_MAX = 8192;
  localparam int DRAIN_MIN = 1100;
  localparam int STALL_RUN_MAX = 4;
  localparam int RESET_GUARD = 4;
  localparam int REPORT_MAX = 8;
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

  // Case files
  // Each memory is one bit wider than its lines. Unloaded entries keep the top bit set, so a short,
  // long or unreadable file shows up against the counts in info.hex.
  logic [35:0]  info_words   [0:3];
  logic [135:0] stim_words   [0:STIM_MAX-1];
  logic [163:0] expect_words [0:RECORD_MAX-1];
  int           stim_count;
  int           expect_count;

  // Run settings
  string       test_name;
  string       cases_root;
  string       case_dir;
  string       expect_name;
  int          stall_period;
  int          seed;
  real         period_ns;
  int          period_ps;
  logic [63:0] random_state;
  real         deadline_ns;

  // Cycle history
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
  int          latency_max;
  bit          latency_measured;
  int          event_max;
  bit          event_measured;

  // Cluster boundaries for the event figure
  bit          cluster_open;
  logic [11:0] cluster_open_event;
  bit          close_known [0:4095];
  int          close_position [0:4095];

  function automatic string describe(logic [95:0] r);
    string track;
    string result;
    string flags;

    track = $sformatf("%h id=%0d eta=%0d phi=%0d energy=%0d", r, r[95:82], r[81:72], r[71:62], r[61:46]);
    result = $sformatf("score=%0d slot=%0d eta_bin=%0d phi_bin=%0d event=%0d", r[45:30], r[29:25], r[24:21],
                       r[20:17], r[16:5]);
    flags = $sformatf("matched=%0b found=%0b track_ovf=%0b mismatch=%0b cluster_ovf=%0b", r[4], r[3], r[2], r[1],
                      r[0]);
    return {track, " ", result, " ", flags};
  endfunction

  function automatic string position_text(logic [31:0] value);
    return (value == UNCHECKED) ? "unchecked" : $sformatf("%0d", value);
  endfunction

  function void complain(string text);
    errors++;
    messages++;
    if (messages <= 4 * REPORT_MAX)
      $display("ERROR: %s", text);
  endfunction

  function logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Loading
  function bit load_case();
    string path;
    bit ok;

    ok = 1'b1;
    foreach (info_words[i])
      info_words[i] = {1'b1, 35'd0};
    foreach (stim_words[i])
      stim_words[i] = {1'b1, 135'd0};
    foreach (expect_words[i])
      expect_words[i] = {1'b1, 163'd0};

    path = {case_dir, "/info.hex"};
    $readmemh(path, info_words);
    if (info_words[0][35:32] != 0 || info_words[1][35:32] != 0 || info_words[2][35] != 1'b1) begin
      $display("ERROR: %s is missing, unreadable or not two 32-bit counts", path);
      return 1'b0;
    end
    stim_count = int'(info_words[0][31:0]);
    expect_count = int'(info_words[1][31:0]);
    if (stim_count <= 0 || stim_count >= STIM_MAX || expect_count <= 0 || expect_count >= RECORD_MAX) begin
      $display("ERROR: %s gives %0d stimulus lines and %0d records, outside the bench's limits", path,
               stim_count, expect_count);
      return 1'b0;
    end

    path = {case_dir, "/stim.hex"};
    $readmemh(path, stim_words);
    for (int i = 0; i <= stim_count; i++) begin
      if (stim_words[i][135] !== (i == stim_count) || stim_words[i][134:132] !== 3'd0) begin
        $display("ERROR: %s is missing, unreadable or not %0d lines of 132 bits (line %0d)", path, stim_count, i);
        ok = 1'b0;
        break;
      end
    end

    path = {case_dir, "/", expect_name};
    $readmemh(path, expect_words);
    for (int i = 0; i <= expect_count; i++) begin
      if (expect_words[i][163] !== (i == expect_count) || expect_words[i][162:160] !== 3'd0) begin
        $display("ERROR: %s is missing, unreadable or not %0d lines of 160 bits (line %0d)", path, expect_count,
                 i);
        ok = 1'b0;
        break;
      end
    end
    return ok;
  endfunction

  // A hint for a lost record: the observed one may equal a later expected one
  function automatic string find_later(logic [95:0] record, int index);
    for (int i = index + 1; i < expect_count && i <= index + 8; i++)
      if (expect_words[i][95:0] === record)
        return $sformatf("\n  observed record equals expected record %0d", i);
    return "";
  endfunction

  // Output checks, once per clock cycle
  task automatic take_record(logic [95:0] record, int position);
    int index;
    logic [31:0] expected_q;
    logic [31:0] expected_position;
    logic [95:0] expected_record;
    logic [11:0] event_number;

    index = records_seen;
    records_seen++;

    if (index >= expect_count) begin
      extra_records++;
      complain($sformatf("extra record %0d at enabled cycle %0d: %s", index, position, describe(record)));
    end
    else begin
      expected_q = expect_words[index][159:128];
      expected_position = expect_words[index][127:96];
      expected_record = expect_words[index][95:0];
      records_checked++;
      if (record !== expected_record || (expected_position != UNCHECKED && position != int'(expected_position))) begin
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = index;
        complain($sformatf("record %0d mismatch\n  expected pos %s q %s %s\n  observed pos %0d %s%s", index,
                           position_text(expected_position), position_text(expected_q),
                           describe(expected_record), position, describe(record), find_later(record, index)));
      end
      if (expected_q != UNCHECKED) begin
        if (!latency_measured || position - int'(expected_q) > latency_max)
          latency_max = position - int'(expected_q);
        latency_measured = 1'b1;
      end
    end

    event_number = record[16:5];
    if (close_known[event_number]) begin
      if (!event_measured || position - close_position[event_number] > event_max)
        event_max = position - close_position[event_number];
      event_measured = 1'b1;
    end
  endtask

  task automatic check_outputs();
    logic reset_now;

    reset_now = cycle_index >= 2 && rst_history[2] == 1'b0;
    if (reset_now)
      reset_seen = 1'b1;

    // Outputs are judged only once the reset has acted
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
        // Records leave at least BEATS enabled cycles apart, so two transfer cycles in a row never
        // both carry one. The same data again is taken as one record shown twice.
        if (transfer_valid) begin
          complain($sformatf("lnk_valid high in the transfer cycles of enabled cycles %0d and %0d: %s",
                             enabled_previous - 1, enabled_previous, describe(lnk_data)));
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
        if (records_seen < expect_count && expect_words[records_seen][127:96] == 32'(enabled_previous)) begin
          unshown_records++;
          complain($sformatf("record %0d not shown in the transfer cycle of enabled cycle %0d: %s", records_seen,
                             enabled_previous, describe(expect_words[records_seen][95:0])));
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

  // Stimulus
  task automatic note_cluster_boundary(logic enabled, logic valid, logic [1:0] header, logic [11:0] number,
                                       int position);
    // A word counts only from the first cycle after the reset has ended
    if (cycle_index >= 3 && rst_history[3] && rst_history[2] && enabled && valid && header == 2'b01) begin
      if (cluster_open) begin
        close_known[cluster_open_event] = 1'b1;
        close_position[cluster_open_event] = position;
      end
      cluster_open = 1'b1;
      cluster_open_event = number;
    end
  endtask

  // The words of a line go to the ports one clock cycle after its rst_n and adv_en, in the transfer
  // cycle of the line when it is enabled
  task automatic run_cycle(logic [131:0] line);
    int position;

    rst_n = line[131];
    adv_en = line[130];
    {trk_valid, clu_valid, trk_data, clu_data} = words_pending;
    words_pending = line[129:0];

    rst_history = {rst_history[2:0], line[131]};
    position = enabled_count;
    if (line[130])
      enabled_count++;
    note_cluster_boundary(line[130], line[128], line[63:62], line[11:0], position);

    @(negedge core_clk);
    check_outputs();

    // A reset that acts forgets the open cluster event and every closing position
    if (reset_previous) begin
      cluster_open = 1'b0;
      foreach (close_known[i])
        close_known[i] = 1'b0;
    end

    adv_previous = line[130];
    enabled_previous = position;
    cycle_index++;
  endtask

  function automatic logic line_reset(int index, logic last_reset);
    if (index < 0)
      return 1'b0;
    if (index >= stim_count)
      return last_reset;
    return stim_words[index][131];
  endfunction

  // Random stalls stay clear of reset edges, whose timing counts clock cycles rather than enabled ones
  task automatic maybe_stall(int index, logic last_reset);
    int length;

    if (stall_period <= 0 || index == 0)
      return;
    for (int i = index - RESET_GUARD; i <= index + RESET_GUARD; i++)
      if (line_reset(i, last_reset) !== 1'b1)
        return;
    if (next_random() % 64'(stall_period) != 0)
      return;
    length = 1 + int'(next_random() % 64'(STALL_RUN_MAX));
    repeat (length) begin
      logic [63:0] trk_word;
      logic [63:0] clu_word;
      trk_word = next_random();
      clu_word = next_random();
      run_cycle({1'b1, 1'b0, ^trk_word[13:0], ^clu_word[13:0], trk_word, clu_word});
    end
  endtask

  // State of one case, while the figures cover the whole run
  function void clear_case();
    messages = 0;
    records_seen = 0;
    records_checked = 0;
    mismatches = 0;
    first_mismatch = -1;
    extra_records = 0;
    repeated_records = 0;
    unshown_records = 0;
    cluster_open = 1'b0;
    cluster_open_event = '0;
    foreach (close_known[i])
      close_known[i] = 1'b0;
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
  endfunction

  // Every case begins in reset, so the cases of one run follow each other without a gap
  task automatic run_case(string name);
    int errors_before;
    int stim_enabled;
    int last_position;
    int drain_lines;
    int missing;
    logic last_reset;

    errors_before = errors;
    clear_case();
    case_dir = {cases_root, "/", name};
    if (!load_case()) begin
      errors++;
      $display("case %s: failed", name);
      return;
    end
    $display("case %s: %0d stimulus lines, %0d records in %s, LANES %0d, period %0d ps, stall %0d, seed %0d",
             name, stim_count, expect_count, expect_name, LANES, period_ps, stall_period, seed);

    // Drain long enough for a full event after the last line, and for every expected position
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
    deadline_ns = $realtime + real'(stim_count + drain_lines) * real'(1 + STALL_RUN_MAX) * period_ps / 1000.0
                  + 1000.0;

    for (int i = 0; i < stim_count; i++) begin
      maybe_stall(i, last_reset);
      run_cycle(stim_words[i][131:0]);
    end
    for (int i = 0; i < drain_lines; i++) begin
      maybe_stall(stim_count + i, last_reset);
      run_cycle({last_reset, 1'b1, 1'b0, 1'b0, 128'd0});
    end

    if (messages > 4 * REPORT_MAX)
      $display("(%0d further errors not shown)", messages - 4 * REPORT_MAX);
    missing = expect_count - records_seen;
    if (missing > 0) begin
      string text;
      text = $sformatf("%0d records missing, the first is record %0d\n  expected pos %s q %s %s", missing,
                       records_seen, position_text(expect_words[records_seen][127:96]),
                       position_text(expect_words[records_seen][159:128]),
                       describe(expect_words[records_seen][95:0]));
      errors++;
      $display("ERROR: %s", text);
    end
    else
      missing = 0;
    if (!reset_seen) begin
      errors++;
      $display("ERROR: the reset never acted, so no output was judged");
    end

    $display("clock cycles %0d, enabled cycles %0d", cycle_index, enabled_count);
    $display("records checked %0d of %0d expected, %0d mismatched, %0d extra, %0d missing", records_checked,
             expect_count, mismatches, extra_records, missing);
    if (repeated_records > 0 || unshown_records > 0)
      $display("%0d records shown twice, %0d not shown in their own transfer cycle", repeated_records,
               unshown_records);
    if (mismatches > 0)
      $display("first mismatch at record %0d", first_mismatch);
    $display("case %s: %s", name, errors == errors_before ? "passed" : "failed");
  endtask

  initial begin : main
    bit ok;
    string names[$];
    int from;

    ok = 1'b1;
    errors = 0;
    latency_max = 0;
    latency_measured = 1'b0;
    event_max = 0;
    event_measured = 1'b0;
    clear_case();

    // Plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
      $display("NOTE: no +period_ns given, using %0.3f ns", period_ns);
    end
    period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("stall=%d", stall_period))
      stall_period = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    random_state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'd1);

    if (LANES == 8)
      expect_name = "expect_l8.hex";
    else if (LANES == 4)
      expect_name = "expect_l4.hex";
    else begin
      $display("ERROR: no expected records for LANES = %0d", LANES);
      ok = 1'b0;
    end

    // +test=NAME, or several names separated by commas
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      ok = 1'b0;
    end
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > from)
          names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    if (ok && names.size() == 0) begin
      $display("ERROR: +test gives no case");
      ok = 1'b0;
    end
    if (period_ps < 2) begin
      $display("ERROR: clock period %0.3f ns is too short", period_ns);
      ok = 1'b0;
    end

    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end

    // Clock, and a watchdog on each case's own deadline
    deadline_ns = 1.0e9;
    fork
      forever begin
        #(real'(period_ps - period_ps / 2) / 1000.0) core_clk = 1'b1;
        #(real'(period_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      forever begin
        #(1000.0);
        if ($realtime > deadline_ns) begin
          $display("ERROR: watchdog expired at %0.1f ns after %0d clock cycles of the case", $realtime,
                   cycle_index);
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none

    foreach (names[i])
      run_case(names[i]);

    $display("FIGURE lanes %0d", LANES);
    if (latency_measured)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (event_measured)
      $display("FIGURE event_cycles %0d", event_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
