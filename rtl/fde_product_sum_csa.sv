module fde_product_sum_csa #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int OUT_WIDTH = 32,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_0,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier_0,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_1,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier_1,
  output logic [1:0][OUT_WIDTH-1:0]     rows
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 3;

  // Each partial product keeps its sign bit inverted and the sign extension is
  // replaced by this constant, so the tree only adds positive rows.
  function automatic logic [OUT_WIDTH-1:0] sign_correction();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (PRODUCT_WIDTH - 1 + 2 * digit < OUT_WIDTH) begin
        total = total - (OUT_WIDTH'(1) << (PRODUCT_WIDTH - 1 + 2 * digit));
      end
    end
    return total << 1;
  endfunction

  localparam logic [OUT_WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int step = 0; step < ROWS; step++) begin
      if (rows_at(step) > 2) begin
        levels = step + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // radix-4 booth rows
  function automatic logic [OUT_WIDTH-1:0] booth_row(
    input logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input logic [2:0]                    triplet,
    input logic                          subtract
  );
    logic                     one;
    logic                     two;
    logic                     negate;
    logic [PRODUCT_WIDTH-1:0] magnitude;
    logic [PRODUCT_WIDTH-1:0] selected;

    one = triplet[1] ^ triplet[0];
    two = (triplet == 3'b100) || (triplet == 3'b011);
    negate = triplet[2] ^ subtract;
    magnitude = '0;
    if (one) begin
      magnitude = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    end
    if (two) begin
      magnitude = {multiplicand, 1'b0};
    end
    selected = magnitude ^ {PRODUCT_WIDTH{negate}};
    return OUT_WIDTH'({~selected[PRODUCT_WIDTH-1], selected[PRODUCT_WIDTH-2:0]});
  endfunction

  logic [2*DIGITS:0] recoded_0;
  logic [2*DIGITS:0] recoded_1;

  assign recoded_0 = {(2 * DIGITS)'($signed(multiplier_0)), 1'b0};
  assign recoded_1 = {(2 * DIGITS)'($signed(multiplier_1)), 1'b0};

  logic [OUT_WIDTH-1:0] partial_rows [ROWS];
  logic [OUT_WIDTH-1:0] negate_row_0;
  logic [OUT_WIDTH-1:0] negate_row_1;

  always_comb begin
    negate_row_0 = '0;
    negate_row_1 = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negate_row_0[2*digit] = recoded_0[2*digit+2];
      negate_row_1[2*digit] = recoded_1[2*digit+2] ^ SUBTRACT;
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    assign partial_rows[digit] = booth_row(multiplicand_0, recoded_0[2*digit+:3], 1'b0) << (2 * digit);
    assign partial_rows[DIGITS+digit] = booth_row(multiplicand_1, recoded_1[2*digit+:3], SUBTRACT) << (2 * digit);
  end

  assign partial_rows[2*DIGITS] = negate_row_0;
  assign partial_rows[2*DIGITS+1] = negate_row_1;
  assign partial_rows[2*DIGITS+2] = SIGN_CORRECTION;

  // 3:2 compression down to two rows
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    logic [OUT_WIDTH-1:0] rows_in [COUNT];
    logic [OUT_WIDTH-1:0] rows_out [COUNT-GROUPS];

    if (level == 0) begin : g_first
      assign rows_in = partial_rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_WIDTH-1:0] first;
      logic [OUT_WIDTH-1:0] second;
      logic [OUT_WIDTH-1:0] third;

      assign first = rows_in[3*group];
      assign second = rows_in[3*group+1];
      assign third = rows_in[3*group+2];
      assign rows_out[2*group] = first ^ second ^ third;
      assign rows_out[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  assign rows[0] = g_level[LEVELS-1].rows_out[0];
  assign rows[1] = g_level[LEVELS-1].rows_out[1];

endmodule
