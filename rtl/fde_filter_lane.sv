module fde_filter_lane #(
  parameter bit CONJ = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] own_i,
  input  logic [15:0] own_q,
  input  logic [15:0] other_i,
  input  logic [15:0] other_q,
  input  logic [15:0] rot_c,
  input  logic [15:0] rot_s,
  input  logic [63:0] tap,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int TREE_WIDTH = 34;
  localparam logic [TREE_WIDTH-1:0] HALF = TREE_WIDTH'(1) << 13;

  // cycles 1 to 3: inner product W
  logic [15:0] w_i;
  logic [15:0] w_q;

  fde_rotate #(
    .CONJ (CONJ)
  ) u_rotate (
    .clk (clk),
    .u_i (other_i),
    .u_q (other_q),
    .c   (rot_c),
    .s   (rot_s),
    .w_i (w_i),
    .w_q (w_q)
  );

  // own bin waits for W
  logic [2:0][15:0] own_i_delay;
  logic [2:0][15:0] own_q_delay;

  always_ff @(posedge clk) begin
    own_i_delay <= {own_i_delay[1:0], own_i};
    own_q_delay <= {own_q_delay[1:0], own_q};
  end

  // booth digits of own and W, encoded in cycle 3
  logic [3:0][15:0] operand;
  logic [3:0][7:0]  operand_one;
  logic [3:0][7:0]  operand_two;
  logic [3:0][7:0]  operand_negative;

  assign operand = {w_q, w_i, own_q_delay[2], own_i_delay[2]};

  for (genvar index = 0; index < 4; index++) begin : encode
    fde_booth_encode u_encode (
      .multiplier (operand[index]),
      .one        (operand_one[index]),
      .two        (operand_two[index]),
      .negative   (operand_negative[index])
    );
  end

  // digits and taps, copy c0 for the real tree and c1 for the imaginary tree,
  // with sign copies c2 and c3 for the upper half of each row
  (* keep *) logic [3:0][7:0] one_c0;
  (* keep *) logic [3:0][7:0] one_c1;
  (* keep *) logic [3:0][7:0] two_c0;
  (* keep *) logic [3:0][7:0] two_c1;
  (* keep *) logic [3:0][7:0] negative_c0;
  (* keep *) logic [3:0][7:0] negative_c1;
  (* keep *) logic [3:0][7:0] negative_c2;
  (* keep *) logic [3:0][7:0] negative_c3;
  (* keep *) logic [63:0]     tap_c0;
  (* keep *) logic [63:0]     tap_c1;

  always_ff @(posedge clk) begin
    one_c0 <= operand_one;
    one_c1 <= operand_one;
    two_c0 <= operand_two;
    two_c1 <= operand_two;
    negative_c0 <= operand_negative;
    negative_c1 <= operand_negative;
    negative_c2 <= operand_negative;
    negative_c3 <= operand_negative;
    tap_c0 <= tap;
    tap_c1 <= tap;
  end

  // out_i = Hd_i own_i - Hd_q own_q + Hc_i W_i - Hc_q W_q
  // out_q = Hd_i own_q + Hd_q own_i + Hc_i W_q + Hc_q W_i
  logic [TREE_WIDTH-1:0] rows_i_sum;
  logic [TREE_WIDTH-1:0] rows_i_carry;
  logic [TREE_WIDTH-1:0] rows_q_sum;
  logic [TREE_WIDTH-1:0] rows_q_carry;

  fde_multiply_sum #(
    .PRODUCTS   (4),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     (4'b1010)
  ) u_sum_i (
    .multiplicand  (tap_c0),
    .one           (one_c0),
    .two           (two_c0),
    .negative_low  (negative_c0),
    .negative_high (negative_c2),
    .addend        (HALF),
    .sum           (rows_i_sum),
    .carry         (rows_i_carry)
  );

  fde_multiply_sum #(
    .PRODUCTS   (4),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     (4'b0000)
  ) u_sum_q (
    .multiplicand  (tap_c1),
    .one           ({one_c1[2], one_c1[3], one_c1[0], one_c1[1]}),
    .two           ({two_c1[2], two_c1[3], two_c1[0], two_c1[1]}),
    .negative_low  ({negative_c1[2], negative_c1[3], negative_c1[0], negative_c1[1]}),
    .negative_high ({negative_c3[2], negative_c3[3], negative_c3[0], negative_c3[1]}),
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

  // round, saturate and register the result
  logic [15:0] result_i;
  logic [15:0] result_q;

  fde_round_sat #(
    .WIDTH (TREE_WIDTH),
    .SHIFT (14)
  ) u_round_i (
    .value  (total_i),
    .result (result_i)
  );

  fde_round_sat #(
    .WIDTH (TREE_WIDTH),
    .SHIFT (14)
  ) u_round_q (
    .value  (total_q),
    .result (result_q)
  );

  always_ff @(posedge clk) begin
    out_i <= result_i;
    out_q <= result_q;
  end

endmodule
