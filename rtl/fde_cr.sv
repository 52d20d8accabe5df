module fde_cr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  output logic        sym_valid,
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic [4:0]  k_i,
  output logic [4:0]  k_q,
  output logic        dec_valid,
  output logic [4:0]  dec_k_i,
  output logic [4:0]  dec_k_q,
  output logic [15:0] dec_c,
  output logic [15:0] dec_s,
  output logic [15:0] dec_y_i,
  output logic [15:0] dec_y_q,
  output logic [23:0] theta,
  output logic [23:0] freq
);

  // shift of a value already biased by half a step, ties to even
  function automatic logic [21:0] round_even(input logic [22:0] biased, input logic [4:0] shift);
    logic [21:0] shifted;
    logic [22:0] below;
    logic        tie;

    shifted = 22'($signed(biased) >>> shift);
    below = biased & ((23'd1 << shift) - 23'd1);
    tie = (shift != 5'd0) && (below == 23'd0);
    if (shift > 5'd21) begin
      return '0;
    end
    return {shifted[21:1], shifted[0] & ~tie};
  endfunction

  // half of the rounding step
  function automatic logic [22:0] half_step(input logic [4:0] shift);
    if (shift == 5'd0 || shift > 5'd21) begin
      return '0;
    end
    return 23'd1 << (shift - 5'd1);
  endfunction

  // rnd(value, 14) and saturation to 16 bits, from the upper sum bits and a sticky bit
  function automatic logic [15:0] round_saturate(input logic [18:0] upper, input logic sticky);
    logic [17:0] quotient;
    logic        increment;
    logic [18:0] rounded;

    quotient = upper[18:1];
    increment = upper[0] & (sticky | quotient[0]);
    rounded = 19'($signed(quotient)) + 19'(increment);
    if ($signed(rounded) > 19'sd32767) begin
      return 16'h7fff;
    end
    if ($signed(rounded) < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // decision index from floor(z / 1024), clamped to -16..15
  function automatic logic [4:0] decide(input logic [5:0] level);
    if (level[5] != level[4]) begin
      return {level[5], {4{~level[5]}}};
    end
    return level[4:0];
  endfunction

  // valid bits, stage_valid[n] high in cycle t+n
  logic [8:2] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], in_valid};
    end
  end

  // stage clocks
  // Samples are at least three cycles apart, so each pipeline stage is clocked
  // only in the cycle in which its sample moves on, and during reset.
  logic [7:1] stage_clk;
  logic [7:1] stage_load;

  assign stage_load = {stage_valid[7:2], in_valid};

  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage
    fde_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // table at the phase of the cycle before acceptance
  logic [15:0] table_c;
  logic [15:0] table_s;

  fde_sincos u_sincos (
    .clk  (clk),
    .addr (theta[23:14]),
    .c    (table_c),
    .s    (table_s)
  );

  // derotator, compression
  logic [1:0][31:0] derotate_i;
  logic [1:0][31:0] derotate_q;

  fde_product_sum_csa #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .OUT_WIDTH          (32),
    .SUBTRACT           (1'b0)
  ) u_derotate_i (
    .multiplicand_0 (in_i),
    .multiplier_0   (table_c),
    .multiplicand_1 (in_q),
    .multiplier_1   (table_s),
    .rows           (derotate_i)
  );

  fde_product_sum_csa #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .OUT_WIDTH          (32),
    .SUBTRACT           (1'b1)
  ) u_derotate_q (
    .multiplicand_0 (in_q),
    .multiplier_0   (table_c),
    .multiplicand_1 (in_i),
    .multiplier_1   (table_s),
    .rows           (derotate_q)
  );

  logic [1:0][31:0] rows_i;
  logic [1:0][31:0] rows_q;

  always_ff @(posedge stage_clk[1]) begin
    rows_i <= derotate_i;
    rows_q <= derotate_q;
  end

  // derotator, carry-propagate add
  logic [31:0] product_i;
  logic [31:0] product_q;
  logic [18:0] upper_i;
  logic [18:0] upper_q;
  logic        sticky_i;
  logic        sticky_q;

  assign product_i = rows_i[0] + rows_i[1];
  assign product_q = rows_q[0] + rows_q[1];

  always_ff @(posedge stage_clk[2]) begin
    upper_i <= product_i[31:13];
    upper_q <= product_q[31:13];
    sticky_i <= |product_i[12:0];
    sticky_q <= |product_q[12:0];
  end

  // derotator, round and saturate
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  always_ff @(posedge stage_clk[3]) begin
    rounded_i <= round_saturate(upper_i, sticky_i);
    rounded_q <= round_saturate(upper_q, sticky_q);
  end

  // symbol and decision, with a copy of the decision for the error path
  (* keep *) logic [4:0] dec_k_i_c0;
  (* keep *) logic [4:0] dec_k_q_c0;

  always_ff @(posedge stage_clk[4]) begin
    z_i <= rounded_i;
    z_q <= rounded_q;
    k_i <= decide(rounded_i[15:10]);
    k_q <= decide(rounded_q[15:10]);
    dec_k_i_c0 <= decide(rounded_i[15:10]);
    dec_k_q_c0 <= decide(rounded_q[15:10]);
  end

  assign dec_k_i = dec_k_i_c0;
  assign dec_k_q = dec_k_q_c0;

  assign sym_valid = stage_valid[5];
  assign dec_valid = stage_valid[5];

  // Sample and rotation are held instead of piped. Each hold register keeps its
  // value for three cycles, which is enough because samples are at least three
  // cycles apart.
  logic [15:0] hold_y_i;
  logic [15:0] hold_y_q;
  logic [15:0] hold_c;
  logic [15:0] hold_s;

  always_ff @(posedge stage_clk[1]) begin
    if (in_valid) begin
      hold_y_i <= in_i;
      hold_y_q <= in_q;
      hold_c <= table_c;
      hold_s <= table_s;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    if (stage_valid[4]) begin
      dec_y_i <= hold_y_i;
      dec_y_q <= hold_y_q;
      dec_c <= hold_c;
      dec_s <= hold_s;
    end
  end

  // phase detector, compression
  logic [1:0][22:0] detect;

  fde_product_sum_csa #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (6),
    .OUT_WIDTH          (23),
    .SUBTRACT           (1'b1)
  ) u_detect (
    .multiplicand_0 (z_q),
    .multiplier_0   ({k_i, 1'b1}),
    .multiplicand_1 (z_i),
    .multiplier_1   ({k_q, 1'b1}),
    .rows           (detect)
  );

  logic [1:0][22:0] detect_rows;

  always_ff @(posedge stage_clk[5]) begin
    detect_rows <= detect;
  end

  // The gains are registered twice, so that the bias and the shift of one
  // sample use the same value when CR_GAIN changes between them.
  logic [4:0] gain_p;
  logic [4:0] gain_i;
  logic [4:0] shift_p;
  logic [4:0] shift_i;

  always_ff @(posedge clk) begin
    gain_p <= kp;
    gain_i <= ki;
    shift_p <= gain_p;
    shift_i <= gain_i;
  end

  // The detector output is added to half of the rounding step here, so the next
  // stage needs only a shift. A tie then shows as zeros below the shift and is
  // rounded to even by clearing the lowest result bit. The detector stays below
  // 2^21 in magnitude, so a shift of 22 or more always gives zero.
  logic [22:0] biased_p;
  logic [22:0] biased_i;

  always_ff @(posedge stage_clk[6]) begin
    biased_p <= detect_rows[0] + detect_rows[1] + half_step(gain_p);
    biased_i <= detect_rows[0] + detect_rows[1] + half_step(gain_i);
  end

  // loop terms
  logic [21:0] proportional_term;
  logic [21:0] integral_term;

  always_ff @(posedge stage_clk[7]) begin
    proportional_term <= round_even(biased_p, shift_p);
    integral_term <= round_even(biased_i, shift_i);
  end

  // phase and frequency registers
  logic [23:0] phase_advance;
  logic [23:0] phase_correction;
  logic [24:0] freq_sum;
  logic [23:0] freq_next;

  assign phase_advance = in_valid ? freq : 24'd0;
  assign phase_correction = stage_valid[8] ? 24'($signed(proportional_term)) : 24'd0;
  assign freq_sum = 25'($signed(freq)) + 25'($signed(integral_term));

  always_comb begin
    freq_next = freq_sum[23:0];
    if (freq_sum[24] != freq_sum[23]) begin
      freq_next = {freq_sum[24], {23{~freq_sum[24]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      theta <= '0;
      freq <= '0;
    end else begin
      theta <= theta + phase_advance + phase_correction;
      if (stage_valid[8]) begin
        freq <= freq_next;
      end
    end
  end

endmodule
