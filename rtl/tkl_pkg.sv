// Size and word formats shared by every unit
package tkl_pkg;

  localparam int LANES = 8;

  // Stream word headers
  localparam logic [1:0] HEADER_DATA     = 2'b00;
  localparam logic [1:0] HEADER_BOUNDARY = 2'b01;
  localparam logic [1:0] HEADER_CONFIG   = 2'b10;

endpackage
