`timescale 1ns/1ps

// Reset from an unknown state, with known outputs from the first reset edge on
module tklink_xsim_tb;

  localparam int RESET_CYCLES = 5;
  localparam int LEAD_IN = 8;
  localparam int EVENTS = 4;
  localparam int EVENT_CYCLES = 560;
  localparam int DRAIN_CYCLES = 320;
  localparam int TRACKS_MAX = 48;
  localparam int POSITIONS = LEAD_IN + EVENTS * EVENT_CYCLES + DRAIN_CYCLES;
  localparam int REPORT_MAX = 16;

  // Ports
  logic        core_clk;
  logic        rst_n;
  logic        adv_en;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic        clu_valid;
  logic [63:0] clu_data;
  logic        lnk_valid;
  logic [95:0] lnk_data;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // Planned words, one per enabled cycle
  logic [64:0] trk_plan [0:POSITIONS-1];
  logic [64:0] clu_plan [0:POSITIONS-1];
  int          tracks_planned;

  // Run state
  string       adv_mode;
  int          edges;
  int          errors;
  int          cycles_checked;
  int          records_seen;
  logic [1:0]  adv_history;

  function void complain(string text);
    errors++;
    if (errors <= REPORT_MAX)
      $error("%s", text);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] boundary_word(logic [11:0] number);
    return {2'b01, 50'(random_word()), number};
  endfunction

  // Any header but a boundary
  function automatic logic [63:0] other_word();
    logic [63:0] word;

    word = random_word();
    if (word[63:62] == 2'b01)
      word[63:62] = 2'b11;
    return word;
  endfunction

  function automatic logic [63:0] data_word(logic [3:0] eta_bin, logic [3:0] phi_bin, logic [13:0] id);
    logic [63:0] word;

    word = random_word();
    word[63:62] = 2'b00;
    word[61:58] = eta_bin;
    word[51:48] = phi_bin;
    word[13:0] = id;
    return word;
  endfunction

  function automatic logic [63:0] config_word();
    logic [63:0] word;
    logic [5:0] address;

    address = ($urandom_range(0, 1) == 0) ? 6'($urandom_range(0, 4)) : 6'($urandom_range(32, 63));
    word = random_word();
    word[63:62] = 2'b10;
    word[61:56] = address;
    return word;
  endfunction

  // Traffic plan
  // Each event keeps the upstream contract, so every planned track must come back as one record.
  task automatic plan_traffic();
    logic [11:0] first_event;
    logic [255:0] bin_taken;
    logic [7:0] bin_list [0:15];
    int bin_count;
    int start;
    int trk_position;
    int clu_position;
    int offset;
    int tracks;
    logic [13:0] id;

    foreach (trk_plan[i]) begin
      trk_plan[i] = '0;
      clu_plan[i] = '0;
    end

    // Words ahead of the first boundary are discarded
    for (int i = 0; i < LEAD_IN; i++) begin
      trk_plan[i] = {1'($urandom_range(0, 1)), other_word()};
      clu_plan[i] = {1'($urandom_range(0, 1)), other_word()};
    end

    first_event = 12'($urandom());
    tracks_planned = 0;
    id = 14'($urandom());
    for (int e = 0; e <= EVENTS; e++) begin
      start = LEAD_IN + e * EVENT_CYCLES;
      offset = $urandom_range(0, 7);
      if ($urandom_range(0, 1) == 0) begin
        trk_position = start;
        clu_position = start + offset;
      end
      else begin
        trk_position = start + offset;
        clu_position = start;
      end
      trk_plan[trk_position] = {1'b1, boundary_word(first_event + 12'(e))};
      clu_plan[clu_position] = {1'b1, boundary_word(first_event + 12'(e))};
      if (e == EVENTS)
        break;

      // Clusters, bin after bin
      bin_taken = '0;
      bin_count = $urandom_range(4, 16);
      for (int b = 0; b < bin_count; b++) begin
        do
          bin_list[b] = 8'($urandom());
        while (bin_taken[bin_list[b]]);
        bin_taken[bin_list[b]] = 1'b1;
        repeat ($urandom_range(1, 8)) begin
          clu_position += $urandom_range(1, 2);
          clu_plan[clu_position] = {1'b1, data_word(bin_list[b][7:4], bin_list[b][3:0], 14'($urandom()))};
        end
      end

      // Tracks, mostly near the stored clusters, and a few configuration packets
      tracks = 0;
      trk_position += $urandom_range(1, 4);
      while (tracks < TRACKS_MAX && trk_position < start + EVENT_CYCLES - 16) begin
        if ($urandom_range(0, 15) == 0)
          trk_plan[trk_position] = {1'b1, config_word()};
        else begin
          logic [7:0] track_bin;
          track_bin = ($urandom_range(0, 3) == 0) ? 8'($urandom()) : bin_list[$urandom_range(0, bin_count - 1)];
          trk_plan[trk_position] = {1'b1, data_word(track_bin[7:4], track_bin[3:0], id)};
          id++;
          tracks++;
        end
        trk_position += $urandom_range(4, 12);
      end
      tracks_planned += tracks;
    end
  endtask

  // Output checks, at the end of every clock cycle
  task automatic check_outputs();
    // The synchronizer makes the third edge the first that resets
    if (edges < 3)
      return;
    cycles_checked++;
    if ($isunknown(lnk_valid))
      complain($sformatf("lnk_valid is %b after edge %0d", lnk_valid, edges));
    if ($isunknown(lnk_data))
      complain($sformatf("lnk_data is %h after edge %0d", lnk_data, edges));
    // Reset holds through the second edge after rst_n is first sampled high
    if (edges <= RESET_CYCLES + 2) begin
      if (lnk_valid !== 1'b0 || lnk_data !== '0)
        complain($sformatf("outputs %b %h, not 0, in reset after edge %0d", lnk_valid, lnk_data, edges));
    end
    else if (lnk_valid === 1'b1 && adv_history[1])
      records_seen++;
  endtask

  // Clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.472 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    edges++;
    adv_history = {adv_history[0], adv_en};
  end

  initial begin : main
    int position;
    logic enabled;

    errors = 0;
    edges = 0;
    cycles_checked = 0;
    records_seen = 0;
    adv_history = '0;

    if (!$value$plusargs("adv=%s", adv_mode) || (adv_mode != "low" && adv_mode != "toggle")) begin
      $error("no +adv=low or +adv=toggle given");
      $finish;
    end
    plan_traffic();

    // Reset, with the streams unknown until rst_n rises
    rst_n = 1'b0;
    adv_en = 1'b0;
    trk_valid = 1'bx;
    trk_data = 'x;
    clu_valid = 1'bx;
    clu_data = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) begin
      if (adv_mode == "toggle")
        adv_en = 1'($urandom_range(0, 1));
      @(negedge core_clk);
      check_outputs();
    end

    rst_n = 1'b1;
    trk_valid = 1'b0;
    trk_data = '0;
    clu_valid = 1'b0;
    clu_data = '0;
    repeat (3) begin
      if (adv_mode == "toggle")
        adv_en = 1'($urandom_range(0, 1));
      @(negedge core_clk);
      check_outputs();
    end

    // Random traffic, with random stalls in the toggling run. A planned word goes out in the cycle after an
    // enabled cycle, and every other cycle carries junk.
    position = 0;
    enabled = adv_en;
    while (position < POSITIONS) begin
      if (enabled) begin
        {trk_valid, trk_data} = trk_plan[position];
        {clu_valid, clu_data} = clu_plan[position];
        position++;
      end
      else begin
        {trk_valid, trk_data} = {1'($urandom_range(0, 1)), random_word()};
        {clu_valid, clu_data} = {1'($urandom_range(0, 1)), random_word()};
      end
      enabled = (adv_mode == "low") || ($urandom_range(0, 3) != 0);
      adv_en = enabled;
      @(negedge core_clk);
      check_outputs();
    end

    if (records_seen != tracks_planned)
      complain($sformatf("%0d records for %0d planned tracks", records_seen, tracks_planned));
    if (errors > REPORT_MAX)
      $display("(%0d further errors not shown)", errors - REPORT_MAX);
    $display("clock edges %0d, cycles checked %0d, records %0d of %0d tracks, errors %0d", edges, cycles_checked,
             records_seen, tracks_planned, errors);
    if (errors == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

endmodule
