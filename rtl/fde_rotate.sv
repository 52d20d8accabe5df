module fde_rotate #(
  parameter bit CONJ = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] u_i,
  input  logic [15:0] u_q,
  input  logic [15:0] c,
  input  logic [15:0] s,
  output logic [15:0] w_i,
  output logic [15:0] w_q
);

  localparam int TREE_WIDTH = 33;
  localparam logic [TREE_WIDTH-1:0] HALF = TREE_WIDTH'(1) << 13;

  // The rotation is encoded ahead of its input registers, which hold booth
  // digits. The lowest digit is the two lowest bits themselves, which would
  // otherwise load each of those bits with a whole row of both trees.
  logic [1:0][7:0] rot_one;
  logic [1:0][7:0] rot_two;
  logic [1:0][7:0] rot_negative;

  fde_booth_encode u_encode_c (
    .multiplier (c),
    .one        (rot_one[0]),
    .two        (rot_two[0]),
    .negative   (rot_negative[0])
  );

  fde_booth_encode u_encode_s (
    .multiplier (s),
    .one        (rot_one[1]),
    .two        (rot_two[1]),
    .negative   (rot_negative[1])
  );

  // input registers, copy c0 for the w_i tree and c1 for the w_q tree, with
  // sign copies c2 and c3 for the upper half of each row
  (* keep *) logic [15:0]     u_i_c0;
  (* keep *) logic [15:0]     u_i_c1;
  (* keep *) logic [15:0]     u_q_c0;
  (* keep *) logic [15:0]     u_q_c1;
  (* keep *) logic [1:0][7:0] one_c0;
  (* keep *) logic [1:0][7:0] one_c1;
  (* keep *) logic [1:0][7:0] two_c0;
  (* keep *) logic [1:0][7:0] two_c1;
  (* keep *) logic [1:0][7:0] negative_c0;
  (* keep *) logic [1:0][7:0] negative_c1;
  (* keep *) logic [1:0][7:0] negative_c2;
  (* keep *) logic [1:0][7:0] negative_c3;

  always_ff @(posedge clk) begin
    u_i_c0 <= u_i;
    u_i_c1 <= u_i;
    u_q_c0 <= u_q;
    u_q_c1 <= u_q;
    one_c0 <= rot_one;
    one_c1 <= rot_one;
    two_c0 <= rot_two;
    two_c1 <= rot_two;
    negative_c0 <= rot_negative;
    negative_c1 <= rot_negative;
    negative_c2 <= rot_negative;
    negative_c3 <= rot_negative;
  end

  // w_i = u_i c - u_q s and w_q = u_i s + u_q c, where the conjugate turns
  // the sign of every s product
  logic [TREE_WIDTH-1:0] rows_i_sum;
  logic [TREE_WIDTH-1:0] rows_i_carry;
  logic [TREE_WIDTH-1:0] rows_q_sum;
  logic [TREE_WIDTH-1:0] rows_q_carry;

  fde_multiply_sum #(
    .PRODUCTS   (2),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     ({!CONJ, 1'b0})
  ) u_sum_i (
    .multiplicand  ({u_q_c0, u_i_c0}),
    .one           (one_c0),
    .two           (two_c0),
    .negative_low  (negative_c0),
    .negative_high (negative_c2),
    .addend        (HALF),
    .sum           (rows_i_sum),
    .carry         (rows_i_carry)
  );

  fde_multiply_sum #(
    .PRODUCTS   (2),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     ({1'b0, CONJ})
  ) u_sum_q (
    .multiplicand  ({u_q_c1, u_i_c1}),
    .one           ({one_c1[0], one_c1[1]}),
    .two           ({two_c1[0], two_c1[1]}),
    .negative_low  ({negative_c1[0], negative_c1[1]}),
    .negative_high ({negative_c3[0], negative_c3[1]}),
    .addend        (HALF),
    .sum           (rows_q_sum),
    .carry         (rows_q_carry)
  );

  // carry-save rows, without the carry bit 0 that is always zero
  logic [TREE_WIDTH-1:0] sum_i;
  logic [TREE_WIDTH-1:1] carry_i;
  logic [TREE_WIDTH-1:0] sum_q;
  logic [TREE_WIDTH-1:1] carry_q;

  always_ff @(posedge clk) begin
    sum_i <= rows_i_sum;
    carry_i <= rows_i_carry[TREE_WIDTH-1:1];
    sum_q <= rows_q_sum;
    carry_q <= rows_q_carry[TREE_WIDTH-1:1];
  end

  // carry-propagate add
  logic [TREE_WIDTH-1:0] total_i;
  logic [TREE_WIDTH-1:0] total_q;

  always_ff @(posedge clk) begin
    total_i <= sum_i + {carry_i, 1'b0};
    total_q <= sum_q + {carry_q, 1'b0};
  end

  // round and saturate
  fde_round_sat #(
    .WIDTH (TREE_WIDTH),
    .SHIFT (14)
  ) u_round_i (
    .value  (total_i),
    .result (w_i)
  );

  fde_round_sat #(
    .WIDTH (TREE_WIDTH),
    .SHIFT (14)
  ) u_round_q (
    .value  (total_q),
    .result (w_q)
  );

endmodule
