module fde_err_form (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [4:0]  dec_k_i,
  input  logic [4:0]  dec_k_q,
  input  logic [15:0] dec_c,
  input  logic [15:0] dec_s,
  input  logic [15:0] dec_y_i,
  input  logic [15:0] dec_y_q,
  output logic        e_valid,
  output logic [15:0] e_i,
  output logic [15:0] e_q
);

  // sat(rnd(value, 5) - sample)
  function automatic logic [15:0] error_value(input logic [21:0] value, input logic [15:0] sample);
    logic [16:0] quotient;
    logic        increment;
    logic [18:0] difference;

    quotient = value[21:5];
    increment = value[4] & ((|value[3:0]) | quotient[0]);
    difference = 19'($signed(quotient)) - 19'($signed(sample)) + 19'(increment);
    if ($signed(difference) > 19'sd32767) begin
      return 16'h7fff;
    end
    if ($signed(difference) < -19'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  logic [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], dec_valid};
    end
  end

  assign e_valid = stage_valid[2];

  // stage clocks, open in the cycle in which a decision moves on and during reset
  logic [2:0] stage_clk;
  logic [2:0] stage_load;

  assign stage_load = {stage_valid[1:0], dec_valid};

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    fde_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // decision times rotation, compression
  logic [1:0][21:0] level_i_rows;
  logic [1:0][21:0] level_q_rows;

  fde_product_sum_csa #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (6),
    .OUT_WIDTH          (22),
    .SUBTRACT           (1'b1)
  ) u_level_i (
    .multiplicand_0 (dec_c),
    .multiplier_0   ({dec_k_i, 1'b1}),
    .multiplicand_1 (dec_s),
    .multiplier_1   ({dec_k_q, 1'b1}),
    .rows           (level_i_rows)
  );

  fde_product_sum_csa #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (6),
    .OUT_WIDTH          (22),
    .SUBTRACT           (1'b0)
  ) u_level_q (
    .multiplicand_0 (dec_s),
    .multiplier_0   ({dec_k_i, 1'b1}),
    .multiplicand_1 (dec_c),
    .multiplier_1   ({dec_k_q, 1'b1}),
    .rows           (level_q_rows)
  );

  logic [1:0][21:0] rows_i;
  logic [1:0][21:0] rows_q;

  always_ff @(posedge stage_clk[0]) begin
    rows_i <= level_i_rows;
    rows_q <= level_q_rows;
  end

  // The sample is held for three cycles, which is enough because decisions
  // are at least three cycles apart.
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_ff @(posedge stage_clk[0]) begin
    if (dec_valid) begin
      sample_i <= dec_y_i;
      sample_q <= dec_y_q;
    end
  end

  // carry-propagate add
  logic [21:0] level_i;
  logic [21:0] level_q;

  always_ff @(posedge stage_clk[1]) begin
    level_i <= rows_i[0] + rows_i[1];
    level_q <= rows_q[0] + rows_q[1];
  end

  // round, subtract and saturate
  always_ff @(posedge stage_clk[2]) begin
    e_i <= error_value(level_i, sample_i);
    e_q <= error_value(level_q, sample_q);
  end

endmodule
