// Scan shift of the stitched netlist against its scan definition
`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_MAX = 10;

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
  logic        scan_en = 1'b1;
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

  `include "scan_chains.svh"

  // Patterns
  // The first patterns load each element with one bit of its position, so that any two elements that
  // trade places differ in at least one load. Two random loads follow, and a random flush shifts the
  // last load out.
  localparam int POSITION_BITS = $clog2(LONGEST);
  localparam int PATTERNS = POSITION_BITS + 2;
  localparam int EDGES = (PATTERNS + 1) * LONGEST;

  bit applied [CHAINS][EDGES + 1];
  int element_errors [CHAINS];
  int output_errors [CHAINS];
  int output_checks [CHAINS];
  int element_checks [CHAINS];
  int reports;

  function automatic bit wanted_bit(int pattern, int position);
    if (pattern < POSITION_BITS) begin
      return position[pattern];
    end
    return 1'($urandom);
  endfunction

  // Scan input of one chain ahead of an edge. Bits that would land past the chain's end fall out
  // before the load completes, so they are random.
  function automatic bit scan_bit(int chain, int pattern, int edge_number);
    int position;
    position = (pattern + 1) * LONGEST - edge_number;
    if (pattern >= PATTERNS || position >= LENGTH[chain]) begin
      return 1'($urandom);
    end
    return wanted_bit(pattern, position) ^ HOLDS_COMPLEMENT[chain][position];
  endfunction

  task automatic report(string text);
    if (reports < REPORT_MAX) begin
      $display("  %s", text);
    end
    reports++;
  endtask

  // After an edge, scan_out shows the bit that entered the chain LENGTH - 1 edges before it.
  task automatic check_outputs(int edge_number);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entered;
      logic expected;
      entered = edge_number - LENGTH[chain] + 1;
      if (entered < 1) continue;
      expected = applied[chain][entered] ^ OUT_INVERTED[chain];
      output_checks[chain]++;
      if (scan_out[chain] !== expected) begin
        output_errors[chain]++;
        report($sformatf("edge %0d: scan_out[%0d] is %b, expected %b", edge_number, chain,
                         scan_out[chain], expected));
      end
    end
  endtask

  // Each element holds the bit applied k edges before the last one, or its complement as the
  // definition says, and shows the inverse of that on QN.
  task automatic check_elements(int edge_number);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < LENGTH[chain]; k++) begin
        logic expected;
        expected = ~(applied[chain][edge_number - k] ^ HOLDS_COMPLEMENT[chain][k]);
        element_checks[chain]++;
        if (element_qn[chain][k] !== expected) begin
          element_errors[chain]++;
          report($sformatf("edge %0d: chain %0d position %0d has QN %b, expected %b", edge_number, chain,
                           k, element_qn[chain][k], expected));
        end
      end
    end
  endtask

  // Shift
  // Functional inputs take random values throughout, since scan_en alone must steer every flop.
  initial begin
    int failed;
    $display("Scan shift: %0d chains, longest %0d, %0d loads", CHAINS, LONGEST, PATTERNS);
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      int pattern;
      pattern = (edge_number - 1) / LONGEST;
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][edge_number] = scan_bit(chain, pattern, edge_number);
        scan_in[chain] = applied[chain][edge_number];
      end
      rst_n = 1'($urandom);
      adv_en = 1'($urandom);
      trk_valid = 1'($urandom);
      trk_data = {$urandom, $urandom};
      clu_valid = 1'($urandom);
      clu_data = {$urandom, $urandom};

      #(PERIOD_NS / 2) core_clk = 1'b1;
      #(PERIOD_NS / 2) core_clk = 1'b0;

      check_outputs(edge_number);
      if (edge_number % LONGEST == 0 && pattern < PATTERNS) begin
        check_elements(edge_number);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d element checks with %0d errors, %0d scan_out checks with %0d errors",
               chain, LENGTH[chain], element_checks[chain], element_errors[chain], output_checks[chain],
               output_errors[chain]);
      if (element_errors[chain] != 0 || output_errors[chain] != 0 || element_checks[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains differ from the scan definition", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
