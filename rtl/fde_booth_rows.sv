module fde_booth_rows #(
  parameter int WIDTH = 16,
  parameter int TREE_WIDTH = 34,
  parameter bit NEGATE = 1'b0
) (
  input  logic [WIDTH-1:0]                   multiplicand,
  input  logic [WIDTH/2-1:0]                 one,
  input  logic [WIDTH/2-1:0]                 two,
  input  logic [WIDTH/2-1:0]                 negative_low,
  input  logic [WIDTH/2-1:0]                 negative_high,
  output logic [WIDTH/2-1:0][TREE_WIDTH-1:0] rows,
  output logic                               last_sign
);

  localparam int DIGITS = WIDTH / 2;
  localparam int SPLIT = WIDTH / 2;

  if (TREE_WIDTH < 2 * WIDTH) begin : width_check
    $error("fde_booth_rows: TREE_WIDTH must hold the full product");
  end

  // A negated product inverts every digit sign. A zero digit then gives a row
  // of ones plus its negate bit, which is still zero. Each sign comes from two
  // equal registers, one for the row bits below SPLIT and one for the bits
  // above, because synthesis restructured a whole row on one register past
  // the fanout limit. The low copy also carries the negate bit and last sign.
  logic [DIGITS-1:0] sign_low;
  logic [DIGITS-1:0] sign_high;

  assign sign_low = negative_low ^ {DIGITS{NEGATE}};
  assign sign_high = negative_high ^ {DIGITS{NEGATE}};
  assign last_sign = sign_low[DIGITS-1];

  // The sign of each row is inverted and the sign extension becomes a
  // constant, which sits in the free bits above each row. The last row carries
  // the constant up to the top of the tree. The negate bit of row k is placed
  // in row k + 1, and that of the last row is left to the caller.
  for (genvar k = 0; k < DIGITS; k++) begin : row
    logic [WIDTH:0] selected;
    logic [WIDTH:0] product;

    assign selected[0] = one[k] & multiplicand[0];
    for (genvar j = 1; j < WIDTH; j++) begin : column
      assign selected[j] = (one[k] & multiplicand[j]) | (two[k] & multiplicand[j-1]);
    end
    assign selected[WIDTH] = (one[k] | two[k]) & multiplicand[WIDTH-1];

    assign product = selected ^ {{(WIDTH + 1 - SPLIT){sign_high[k]}}, {SPLIT{sign_low[k]}}};

    if (k == 0) begin : first
      assign rows[k] = TREE_WIDTH'({~product[WIDTH], product[WIDTH], product});
    end else if (k < DIGITS - 1) begin : middle
      assign rows[k] = TREE_WIDTH'({1'b1, ~product[WIDTH], product[WIDTH-1:0], 1'b0, sign_low[k-1]}) << (2 * k - 2);
    end else begin : last
      logic [TREE_WIDTH-1:0] ones;

      assign ones = {TREE_WIDTH{1'b1}} << (2 * k + WIDTH + 1);
      assign rows[k] = ones | (TREE_WIDTH'({~product[WIDTH], product[WIDTH-1:0], 1'b0, sign_low[k-1]}) << (2 * k - 2));
    end
  end

endmodule
