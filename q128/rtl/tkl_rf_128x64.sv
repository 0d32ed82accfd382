// Track ring macro, two ports, each clock behind its own gate
module tkl_rf_128x64 (
  input  logic        clk,
  input  logic        adv,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;
  logic ren_functional;
  logic wen_functional;
  logic [63:0] wmask_functional;

  // Port clocks
  tkl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (adv & ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  tkl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (adv & wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // No access during scan shift
  assign ren_functional   = ren & ~scan_en;
  assign wen_functional   = wen & ~scan_en;
  assign wmask_functional = wmask & {64{~scan_en}};

  fakeregfile_128x64 u_rf (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren_functional),
    .wen_in    (wen_functional),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask_functional),
    .rdata_out (rdata)
  );

endmodule
