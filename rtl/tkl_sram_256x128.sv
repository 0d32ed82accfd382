// Cluster buffer macro behind its own clock gate
module tkl_sram_256x128 (
  input  logic         clk,
  input  logic         adv,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;
  logic ce_functional;
  logic we_functional;

  // The macro sees an edge only on an advancing step with an access, so its
  // read data holds through stalls. Scan shift runs the clock, so we block
  // every access while scan_en is high.
  tkl_clock_gate u_gate (
    .clk       (clk),
    .enable    (adv & ce),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  assign ce_functional = ce & ~scan_en;
  assign we_functional = we & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_functional),
    .we_in   (we_functional),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
