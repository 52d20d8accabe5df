`timescale 1ns/1ps

module fde_reset_x_tb;

  // the power-up reset has the shortest allowed length, the second one starts with the readies high
  localparam int FIRST_RESET = 0;
  localparam int FIRST_LENGTH = 4;
  localparam int SECOND_RESET = 160;
  localparam int SECOND_LENGTH = 6;
  localparam int FIRST_TRANSFER = 132;
  localparam int LAST_CYCLE = SECOND_RESET + SECOND_LENGTH + FIRST_TRANSFER + 16;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic bin_valid;
  wire bin_ready;
  logic bin_last;
  logic bin_cfg;
  logic [15:0] bin_x_i;
  logic [15:0] bin_x_q;
  logic [15:0] bin_y_i;
  logic [15:0] bin_y_q;

  wire eq_valid;
  logic eq_ready;
  wire eq_last;
  wire eq_cfg;
  wire [3:0] eq_block;
  wire [15:0] eq_x_i;
  wire [15:0] eq_x_q;
  wire [15:0] eq_y_i;
  wire [15:0] eq_y_q;

  logic td_valid;
  wire td_ready;
  logic [15:0] td_x_i;
  logic [15:0] td_x_q;
  logic [15:0] td_y_i;
  logic [15:0] td_y_q;

  wire err_valid;
  logic err_ready;
  wire [15:0] err_x_i;
  wire [15:0] err_x_q;
  wire [15:0] err_y_i;
  wire [15:0] err_y_q;

  logic ebin_valid;
  wire ebin_ready;
  logic ebin_last;
  logic [3:0] ebin_block;
  logic [15:0] ebin_x_i;
  logic [15:0] ebin_x_q;
  logic [15:0] ebin_y_i;
  logic [15:0] ebin_y_q;

  wire sym_valid;
  logic sym_ready;
  wire [15:0] sym_x_i;
  wire [15:0] sym_x_q;
  wire [15:0] sym_y_i;
  wire [15:0] sym_y_q;
  wire [9:0] sym_x_dec;
  wire [9:0] sym_y_dec;

  fde dut (.*);

  always #0.5 clk = ~clk;

  // stimulus
  int cycle = 0;

  function automatic logic in_reset(int number);
    return (number >= FIRST_RESET && number < FIRST_RESET + FIRST_LENGTH)
        || (number >= SECOND_RESET && number < SECOND_RESET + SECOND_LENGTH);
  endfunction

  task automatic drive_inputs(logic level);
    scan_en <= level;
    scan_in <= {16{level}};
    bin_valid <= level;
    bin_last <= level;
    bin_cfg <= level;
    {bin_x_i, bin_x_q, bin_y_i, bin_y_q} <= {64{level}};
    eq_ready <= level;
    td_valid <= level;
    {td_x_i, td_x_q, td_y_i, td_y_q} <= {64{level}};
    err_ready <= level;
    ebin_valid <= level;
    ebin_last <= level;
    ebin_block <= {4{level}};
    {ebin_x_i, ebin_x_q, ebin_y_i, ebin_y_q} <= {64{level}};
    sym_ready <= level;
  endtask

  initial begin
    rst_n <= 1'b0;
    drive_inputs(1'bx);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !in_reset(cycle + 1);
    drive_inputs(in_reset(cycle + 1) ? 1'bx : 1'b0);
  end

  // expected outputs
  // a ready is high from h + 132 on, where h is the first cycle with rst_n high, and
  // stays high in the first cycle of the next reset
  function automatic logic ready_expected(int number);
    return (number >= FIRST_RESET + FIRST_LENGTH + FIRST_TRANSFER && number <= SECOND_RESET)
        || number >= SECOND_RESET + SECOND_LENGTH + FIRST_TRANSFER;
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_known(string name, logic [15:0] value, int bits = 1);
    if ($isunknown(value))
      fail($sformatf("%s is %s", name, bits == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value)));
  endtask

  task automatic check_ready(string name, logic value);
    if ($isunknown(value))
      fail($sformatf("%s is %b", name, value));
    else if (value !== ready_expected(cycle))
      fail($sformatf("%s is %b, expected %b", name, value, ready_expected(cycle)));
  endtask

  task automatic check_idle(string name, logic value);
    if (value !== 1'b0)
      fail($sformatf("%s is %b, expected 0", name, value));
  endtask

  // checks in the middle of each cycle, from the second cycle of reset on
  always @(negedge clk)
    if (cycle > FIRST_RESET) begin
      check_ready("bin_ready", bin_ready);
      check_ready("td_ready", td_ready);
      check_ready("ebin_ready", ebin_ready);
      check_idle("eq_valid", eq_valid);
      check_idle("err_valid", err_valid);
      check_idle("sym_valid", sym_valid);
      check_known("eq_cfg", eq_cfg);
      check_known("eq_last", eq_last);
      check_known("scan_out", scan_out, 16);
    end

  always @(negedge clk)
    if (cycle == LAST_CYCLE) begin
      if (errors == 0)
        $display("reset-x: pass, cycles 1 to %0d, resets in cycles %0d and %0d",
                 LAST_CYCLE, FIRST_RESET, SECOND_RESET);
      else
        $fatal(1, "reset-x: fail, %0d errors, the first %0d shown", errors, MAX_ERRORS);
      $finish;
    end

endmodule
