// One cluster bank, a 256x128 macro for each of the two buffers
module tkl_bank (
  input  logic         clk,
  input  logic         adv,
  input  logic         scan_en,
  input  logic         read,
  input  logic         read_buffer,
  input  logic [7:0]   read_addr,
  input  logic         data_buffer,
  input  logic         write,
  input  logic         write_buffer,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [1:0][127:0] buffer_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = write & (write_buffer == 1'(b));
    assign read_here  = read & (read_buffer == 1'(b));

    tkl_sram_256x128 u_sram (
      .clk     (clk),
      .adv     (adv),
      .scan_en (scan_en),
      .ce      (write_here | read_here),
      .we      (write_here),
      .addr    (write_here ? write_addr : read_addr),
      .wdata   (write_data),
      .rdata   (buffer_data[b])
    );
  end

  assign read_data = buffer_data[data_buffer];

endmodule
