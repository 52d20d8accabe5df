`timescale 1ns/1ps

module fde_scan_tb;
  localparam int CHAINS = 16;
  localparam int LEAD = 112;
  localparam int TAIL = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic bin_valid = 1'b0;
  logic bin_last = 1'b0;
  logic bin_cfg = 1'b0;
  logic [15:0] bin_x_i = '0;
  logic [15:0] bin_x_q = '0;
  logic [15:0] bin_y_i = '0;
  logic [15:0] bin_y_q = '0;
  logic eq_ready = 1'b0;
  logic td_valid = 1'b0;
  logic [15:0] td_x_i = '0;
  logic [15:0] td_x_q = '0;
  logic [15:0] td_y_i = '0;
  logic [15:0] td_y_q = '0;
  logic err_ready = 1'b0;
  logic ebin_valid = 1'b0;
  logic ebin_last = 1'b0;
  logic [3:0] ebin_block = '0;
  logic [15:0] ebin_x_i = '0;
  logic [15:0] ebin_x_q = '0;
  logic [15:0] ebin_y_i = '0;
  logic [15:0] ebin_y_q = '0;
  logic sym_ready = 1'b0;

  wire bin_ready;
  wire eq_valid;
  wire eq_last;
  wire eq_cfg;
  wire [3:0] eq_block;
  wire [15:0] eq_x_i;
  wire [15:0] eq_x_q;
  wire [15:0] eq_y_i;
  wire [15:0] eq_y_q;
  wire td_ready;
  wire err_valid;
  wire [15:0] err_x_i;
  wire [15:0] err_x_q;
  wire [15:0] err_y_i;
  wire [15:0] err_y_q;
  wire ebin_ready;
  wire sym_valid;
  wire [15:0] sym_x_i;
  wire [15:0] sym_x_q;
  wire [15:0] sym_y_i;
  wire [15:0] sym_y_q;
  wire [9:0] sym_x_dec;
  wire [9:0] sym_y_dec;

  fde dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_last(bin_last), .bin_cfg(bin_cfg),
    .bin_x_i(bin_x_i), .bin_x_q(bin_x_q), .bin_y_i(bin_y_i), .bin_y_q(bin_y_q),
    .eq_valid(eq_valid), .eq_ready(eq_ready), .eq_last(eq_last), .eq_cfg(eq_cfg), .eq_block(eq_block),
    .eq_x_i(eq_x_i), .eq_x_q(eq_x_q), .eq_y_i(eq_y_i), .eq_y_q(eq_y_q),
    .td_valid(td_valid), .td_ready(td_ready),
    .td_x_i(td_x_i), .td_x_q(td_x_q), .td_y_i(td_y_i), .td_y_q(td_y_q),
    .err_valid(err_valid), .err_ready(err_ready),
    .err_x_i(err_x_i), .err_x_q(err_x_q), .err_y_i(err_y_i), .err_y_q(err_y_q),
    .ebin_valid(ebin_valid), .ebin_ready(ebin_ready), .ebin_last(ebin_last), .ebin_block(ebin_block),
    .ebin_x_i(ebin_x_i), .ebin_x_q(ebin_x_q), .ebin_y_i(ebin_y_i), .ebin_y_q(ebin_y_q),
    .sym_valid(sym_valid), .sym_ready(sym_ready),
    .sym_x_i(sym_x_i), .sym_x_q(sym_x_q), .sym_y_i(sym_y_i), .sym_y_q(sym_y_q),
    .sym_x_dec(sym_x_dec), .sym_y_dec(sym_y_dec)
  );

  logic [15:0] length_table[CHAINS];
  int length[CHAINS];
  int longest;
  int total;
  bit stream[CHAINS][];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  real half_period_ns = 2.5;

  // alternating bits, then a walking one at a place of its own in each chain, then random bits
  function automatic void make_stream(int chain);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9e37_79b9);
    stream[chain] = new[total];
    for (int n = 0; n < total; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (n < 48) stream[chain][n] = 1'(n ^ chain);
      else if (n < LEAD) stream[chain][n] = n - 48 == 3 * chain + 1;
      else stream[chain][n] = state[0];
    end
  endfunction

  initial begin
    string lengths_file;
    real period_ns;
    int failures;

    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "scan: no +lengths=FILE");
    if ($value$plusargs("period_ns=%f", period_ns)) half_period_ns = period_ns / 2.0;
    foreach (length_table[c]) length_table[c] = 'x;
    $readmemh(lengths_file, length_table);
    longest = 0;
    foreach (length_table[c]) begin
      if ($isunknown(length_table[c]) || length_table[c] == 0) $fatal(1, "scan: no length for chain %0d in %s", c, lengths_file);
      length[c] = length_table[c];
      if (length[c] > longest) longest = length[c];
    end
    total = longest + LEAD + TAIL;
    foreach (length[c]) begin
      make_stream(c);
      checked[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // after the edge of cycle n the last flop of a chain holds the bit shifted in at n - length + 1,
    // inverted once by every flop on the way
    for (int n = 0; n < total; n++) begin
      foreach (scan_in[c]) scan_in[c] = stream[c][n];
      #(half_period_ns);
      clk = 1'b1;
      #(half_period_ns);
      clk = 1'b0;
      foreach (length[c]) begin
        int k;
        k = n - length[c] + 1;
        if (k < 0) continue;
        checked[c]++;
        if (scan_out[c] !== (stream[c][k] ^ length[c][0])) begin
          mismatches[c]++;
          if (first_mismatch[c] < 0) first_mismatch[c] = n;
        end
      end
    end

    failures = 0;
    foreach (length[c]) begin
      $display("scan: chain %0d length %0d: %0d bits checked, %0d mismatches%s", c, length[c], checked[c], mismatches[c],
               mismatches[c] > 0 ? $sformatf(", first after shift %0d", first_mismatch[c]) : "");
      if (mismatches[c] > 0 || checked[c] < LEAD + TAIL) failures++;
    end
    if (failures > 0) begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan chains failed");
    end
    $display("scan: pass, %0d chains, %0d shifts", CHAINS, total);
    $finish;
  end

endmodule
