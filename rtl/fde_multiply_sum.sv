module fde_multiply_sum #(
  parameter int PRODUCTS = 4,
  parameter int WIDTH = 16,
  parameter int TREE_WIDTH = 34,
  parameter logic [PRODUCTS-1:0] NEGATE = '0
) (
  input  logic [PRODUCTS-1:0][WIDTH-1:0]   multiplicand,
  input  logic [PRODUCTS-1:0][WIDTH/2-1:0] one,
  input  logic [PRODUCTS-1:0][WIDTH/2-1:0] two,
  input  logic [PRODUCTS-1:0][WIDTH/2-1:0] negative_low,
  input  logic [PRODUCTS-1:0][WIDTH/2-1:0] negative_high,
  input  logic [TREE_WIDTH-1:0]            addend,
  output logic [TREE_WIDTH-1:0]            sum,
  output logic [TREE_WIDTH-1:0]            carry
);

  localparam int DIGITS = WIDTH / 2;
  localparam int ROWS = DIGITS * PRODUCTS + 2;
  localparam int COUNT_WIDTH = $clog2(PRODUCTS + 1);

  logic [ROWS-1:0][TREE_WIDTH-1:0] rows;
  logic [PRODUCTS-1:0]             last_sign;
  logic [COUNT_WIDTH-1:0]          last_count;

  // partial products
  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    fde_booth_rows #(
      .WIDTH      (WIDTH),
      .TREE_WIDTH (TREE_WIDTH),
      .NEGATE     (NEGATE[p])
    ) u_rows (
      .multiplicand  (multiplicand[p]),
      .one           (one[p]),
      .two           (two[p]),
      .negative_low  (negative_low[p]),
      .negative_high (negative_high[p]),
      .rows          (rows[DIGITS*p +: DIGITS]),
      .last_sign     (last_sign[p])
    );
  end

  // Every row of every product covers the column of the last negate bits, so
  // these are counted first and enter as one short row.
  always_comb begin
    last_count = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      last_count = last_count + COUNT_WIDTH'(last_sign[p]);
    end
  end

  assign rows[ROWS-2] = TREE_WIDTH'(last_count) << (2 * DIGITS - 2);
  assign rows[ROWS-1] = addend;

  // compression
  fde_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (TREE_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
