module fde_booth_encode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] negative
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] window;

  assign window = {multiplier, 1'b0};

  // radix-4 digit k is -2 high + mid + low
  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic low;
    logic mid;
    logic high;

    assign low = window[2*k];
    assign mid = window[2*k+1];
    assign high = window[2*k+2];

    assign one[k] = mid ^ low;
    assign two[k] = (high & ~mid & ~low) | (~high & mid & low);
    assign negative[k] = high & ~(mid & low);
  end

endmodule
