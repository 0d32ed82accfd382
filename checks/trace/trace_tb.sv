`timescale 1ns/1ps

// Link records and enabled cycles of one run, driven as the locked bench drives it
module tklink_trace_tb;

  localparam int LANES = tkl_pkg::LANES;
  localparam int STIM_MAX = 16384;
  localparam int RECORD_MAX = 8192;
  localparam int DRAIN_MIN = 1100;
  localparam int STALL_RUN_MAX = 4;
  localparam int RESET_GUARD = 4;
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
  string       test_name;
  string       cases_root;
  string       case_dir;
  string       case_name;
  string       expect_name;
  string       trace_path;
  int          trace_fd;
  int          stall_period;
  int          seed;
  real         period_ns;
  int          period_ps;
  logic [63:0] random_state;
  real         deadline_ns;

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

  int          errors;
  int          records_seen;
  int          anomalies;

  // Queue counters of the case
  bit          counting;
  int          held_max;
  int          skid_max;
  int          ring_max;
  int          discard_skid;
  int          open_discard;
  int          discards;
  int          discard_b2b;
  int          drops;
  bit          discard_last;
  bit          released_by_discard;

  function logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Anything the locked bench would call an output error goes into the trace as a '!' line, so that a
  // comparison shows it.
  function void note(string text);
    anomalies++;
    if (anomalies <= 64)
      $fdisplay(trace_fd, "! %s", text);
  endfunction

  // Case loading. Unlike the locked bench, this accepts 0 expected records and then reads no expected file.
  function bit load_case();
    string path;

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
    if (stim_count <= 0 || stim_count >= STIM_MAX || expect_count < 0 || expect_count >= RECORD_MAX) begin
      $display("ERROR: %s gives %0d stimulus lines and %0d records, outside the harness's limits", path,
               stim_count, expect_count);
      return 1'b0;
    end

    path = {case_dir, "/stim.hex"};
    $readmemh(path, stim_words);
    for (int i = 0; i <= stim_count; i++)
      if (stim_words[i][135] !== (i == stim_count) || stim_words[i][134:132] !== 3'd0) begin
        $display("ERROR: %s is missing, unreadable or not %0d lines of 132 bits (line %0d)", path, stim_count, i);
        return 1'b0;
      end

    if (expect_count > 0) begin
      path = {case_dir, "/", expect_name};
      $readmemh(path, expect_words);
      for (int i = 0; i <= expect_count; i++)
        if (expect_words[i][163] !== (i == expect_count) || expect_words[i][162:160] !== 3'd0) begin
          $display("ERROR: %s is missing, unreadable or not %0d lines of 160 bits (line %0d)", path,
                   expect_count, i);
          return 1'b0;
        end
    end
    return 1'b1;
  endfunction

  // Output checks, as in the locked bench
  task automatic check_outputs();
    logic reset_now;

    reset_now = cycle_index >= 2 && rst_history[2] == 1'b0;
    if (reset_now)
      reset_seen = 1'b1;

    if (reset_seen) begin
      if ($isunknown(lnk_valid))
        note($sformatf("lnk_valid unknown after clock cycle %0d", cycle_index));
      else if (reset_now) begin
        if (lnk_valid !== 1'b0 || lnk_data !== '0)
          note($sformatf("outputs %b %h in reset after clock cycle %0d", lnk_valid, lnk_data, cycle_index));
      end
      else if (!adv_previous) begin
        if (lnk_valid !== valid_previous || lnk_data !== data_previous)
          note($sformatf("outputs changed after stalled clock cycle %0d (enabled cycle %0d)", cycle_index,
                         enabled_previous));
      end
      else if (lnk_valid) begin
        if (transfer_valid)
          note($sformatf("lnk_valid high in the transfer cycles of enabled cycles %0d and %0d",
                         enabled_previous - 1, enabled_previous));
        // Enabled cycle as the locked bench counts it, then the record
        records_seen++;
        $fdisplay(trace_fd, "%0d %h", enabled_previous, lnk_data);
      end
      else if (lnk_data !== data_previous)
        note($sformatf("lnk_data changed without lnk_valid after clock cycle %0d (enabled cycle %0d)",
                       cycle_index, enabled_previous));
    end

    if (reset_now)
      transfer_valid = 1'b0;
    else if (adv_previous)
      transfer_valid = lnk_valid;
    valid_previous = lnk_valid;
    data_previous = lnk_data;
    reset_previous = reset_now;
  endtask

  // Queue regime counters. Every signal read here comes from registers, so at the falling edge it has
  // settled and holds what the queue acts on at the next rising edge when its enable copy is high.
  always @(negedge core_clk) begin
    if (counting && dut.u_queue.adv === 1'b1 && dut.u_queue.rst === 1'b0) begin
      if (int'(dut.u_queue.held) > held_max)
        held_max = int'(dut.u_queue.held);
      if (int'(dut.u_queue.skid_used) > skid_max)
        skid_max = int'(dut.u_queue.skid_used);
      if (int'(dut.u_queue.ring_used) > ring_max)
        ring_max = int'(dut.u_queue.ring_used);
      if (dut.u_queue.discard && dut.u_queue.skid_used != 0)
        discard_skid++;
      if (dut.u_queue.discard && !dut.u_queue.head_closed)
        open_discard++;
      if (dut.u_queue.drop)
        drops++;
      // Back-to-back discard, no track read since the last release by a discard
      if (dut.u_queue.discard && !discard_last && released_by_discard)
        discard_b2b++;
      if (dut.u_queue.issue)
        released_by_discard = 1'b0;
      if (dut.u_queue.head_release) begin
        released_by_discard = dut.u_queue.discard;
        if (dut.u_queue.discard)
          discards++;
      end
      discard_last = dut.u_queue.discard;
    end
  end

  function void clear_counters();
    held_max = 0;
    skid_max = 0;
    ring_max = 0;
    discard_skid = 0;
    open_discard = 0;
    discards = 0;
    discard_b2b = 0;
    drops = 0;
    discard_last = 1'b0;
    released_by_discard = 1'b0;
  endfunction

  // Stimulus, as in the locked bench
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

    @(negedge core_clk);
    check_outputs();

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

  function void clear_case();
    records_seen = 0;
    anomalies = 0;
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
    clear_counters();
  endfunction

  task automatic run_case(string name);
    int stim_enabled;
    int last_position;
    int drain_lines;
    logic last_reset;

    clear_case();
    case_name = name;
    case_dir = {cases_root, "/", name};
    if (!load_case()) begin
      errors++;
      $fdisplay(trace_fd, "! case %s not loaded", name);
      return;
    end
    $fdisplay(trace_fd, "case %s lanes %0d stall %0d seed %0d period %0d", name, LANES, stall_period, seed,
              period_ps);

    // Drain, as in the locked bench. Expected records only size it, and a case without them drains
    // DRAIN_MIN lines.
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

    counting = 1'b1;
    for (int i = 0; i < stim_count; i++) begin
      maybe_stall(i, last_reset);
      run_cycle(stim_words[i][131:0]);
    end
    for (int i = 0; i < drain_lines; i++) begin
      maybe_stall(stim_count + i, last_reset);
      run_cycle({last_reset, 1'b1, 1'b0, 1'b0, 128'd0});
    end
    counting = 1'b0;

    if (anomalies > 64)
      $fdisplay(trace_fd, "! %0d further anomalies", anomalies - 64);
    if (!reset_seen)
      $fdisplay(trace_fd, "! the reset never acted");
    $fdisplay(trace_fd, "counters %s held_max %0d skid_max %0d ring_max %0d discard_skid %0d open_discard %0d discards %0d discard_b2b %0d drops %0d",
              name, held_max, skid_max, ring_max, discard_skid, open_discard, discards, discard_b2b, drops);
    $fdisplay(trace_fd, "end %s records %0d enabled %0d clocks %0d", name, records_seen, enabled_count, cycle_index);
    $display("case %s: %0d records, %0d enabled cycles, %0d anomalies", name, records_seen, enabled_count,
             anomalies);
  endtask

  initial begin : main
    string names[$];
    int from;

    errors = 0;
    counting = 1'b0;
    clear_case();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("stall=%d", stall_period))
      stall_period = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    random_state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'd1);
    expect_name = $sformatf("expect_l%0d.hex", LANES);

    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("ERROR: no +trace=FILE given");
      $display("TRACE FAIL");
      $finish;
    end
    trace_fd = $fopen(trace_path, "w");
    if (trace_fd == 0) begin
      $display("ERROR: cannot write %s", trace_path);
      $display("TRACE FAIL");
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > from)
          names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    if (names.size() == 0 || period_ps < 2) begin
      $display("ERROR: no +test=NAME given, or the clock period is too short");
      $display("TRACE FAIL");
      $finish;
    end

    deadline_ns = 1.0e9;
    fork
      forever begin
        #(real'(period_ps - period_ps / 2) / 1000.0) core_clk = 1'b1;
        #(real'(period_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      forever begin
        #(1000.0);
        if ($realtime > deadline_ns) begin
          $fdisplay(trace_fd, "! watchdog expired in case %s after %0d clock cycles", case_name, cycle_index);
          $fclose(trace_fd);
          $display("ERROR: watchdog expired");
          $display("TRACE FAIL");
          $finish;
        end
      end
    join_none

    foreach (names[i])
      run_case(names[i]);

    $fclose(trace_fd);
    if (errors == 0)
      $display("TRACE DONE");
    else
      $display("TRACE FAIL");
    $finish;
  end

endmodule
