// Exhaustive bench of the log unit against the model's table
module tkl_log2_tb;

  logic [15:0] value;
  logic [9:0]  result;
  logic [11:0] expected [65536];
  string       table_file;
  int          errors;
  int          checked;

  tkl_log2 dut (
    .value  (value),
    .result (result)
  );

  initial begin
    if (!$value$plusargs("table=%s", table_file)) begin
      table_file = "build/unit/log2_expected.hex";
    end
    for (int x = 0; x < 65536; x++) begin
      expected[x] = 12'hFFF;
    end
    $readmemh(table_file, expected);

    // an entry left at 0xFFF means a missing or short table
    for (int x = 0; x < 65536; x++) begin
      if (expected[x] > 12'h3FF) begin
        $display("table %s not read whole, entry %0d", table_file, x);
        $display("BENCH FAIL");
        $finish;
      end
    end

    errors  = 0;
    checked = 0;
    for (int x = 0; x < 65536; x++) begin
      value = 16'(x);
      #1;
      checked++;
      if (result !== expected[x][9:0]) begin
        if (errors < 10) begin
          $display("value %0d gives %0d, expected %0d", x, result, expected[x]);
        end
        errors++;
      end
    end

    $display("checked %0d values, %0d mismatches", checked, errors);
    if (errors == 0 && checked == 65536) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
