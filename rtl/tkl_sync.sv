// Reset synchronizer, two flip-flops on the data input
module tkl_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  assign rst = ~stage[1];

endmodule
