`timescale 1ns/1ps

module fde_protocol #(
  parameter int INIT_CYCLES = 132,
  parameter int TD_CAUSE_WINDOW = 32,
  parameter int BIN_CAUSE_WINDOW = 64
) (
  input logic clk,
  input logic rst_n,
  input logic bin_valid,
  input logic bin_ready,
  input logic td_valid,
  input logic td_ready,
  input logic ebin_valid,
  input logic ebin_ready,
  input logic eq_valid,
  input logic eq_ready,
  input logic [70:0] eq_payload,
  input logic err_valid,
  input logic err_ready,
  input logic [63:0] err_payload,
  input logic sym_valid,
  input logic sym_ready,
  input logic [83:0] sym_payload,
  output int errors
);

  longint cycle = 0;
  longint reset_cycle = -1;
  longint release_cycle = -1;
  bit in_reset = 0;
  longint last_td_accept = -1000;
  longint last_eq_low = -1000;
  longint last_sink_low = -1000;
  bit previous_judged = 0;
  logic [2:0] previous_waiting = 0;
  logic [70:0] previous_eq = 0;
  logic [63:0] previous_err = 0;
  logic [83:0] previous_sym = 0;

  initial errors = 0;

  function automatic void flag(string text);
    errors++;
    if (errors <= 20) $display("PROTOCOL %0d: %s", cycle, text);
  endfunction

  always @(posedge clk) begin
    bit acted;
    bit init_window;
    bit after_init;
    bit judged;
    cycle = cycle + 1;

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_cycle = cycle;
      end
    end else if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
    end

    acted = reset_cycle >= 0 && cycle >= reset_cycle + 1;
    init_window = acted && (in_reset || cycle < release_cycle + INIT_CYCLES);
    after_init = acted && !in_reset && cycle >= release_cycle + INIT_CYCLES;
    judged = reset_cycle >= 0 && cycle >= reset_cycle + 2;

    // no x once reset has acted
    if (acted && $isunknown({bin_ready, td_ready, ebin_ready})) flag("ready is unknown");
    if (judged && $isunknown({eq_valid, err_valid, sym_valid})) flag("output valid is unknown");

    // reset and tap initialization
    if (init_window && (bin_ready || td_ready || ebin_ready))
      flag($sformatf("ready high during reset or initialization (bin %b td %b ebin %b)", bin_ready, td_ready, ebin_ready));
    if (judged && (in_reset || cycle < release_cycle + INIT_CYCLES) && (eq_valid || err_valid || sym_valid))
      flag($sformatf("output valid during reset or initialization (eq %b err %b sym %b)", eq_valid, err_valid, sym_valid));
    if (after_init && ebin_ready !== 1'b1) flag("ebin_ready low after initialization");

    // outputs hold until taken
    if (judged && !in_reset && previous_judged) begin
      if (previous_waiting[0] && (eq_valid !== 1'b1 || eq_payload !== previous_eq)) flag("eq_ changed before it was taken");
      if (previous_waiting[1] && (err_valid !== 1'b1 || err_payload !== previous_err)) flag("err_ changed before it was taken");
      if (previous_waiting[2] && (sym_valid !== 1'b1 || sym_payload !== previous_sym)) flag("sym_ changed before it was taken");
    end

    // sample spacing and the causes td_ready may wait on
    if (after_init) begin
      if (cycle <= last_td_accept + 2 && td_ready) flag("td_ready high within two cycles of an accepted sample");
      if (!td_ready && cycle > last_td_accept + 2 && cycle > last_sink_low + TD_CAUSE_WINDOW)
        flag($sformatf("td_ready low with err_ready and sym_ready high for %0d cycles", TD_CAUSE_WINDOW));
      if (!bin_ready && cycle > last_eq_low + BIN_CAUSE_WINDOW)
        flag($sformatf("bin_ready low with eq_ready high for %0d cycles", BIN_CAUSE_WINDOW));
    end

    if (td_valid && td_ready && !in_reset) last_td_accept = cycle;
    if (!eq_ready) last_eq_low = cycle;
    if (!err_ready || !sym_ready) last_sink_low = cycle;
    if (in_reset) begin
      last_td_accept = -1000;
      last_eq_low = cycle;
      last_sink_low = cycle;
    end

    previous_judged = judged && !in_reset;
    previous_waiting = {sym_valid === 1'b1 && !sym_ready, err_valid === 1'b1 && !err_ready, eq_valid === 1'b1 && !eq_ready};
    previous_eq = eq_payload;
    previous_err = err_payload;
    previous_sym = sym_payload;
  end

endmodule
