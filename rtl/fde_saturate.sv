module fde_saturate #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      result
);

  logic sign;
  logic overflow;

  assign sign = value[WIDTH-1];
  assign overflow = value[WIDTH-1:15] != {(WIDTH - 15){sign}};
  assign result = overflow ? {sign, {15{~sign}}} : value[15:0];

endmodule
