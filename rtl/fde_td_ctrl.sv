module fde_td_ctrl #(
  parameter int CREDITS = 8,
  parameter int SYM_WIDTH = 84
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 init_done,

  input  logic                 td_valid,
  output logic                 td_ready,
  input  logic [63:0]          td_data,
  input  logic                 err_pop,
  input  logic                 sym_pop,

  output logic                 sample_valid,
  output logic [63:0]          sample,

  input  logic                 sym_in_valid,
  input  logic [SYM_WIDTH-1:0] sym_in_data,
  output logic                 sym_out_valid,
  output logic [SYM_WIDTH-1:0] sym_out_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // readiness: spacing and credits for the err_ and sym_ queues
  logic                   ready_q;
  logic                   accept;
  logic [CREDIT_BITS-1:0] err_credit;
  logic [CREDIT_BITS-1:0] sym_credit;
  logic [CREDIT_BITS-1:0] err_credit_next;
  logic [CREDIT_BITS-1:0] sym_credit_next;

  assign td_ready = ready_q;
  assign accept = td_valid & td_ready;
  assign err_credit_next = err_credit - CREDIT_BITS'(accept) + CREDIT_BITS'(err_pop);
  assign sym_credit_next = sym_credit - CREDIT_BITS'(accept) + CREDIT_BITS'(sym_pop);

  always_ff @(posedge clk)
    if (rst) begin
      err_credit <= CREDIT_BITS'(CREDITS);
      sym_credit <= CREDIT_BITS'(CREDITS);
    end else begin
      err_credit <= err_credit_next;
      sym_credit <= sym_credit_next;
    end

  always_ff @(posedge clk)
    if (rst | ~rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= init_done & ~accept & ~sample_valid
                 & (err_credit_next != '0) & (sym_credit_next != '0);

  // port registers
  always_ff @(posedge clk)
    sample <= td_data;

  always_ff @(posedge clk)
    if (rst)
      sample_valid <= 1'b0;
    else
      sample_valid <= accept;

  // symbols toward the east edge
  logic                 sym_mid_valid;
  logic [SYM_WIDTH-1:0] sym_mid_data;

  // symbol stage clocks, open as a symbol moves on and during reset
  logic sym_mid_clk;
  logic sym_out_clk;

  fde_clock_gate u_sym_mid_gate (
    .clk     (clk),
    .enable  (rst | sym_in_valid),
    .test_en (scan_en),
    .gclk    (sym_mid_clk)
  );

  fde_clock_gate u_sym_out_gate (
    .clk     (clk),
    .enable  (rst | sym_mid_valid),
    .test_en (scan_en),
    .gclk    (sym_out_clk)
  );

  always_ff @(posedge sym_mid_clk)
    sym_mid_data <= sym_in_data;

  always_ff @(posedge sym_out_clk)
    sym_out_data <= sym_mid_data;

  always_ff @(posedge clk)
    if (rst) begin
      sym_mid_valid <= 1'b0;
      sym_out_valid <= 1'b0;
    end else begin
      sym_mid_valid <= sym_in_valid;
      sym_out_valid <= sym_mid_valid;
    end

endmodule
