// Q4.6 base-2 logarithm of a 16-bit value, combinational
module tkl_log2 (
  input  logic [15:0] value,
  output logic [9:0]  result
);

  logic [3:0]  position;
  logic [15:0] shifted;
  logic [3:0]  segment;
  logic [10:0] offset;
  logic [9:0]  base;
  logic [6:0]  step;
  logic [17:0] product;
  logic [20:0] scaled;

  // leading one
  always_comb begin
    position = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
  end

  // mantissa below the leading one
  assign shifted = value << (4'd15 - position);
  assign segment = shifted[14:11];
  assign offset  = shifted[10:0];

  // segment base
  always_comb begin
    case (segment)
      4'd0:    base = 10'd0;
      4'd1:    base = 10'd89;
      4'd2:    base = 10'd174;
      4'd3:    base = 10'd253;
      4'd4:    base = 10'd329;
      4'd5:    base = 10'd401;
      4'd6:    base = 10'd470;
      4'd7:    base = 10'd536;
      4'd8:    base = 10'd599;
      4'd9:    base = 10'd659;
      4'd10:   base = 10'd717;
      4'd11:   base = 10'd773;
      4'd12:   base = 10'd826;
      4'd13:   base = 10'd878;
      4'd14:   base = 10'd928;
      default: base = 10'd977;
    endcase
  end

  // segment slope
  always_comb begin
    case (segment)
      4'd0:    step = 7'd89;
      4'd1:    step = 7'd85;
      4'd2:    step = 7'd79;
      4'd3:    step = 7'd76;
      4'd4:    step = 7'd72;
      4'd5:    step = 7'd69;
      4'd6:    step = 7'd66;
      4'd7:    step = 7'd63;
      4'd8:    step = 7'd60;
      4'd9:    step = 7'd58;
      4'd10:   step = 7'd56;
      4'd11:   step = 7'd53;
      4'd12:   step = 7'd52;
      4'd13:   step = 7'd50;
      4'd14:   step = 7'd49;
      default: step = 7'd47;
    endcase
  end

  // interpolation, truncated to the fraction
  assign product = step * offset;
  assign scaled  = {base, 11'd0} + 21'(product);
  assign result  = {position, scaled[20:15]};

endmodule
