module fde_update_lane #(
  parameter bit CONJ = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  input  logic [15:0] own_i,
  input  logic [15:0] own_q,
  input  logic [15:0] other_i,
  input  logic [15:0] other_q,
  input  logic [15:0] rot_c,
  input  logic [15:0] rot_s,
  input  logic [4:0]  mu,
  input  logic [63:0] tap_old,
  output logic [63:0] tap_new
);

  localparam int TREE_WIDTH = 33;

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

  // operands wait for W
  logic [2:0][15:0] err_i_delay;
  logic [2:0][15:0] err_q_delay;
  logic [2:0][15:0] own_i_delay;
  logic [2:0][15:0] own_q_delay;
  logic [4:0][4:0]  mu_delay;

  always_ff @(posedge clk) begin
    err_i_delay <= {err_i_delay[1:0], err_i};
    err_q_delay <= {err_q_delay[1:0], err_q};
    own_i_delay <= {own_i_delay[1:0], own_i};
    own_q_delay <= {own_q_delay[1:0], own_q};
    mu_delay <= {mu_delay[3:0], mu};
  end

  // multiplicands, copy c0 for parts 0 and 2 and c1 for parts 1 and 3
  (* keep *) logic [15:0] own_i_c0;
  (* keep *) logic [15:0] own_i_c1;
  (* keep *) logic [15:0] own_q_c0;
  (* keep *) logic [15:0] own_q_c1;
  (* keep *) logic [15:0] w_i_c0;
  (* keep *) logic [15:0] w_i_c1;
  (* keep *) logic [15:0] w_q_c0;
  (* keep *) logic [15:0] w_q_c1;

  always_ff @(posedge clk) begin
    own_i_c0 <= own_i_delay[2];
    own_i_c1 <= own_i_delay[2];
    own_q_c0 <= own_q_delay[2];
    own_q_c1 <= own_q_delay[2];
    w_i_c0 <= w_i;
    w_i_c1 <= w_i;
    w_q_c0 <= w_q;
    w_q_c1 <= w_q;
  end

  // mu split into one-hot parts, so that no bit of it feeds a whole decoder
  logic [3:0] half_low;
  logic [7:0] half_high;

  always_ff @(posedge clk) begin
    half_low <= 4'b0001 << mu_delay[1][1:0];
    half_high <= 8'b0000_0001 << mu_delay[1][4:2];
  end

  // half step of rnd by mu, 2^(mu - 1) or zero, added in the trees
  logic [30:0] half_next;
  logic [30:0] half;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      half_next[k] = half_low[(k + 1) % 4] & half_high[(k + 1) / 4];
    end
  end

  always_ff @(posedge clk) begin
    half <= half_next;
  end

  // booth digits of E, encoded in cycle 3, one copy for each tree, with sign
  // copies c4 to c7 for the upper half of each row in trees 0 to 3
  logic [1:0][7:0] e_one;
  logic [1:0][7:0] e_two;
  logic [1:0][7:0] e_negative;

  fde_booth_encode u_encode_i (
    .multiplier (err_i_delay[2]),
    .one        (e_one[0]),
    .two        (e_two[0]),
    .negative   (e_negative[0])
  );

  fde_booth_encode u_encode_q (
    .multiplier (err_q_delay[2]),
    .one        (e_one[1]),
    .two        (e_two[1]),
    .negative   (e_negative[1])
  );

  (* keep *) logic [1:0][7:0] e_one_c0;
  (* keep *) logic [1:0][7:0] e_one_c1;
  (* keep *) logic [1:0][7:0] e_one_c2;
  (* keep *) logic [1:0][7:0] e_one_c3;
  (* keep *) logic [1:0][7:0] e_two_c0;
  (* keep *) logic [1:0][7:0] e_two_c1;
  (* keep *) logic [1:0][7:0] e_two_c2;
  (* keep *) logic [1:0][7:0] e_two_c3;
  (* keep *) logic [1:0][7:0] e_negative_c0;
  (* keep *) logic [1:0][7:0] e_negative_c1;
  (* keep *) logic [1:0][7:0] e_negative_c2;
  (* keep *) logic [1:0][7:0] e_negative_c3;
  (* keep *) logic [1:0][7:0] e_negative_c4;
  (* keep *) logic [1:0][7:0] e_negative_c5;
  (* keep *) logic [1:0][7:0] e_negative_c6;
  (* keep *) logic [1:0][7:0] e_negative_c7;

  always_ff @(posedge clk) begin
    e_one_c0 <= e_one;
    e_one_c1 <= e_one;
    e_one_c2 <= e_one;
    e_one_c3 <= e_one;
    e_two_c0 <= e_two;
    e_two_c1 <= e_two;
    e_two_c2 <= e_two;
    e_two_c3 <= e_two;
    e_negative_c0 <= e_negative;
    e_negative_c1 <= e_negative;
    e_negative_c2 <= e_negative;
    e_negative_c3 <= e_negative;
    e_negative_c4 <= e_negative;
    e_negative_c5 <= e_negative;
    e_negative_c6 <= e_negative;
    e_negative_c7 <= e_negative;
  end

  // E conj(A) = (E_i A_i + E_q A_q, E_q A_i - E_i A_q), parts 0 and 1 for
  // A = own and parts 2 and 3 for A = W
  logic [3:0][TREE_WIDTH-1:0] rows_sum;
  logic [3:0][TREE_WIDTH-1:0] rows_carry;

  fde_multiply_sum #(
    .PRODUCTS   (2),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     (2'b00)
  ) u_sum_0 (
    .multiplicand  ({own_q_c0, own_i_c0}),
    .one           (e_one_c0),
    .two           (e_two_c0),
    .negative_low  (e_negative_c0),
    .negative_high (e_negative_c4),
    .addend        (TREE_WIDTH'(half)),
    .sum           (rows_sum[0]),
    .carry         (rows_carry[0])
  );

  fde_multiply_sum #(
    .PRODUCTS   (2),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     (2'b10)
  ) u_sum_1 (
    .multiplicand  ({own_q_c1, own_i_c1}),
    .one           ({e_one_c1[0], e_one_c1[1]}),
    .two           ({e_two_c1[0], e_two_c1[1]}),
    .negative_low  ({e_negative_c1[0], e_negative_c1[1]}),
    .negative_high ({e_negative_c5[0], e_negative_c5[1]}),
    .addend        (TREE_WIDTH'(half)),
    .sum           (rows_sum[1]),
    .carry         (rows_carry[1])
  );

  fde_multiply_sum #(
    .PRODUCTS   (2),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     (2'b00)
  ) u_sum_2 (
    .multiplicand  ({w_q_c0, w_i_c0}),
    .one           (e_one_c2),
    .two           (e_two_c2),
    .negative_low  (e_negative_c2),
    .negative_high (e_negative_c6),
    .addend        (TREE_WIDTH'(half)),
    .sum           (rows_sum[2]),
    .carry         (rows_carry[2])
  );

  fde_multiply_sum #(
    .PRODUCTS   (2),
    .TREE_WIDTH (TREE_WIDTH),
    .NEGATE     (2'b10)
  ) u_sum_3 (
    .multiplicand  ({w_q_c1, w_i_c1}),
    .one           ({e_one_c3[0], e_one_c3[1]}),
    .two           ({e_two_c3[0], e_two_c3[1]}),
    .negative_low  ({e_negative_c3[0], e_negative_c3[1]}),
    .negative_high ({e_negative_c7[0], e_negative_c7[1]}),
    .addend        (TREE_WIDTH'(half)),
    .sum           (rows_sum[3]),
    .carry         (rows_carry[3])
  );

  // carry-save rows, without the carry bit 0 that is always zero
  logic [3:0][TREE_WIDTH-1:0] sum;
  logic [3:0][TREE_WIDTH-1:1] carry;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      sum[part] <= rows_sum[part];
      carry[part] <= rows_carry[part][TREE_WIDTH-1:1];
    end
  end

  // carry-propagate add
  logic [3:0][TREE_WIDTH-1:0] total;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      total[part] <= sum[part] + {carry[part], 1'b0};
    end
  end

  // rounding masks, below[k] set for k < mu, from mu split in two parts
  logic [2:0]  below_low;
  logic [6:0]  below_high;
  logic [7:0]  equal_high;
  logic [30:0] below_next;
  logic [30:0] below;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      below_low[i] <= mu_delay[3][1:0] > 2'(i);
    end
    for (int j = 0; j < 7; j++) begin
      below_high[j] <= mu_delay[3][4:2] > 3'(j);
    end
    for (int j = 0; j < 8; j++) begin
      equal_high[j] <= mu_delay[3][4:2] == 3'(j);
    end
  end

  // bit k is set when the upper part of mu is above k / 4, or equal to it
  // with the lower part above k % 4
  always_comb begin
    for (int k = 0; k < 28; k++) begin
      below_next[k] = below_high[k/4] | (equal_high[k/4] & (k % 4 == 3 ? 1'b0 : below_low[k%4]));
    end
    for (int k = 28; k < 31; k++) begin
      below_next[k] = equal_high[7] & below_low[k-28];
    end
  end

  always_ff @(posedge clk) begin
    below <= below_next;
  end

  // old tap, cycle 6
  logic [63:0] tap_old_reg;

  always_ff @(posedge clk) begin
    tap_old_reg <= tap_old;
  end

  // shift by mu, round, add to the old tap and saturate
  logic [63:0] tap_result;

  for (genvar part = 0; part < 4; part++) begin : scale
    logic [TREE_WIDTH-1:0] value;
    logic [47:0]           extended;
    logic [31:0]           level_16;
    logic [23:0]           level_8;
    logic [19:0]           level_4;
    logic [17:0]           level_2;
    logic [16:0]           level_1;
    logic                  tie;
    logic                  beyond;

    // Each level is written as two and-terms with a shift copy and a hold
    // copy of mu, so that no inverter doubles the load on either. Copy c0
    // serves the lower half of the output bits of every level and copy c1 the
    // upper half.
    (* keep *) logic [4:0] shift_c0;
    (* keep *) logic [4:0] shift_c1;
    (* keep *) logic [4:0] hold_c0;
    (* keep *) logic [4:0] hold_c1;

    always_ff @(posedge clk) begin
      shift_c0 <= mu_delay[4];
      shift_c1 <= mu_delay[4];
      hold_c0 <= ~mu_delay[4];
      hold_c1 <= ~mu_delay[4];
    end

    assign value = total[part];
    assign extended = {{(48 - TREE_WIDTH){value[TREE_WIDTH-1]}}, value};

    always_comb begin
      for (int j = 0; j < 32; j++) begin
        if (j < 16) begin
          level_16[j] = (hold_c0[4] & value[j]) | (shift_c0[4] & extended[j+16]);
        end else begin
          level_16[j] = (hold_c1[4] & value[j]) | (shift_c1[4] & extended[j+16]);
        end
      end
      for (int j = 0; j < 24; j++) begin
        if (j < 12) begin
          level_8[j] = (hold_c0[3] & level_16[j]) | (shift_c0[3] & level_16[j+8]);
        end else begin
          level_8[j] = (hold_c1[3] & level_16[j]) | (shift_c1[3] & level_16[j+8]);
        end
      end
      for (int j = 0; j < 20; j++) begin
        if (j < 10) begin
          level_4[j] = (hold_c0[2] & level_8[j]) | (shift_c0[2] & level_8[j+4]);
        end else begin
          level_4[j] = (hold_c1[2] & level_8[j]) | (shift_c1[2] & level_8[j+4]);
        end
      end
      for (int j = 0; j < 18; j++) begin
        if (j < 9) begin
          level_2[j] = (hold_c0[1] & level_4[j]) | (shift_c0[1] & level_4[j+2]);
        end else begin
          level_2[j] = (hold_c1[1] & level_4[j]) | (shift_c1[1] & level_4[j+2]);
        end
      end
      for (int j = 0; j < 17; j++) begin
        if (j < 9) begin
          level_1[j] = (hold_c0[0] & level_2[j]) | (shift_c0[0] & level_2[j+1]);
        end else begin
          level_1[j] = (hold_c1[0] & level_2[j]) | (shift_c1[0] & level_2[j+1]);
        end
      end
    end

    // a tie leaves zeros in every bit shifted out, after the half step
    assign tie = below[0] & ~|(value[30:0] & below);

    // beyond 17 bits when two neighbours differ anywhere from bit 16 + mu up
    assign beyond = |((value[31:16] ^ value[32:17]) & ~below[15:0]);

    logic [16:0] step;
    logic        overflow;
    logic        sign;

    always_ff @(posedge clk) begin
      step <= {level_1[16:1], level_1[0] & ~tie};
      overflow <= beyond;
      sign <= value[TREE_WIDTH-1];
    end

    // A step beyond 17 bits saturates whatever the old tap, so the flag only
    // forces the two guard bits that the saturation looks at.
    logic [17:0] sum_part;
    logic [19:0] flagged;

    assign sum_part = 18'($signed(tap_old_reg[16*part +: 16])) + 18'($signed(step));
    assign flagged[19] = overflow ? sign : sum_part[17];
    assign flagged[18] = overflow ? ~sign : sum_part[17];
    assign flagged[17:0] = sum_part;

    fde_saturate #(
      .WIDTH (20)
    ) u_saturate (
      .value  (flagged),
      .result (tap_result[16*part +: 16])
    );
  end

  always_ff @(posedge clk) begin
    tap_new <= tap_result;
  end

endmodule
