`timescale 1ns/1ps

module fde_tb;
  import fde_math_pkg::*;
  import fde_ref_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic bin_valid = 1'b0;
  wire bin_ready;
  logic bin_last = 1'b0;
  logic bin_cfg = 1'b0;
  logic [15:0] bin_x_i = '0;
  logic [15:0] bin_x_q = '0;
  logic [15:0] bin_y_i = '0;
  logic [15:0] bin_y_q = '0;

  wire eq_valid;
  logic eq_ready = 1'b1;
  wire eq_last;
  wire eq_cfg;
  wire [3:0] eq_block;
  wire [15:0] eq_x_i;
  wire [15:0] eq_x_q;
  wire [15:0] eq_y_i;
  wire [15:0] eq_y_q;

  logic td_valid = 1'b0;
  wire td_ready;
  logic [15:0] td_x_i = '0;
  logic [15:0] td_x_q = '0;
  logic [15:0] td_y_i = '0;
  logic [15:0] td_y_q = '0;

  wire err_valid;
  logic err_ready = 1'b1;
  wire [15:0] err_x_i;
  wire [15:0] err_x_q;
  wire [15:0] err_y_i;
  wire [15:0] err_y_q;

  logic ebin_valid = 1'b0;
  wire ebin_ready;
  logic ebin_last = 1'b0;
  logic [3:0] ebin_block = '0;
  logic [15:0] ebin_x_i = '0;
  logic [15:0] ebin_x_q = '0;
  logic [15:0] ebin_y_i = '0;
  logic [15:0] ebin_y_q = '0;

  wire sym_valid;
  logic sym_ready = 1'b1;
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

  int protocol_errors;

  fde_protocol protocol (
    .clk(clk), .rst_n(rst_n),
    .bin_valid(bin_valid), .bin_ready(bin_ready),
    .td_valid(td_valid), .td_ready(td_ready),
    .ebin_valid(ebin_valid), .ebin_ready(ebin_ready),
    .eq_valid(eq_valid), .eq_ready(eq_ready),
    .eq_payload({eq_last, eq_cfg, eq_block, eq_y_q, eq_y_i, eq_x_q, eq_x_i, 1'b0}),
    .err_valid(err_valid), .err_ready(err_ready),
    .err_payload({err_y_q, err_y_i, err_x_q, err_x_i}),
    .sym_valid(sym_valid), .sym_ready(sym_ready),
    .sym_payload({sym_y_dec, sym_x_dec, sym_y_q, sym_y_i, sym_x_q, sym_x_i}),
    .errors(protocol_errors)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.667;
  longint cycle = 0;
  longint cycle_limit = 20000;
  int failures = 0;
  bit concluded = 0;
  fde_ref model;
  event monitor_done;

  bit in_reset = 0;
  longint reset_cycle = -1;
  longint release_cycle = -1;
  int reset_count = 0;
  longint last_progress = 0;

  // stimulus state
  typedef struct {
    bit cfg;
    int last_mode;
    logic [63:0] data;
    longint at;
  } bin_item_t;

  typedef struct {
    logic [63:0] data;
    int gap;
    int probe;
    longint at;
  } td_item_t;

  typedef struct {
    logic [63:0] data;
    logic [3:0] block;
    int last_mode;
    int gap;
    longint at;
  } ebin_item_t;

  localparam int LAST_AUTO = 0;
  localparam int LAST_LOW = 1;
  localparam int LAST_HIGH = 2;

  localparam int SAMPLE_RANDOM = 0;
  localparam int SAMPLE_CONSTELLATION = 1;
  localparam int SAMPLE_FULL_SCALE = 2;

  bin_item_t bin_queue[$];
  bin_item_t bin_current;
  bit bin_presenting = 0;
  bit bin_auto = 0;
  int bin_rate = 100;
  int bin_amplitude = 12000;
  bit bin_full_scale = 0;
  int bin_source_slot = 0;

  td_item_t td_queue[$];
  td_item_t td_current;
  bit td_presenting = 0;
  bit td_auto = 0;
  int td_gap_min = 4;
  int td_gap_max = 4;
  int td_gap_next = 4;
  int sample_mode = SAMPLE_RANDOM;
  int sample_rotation[2] = '{0, 0};
  int sample_rotation_step[2] = '{0, 0};
  longint td_last_accept = -1000;

  ebin_item_t ebin_queue[$];
  ebin_item_t ebin_current;
  bit ebin_presenting = 0;
  int ebin_source_word = 0;
  longint ebin_last_accept = -1000;
  int error_amplitude = 300;

  int eq_ready_pct = 100;
  int err_ready_pct = 100;
  int sym_ready_pct = 100;
  bit eq_hold_on_td = 0;
  longint eq_low_until = 0;

  // bookkeeping seen by the tests
  longint slot_total = 0;
  longint slots_accepted = 0;
  longint commands_accepted = 0;
  longint samples_accepted = 0;
  longint words_accepted = 0;
  longint first_slot_cycle = -1;
  longint first_sample_cycle = -1;
  longint first_word_cycle = -1;
  longint bin_stall_cycles = 0;
  longint close_samples = 0;

  // figures
  bit measure = 0;
  longint block_start_cycle = -1;
  int cycles_per_block = 0;
  int error_path_cycles = 0;
  longint err_head_seen = -1;
  int probe_result[32];
  sym_expect_t probe_first[32];

  // model vectors
  localparam int VECTOR_ROWS = 12288;
  bit vector_active = 0;
  logic [71:0] vector_eq[VECTOR_ROWS];
  logic [63:0] vector_err[VECTOR_ROWS];
  logic [83:0] vector_sym[VECTOR_ROWS];
  int vector_count[7];
  int eq_row = 0;
  int err_row = 0;
  int sym_row = 0;
  logic [63:0] readback[$];

  // background error blocks
  bit return_on = 0;
  int return_age = 2;
  int return_index = 64;

  logic [63:0] prng = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] random64();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng;
  endfunction

  function automatic int random_range(int low, int high);
    logic [63:0] span;
    span = 64'(longint'(high) - longint'(low) + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit percent(int chance);
    return random_range(0, 99) < chance;
  endfunction

  function automatic void fail(string text, bit shown = 0);
    failures++;
    if (failures <= 200 || shown) $display("MISMATCH %0d: %s", cycle, text);
  endfunction

  // command words
  function automatic logic [63:0] reg_write(int address, logic [31:0] value);
    return {4'd1, 4'd0, 8'(address), 16'd0, value};
  endfunction

  function automatic logic [63:0] reg_read(int address);
    return {4'd2, 4'd0, 8'(address), 16'd0, 32'd0};
  endfunction

  function automatic logic [63:0] tap_write(int lane, int bin, logic [31:0] value);
    return {4'd3, 3'd0, 1'(lane), 1'b0, 7'(bin), 16'd0, value};
  endfunction

  function automatic logic [63:0] tap_read(int lane, int half, int bin);
    return {4'd4, 2'd0, 1'(half), 1'(lane), 1'b0, 7'(bin), 16'd0, 32'd0};
  endfunction

  function automatic logic [31:0] control_word(bit freeze, int mu);
    return {19'd0, 5'(mu), 7'd0, freeze};
  endfunction

  function automatic logic [31:0] gain_word(int kp, int ki);
    return {19'd0, 5'(ki), 3'd0, 5'(kp)};
  endfunction

  function automatic logic [15:0] full_scale_value();
    case (random_range(0, 3))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h8001;
      default: return 16'(random_range(-32768, 32767));
    endcase
  endfunction

  function automatic logic [63:0] random_bin();
    logic [63:0] data;
    for (int f = 0; f < 4; f++)
      data[16 * f +: 16] = bin_full_scale ? full_scale_value() : 16'(random_range(-bin_amplitude, bin_amplitude));
    return data;
  endfunction

  function automatic logic [63:0] random_sample();
    logic [63:0] data;
    cplx_t point;
    for (int p = 0; p < 2; p++) begin
      case (sample_mode)
        SAMPLE_CONSTELLATION: begin
          point = cplx((2 * random_range(-16, 15) + 1) * 512 + random_range(-150, 150),
                       (2 * random_range(-16, 15) + 1) * 512 + random_range(-150, 150));
          point = rot(point, cos_t(sample_rotation[p] >> 14), sin_t(sample_rotation[p] >> 14));
          sample_rotation[p] = (sample_rotation[p] + sample_rotation_step[p]) & 24'hff_ffff;
          data[32 * p +: 32] = cplx_word(point);
        end
        SAMPLE_FULL_SCALE: data[32 * p +: 32] = {full_scale_value(), full_scale_value()};
        default: data[32 * p +: 32] = {16'(random_range(-28000, 28000)), 16'(random_range(-28000, 28000))};
      endcase
    end
    return data;
  endfunction

  function automatic logic [63:0] random_error_word();
    logic [63:0] data;
    for (int f = 0; f < 4; f++) data[16 * f +: 16] = 16'(random_range(-error_amplitude, error_amplitude));
    return data;
  endfunction

  // monitors and reference model
  always @(posedge clk) begin
    bit slot_fire;
    bit word_fire;
    bit sample_fire;
    cycle = cycle + 1;

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_cycle = cycle;
        reset_count++;
      end
      model.reset();
      bin_queue.delete();
      td_queue.delete();
      ebin_queue.delete();
      bin_presenting = 0;
      td_presenting = 0;
      ebin_presenting = 0;
      bin_source_slot = 0;
      ebin_source_word = 0;
      td_last_accept = -1000;
      ebin_last_accept = -1000;
      slot_total = 0;
      block_start_cycle = -1;
      err_head_seen = -1;
      first_slot_cycle = -1;
      first_sample_cycle = -1;
      first_word_cycle = -1;
      last_progress = cycle;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
      end
      slot_fire = bin_valid === 1'b1 && bin_ready === 1'b1;
      word_fire = ebin_valid === 1'b1 && ebin_ready === 1'b1;
      sample_fire = td_valid === 1'b1 && td_ready === 1'b1;

      model.sample_probe = sample_fire ? td_current.probe : 0;
      model.tick(cycle,
                 slot_fire, bin_cfg, bin_last, {bin_y_q, bin_y_i, bin_x_q, bin_x_i},
                 word_fire, ebin_last, ebin_block, {ebin_y_q, ebin_y_i, ebin_x_q, ebin_x_i},
                 sample_fire, {td_y_q, td_y_i, td_x_q, td_x_i});

      if (slot_fire && bin_current.at > 0 && cycle != bin_current.at)
        fail($sformatf("vector slot taken at cycle %0d, planned for %0d", cycle, bin_current.at));
      if (sample_fire && td_current.at > 0 && cycle != td_current.at)
        fail($sformatf("vector sample taken at cycle %0d, planned for %0d", cycle, td_current.at));
      if (word_fire && ebin_current.at > 0 && cycle != ebin_current.at)
        fail($sformatf("vector error word taken at cycle %0d, planned for %0d", cycle, ebin_current.at));
      if (slot_fire) begin
        if (first_slot_cycle < 0) first_slot_cycle = cycle;
        if (slot_total % 128 == 0) begin
          if (measure && block_start_cycle >= 0 && cycle - block_start_cycle > cycles_per_block)
            cycles_per_block = int'(cycle - block_start_cycle);
          block_start_cycle = cycle;
        end
        slot_total++;
        slots_accepted++;
        if (bin_cfg) commands_accepted++;
        bin_presenting = 0;
        bin_source_slot = (bin_source_slot + 1) & 127;
      end
      if (sample_fire) begin
        if (first_sample_cycle < 0) first_sample_cycle = cycle;
        if (cycle == td_last_accept + 3) close_samples++;
        samples_accepted++;
        td_presenting = 0;
        td_last_accept = cycle;
      end
      if (word_fire) begin
        if (first_word_cycle < 0) first_word_cycle = cycle;
        words_accepted++;
        ebin_presenting = 0;
        ebin_source_word = (ebin_source_word + 1) & 127;
        ebin_last_accept = cycle;
      end
      if (bin_valid === 1'b1 && bin_ready !== 1'b1) bin_stall_cycles++;
      if (slot_fire || word_fire || sample_fire) last_progress = cycle;
    end

    if (reset_cycle >= 0 && cycle >= reset_cycle + 2) check_outputs();

    if (!concluded && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      conclude();
    end
    if (!concluded && !in_reset && cycle - last_progress > 3000) begin
      fail("no input transfer for 3000 cycles");
      conclude();
    end
    -> monitor_done;
  end

  function automatic void check_outputs();
    eq_expect_t eq_entry;
    err_expect_t err_entry;
    sym_expect_t sym_entry;
    logic [63:0] value;
    bit good;

    if (eq_valid === 1'b1 && eq_ready === 1'b1) begin
      value = {eq_y_q, eq_y_i, eq_x_q, eq_x_i};
      last_progress = cycle;
      if (model.eq_queue.size() == 0) begin
        fail($sformatf("eq_ transfer with no slot outstanding (%h)", value));
      end else begin
        eq_entry = model.eq_queue.pop_front();
        if (vector_active) check_vector_eq(eq_entry, value);
        good = eq_cfg === eq_entry.cfg && eq_last === eq_entry.last && eq_block === eq_entry.block &&
               ((value ^ eq_entry.data) & eq_entry.mask) == 0;
        if (eq_entry.range) good = good && int'(value[31:0]) >= eq_entry.low && int'(value[31:0]) <= eq_entry.high;
        if (!good) begin
          if (eq_entry.range)
            fail($sformatf("eq_ slot from cycle %0d: got cfg %b last %b block %0d data %h, expected cfg %b last %b block %0d data %h with count %0d..%0d",
                           eq_entry.cycle, eq_cfg, eq_last, eq_block, value, eq_entry.cfg, eq_entry.last, eq_entry.block,
                           eq_entry.data, eq_entry.low, eq_entry.high));
          else
            fail($sformatf("eq_ slot from cycle %0d: got cfg %b last %b block %0d data %h, expected cfg %b last %b block %0d data %h mask %h",
                           eq_entry.cycle, eq_cfg, eq_last, eq_block, value, eq_entry.cfg, eq_entry.last, eq_entry.block,
                           eq_entry.data, eq_entry.mask));
        end
      end
    end else if (eq_valid === 1'b1 && model.eq_queue.size() == 0) begin
      fail("eq_valid with no slot outstanding");
    end

    if (err_valid === 1'b1 && model.err_queue.size() > 0 && err_head_seen < 0) err_head_seen = cycle;
    if (err_valid === 1'b1 && err_ready === 1'b1) begin
      value = {err_y_q, err_y_i, err_x_q, err_x_i};
      if (model.err_queue.size() == 0) begin
        fail($sformatf("err_ transfer with no sample outstanding (%h)", value));
      end else begin
        err_entry = model.err_queue.pop_front();
        if (vector_active) check_vector_err(err_entry, value);
        if (measure && err_head_seen - err_entry.cycle > error_path_cycles) error_path_cycles = int'(err_head_seen - err_entry.cycle);
        if (value !== err_entry.data)
          fail($sformatf("err_ for the sample of cycle %0d: got %h, expected %h", err_entry.cycle, value, err_entry.data));
      end
      err_head_seen = -1;
    end else if (err_valid === 1'b1 && model.err_queue.size() == 0) begin
      fail("err_valid with no sample outstanding");
    end

    if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
      value = {sym_y_q, sym_y_i, sym_x_q, sym_x_i};
      if (model.sym_queue.size() == 0) begin
        fail($sformatf("sym_ transfer with no sample outstanding (%h)", value));
      end else begin
        sym_entry = model.sym_queue.pop_front();
        if (vector_active) check_vector_sym(sym_entry, value);
        if (value !== sym_entry.data || sym_x_dec !== sym_entry.dec_x || sym_y_dec !== sym_entry.dec_y)
          fail($sformatf("sym_ for the sample of cycle %0d: got %h dec %h %h, expected %h dec %h %h", sym_entry.cycle,
                         value, sym_x_dec, sym_y_dec, sym_entry.data, sym_entry.dec_x, sym_entry.dec_y));
        if (sym_entry.probe != 0) judge_probe(sym_entry, value[31:0]);
      end
    end else if (sym_valid === 1'b1 && model.sym_queue.size() == 0) begin
      fail("sym_valid with no sample outstanding");
    end
  endfunction

  // both reference models are compared with each other as well as with the design
  function automatic void check_vector_eq(eq_expect_t entry, logic [63:0] value);
    logic [71:0] got;
    logic [71:0] row;
    got = {eq_block, 2'b00, eq_cfg, eq_last, value};
    if (eq_row >= vector_count[3]) begin
      if (eq_cfg === 1'b1) readback.push_back(value);
      return;
    end
    row = vector_eq[eq_row];
    // command responses are shown past the print limit, since they locate a failure within a case
    if (got !== row) fail($sformatf("eq_ row %0d: design %h, model vector %h", eq_row, got, row), row[65]);
    if (((entry.data ^ row[63:0]) & entry.mask) != 0 || entry.block != row[71:68] || entry.cfg != row[65] || entry.last != row[64] ||
        (entry.range && (int'(row[31:0]) < entry.low || int'(row[31:0]) > entry.high)))
      fail($sformatf("eq_ row %0d: bench model %h, model vector %h", eq_row, entry.data, row));
    eq_row++;
  endfunction

  function automatic void check_vector_err(err_expect_t entry, logic [63:0] value);
    if (err_row >= vector_count[4]) begin
      fail("err_ transfer beyond the vectors");
      return;
    end
    if (value !== vector_err[err_row]) fail($sformatf("err_ row %0d: design %h, model vector %h", err_row, value, vector_err[err_row]));
    if (entry.data != vector_err[err_row]) fail($sformatf("err_ row %0d: bench model %h, model vector %h", err_row, entry.data, vector_err[err_row]));
    err_row++;
  endfunction

  function automatic void check_vector_sym(sym_expect_t entry, logic [63:0] value);
    logic [83:0] row;
    if (sym_row >= vector_count[5]) begin
      fail("sym_ transfer beyond the vectors");
      return;
    end
    row = vector_sym[sym_row];
    if ({sym_y_dec, sym_x_dec, value} !== row) fail($sformatf("sym_ row %0d: design %h, model vector %h", sym_row, {sym_y_dec, sym_x_dec, value}, row));
    if ({entry.dec_y, entry.dec_x, entry.data} != row) fail($sformatf("sym_ row %0d: bench model %h, model vector %h", sym_row,
                                                                       {entry.dec_y, entry.dec_x, entry.data}, row));
    sym_row++;
  endfunction

  // result codes: 0 without the correction, 1 with it, 2 neither, 3 both equal
  function automatic void judge_probe(sym_expect_t entry, logic [31:0] observed);
    sym_expect_t first;
    int spacing;
    int base;
    int shifted;
    bit applied;
    logic [31:0] with_word;
    logic [31:0] without_word;
    if (entry.probe > 0) begin
      probe_first[entry.probe] = entry;
      return;
    end
    spacing = -entry.probe;
    first = probe_first[spacing];
    applied = entry.cycle - 1 >= first.cycle + LOOP_DELAY + 1;
    base = (entry.phase[0] - (applied ? first.pterm[0] : 0)) & 24'hff_ffff;
    shifted = (base + first.pterm[0]) & 24'hff_ffff;
    without_word = cplx_word(rot(entry.sample[0], cos_t(base >> 14), -sin_t(base >> 14)));
    with_word = cplx_word(rot(entry.sample[0], cos_t(shifted >> 14), -sin_t(shifted >> 14)));
    if (with_word == without_word) probe_result[spacing] = 3;
    else if (observed == with_word) probe_result[spacing] = 1;
    else if (observed == without_word) probe_result[spacing] = 0;
    else probe_result[spacing] = 2;
  endfunction

`ifdef FDE_MACRO_CLOCKS
  // macro clocks
  // Pulses count from the falling edge on which bin_ready is first seen high after reset, when the
  // initialization has ended. A falling edge takes in every pulse of the rising edge before it.
  bit macro_window = 0;
  longint macro_reads_base[fde_macro_clocks_pkg::MEMORY_COUNT];
  longint macro_writes_base[fde_macro_clocks_pkg::MEMORY_COUNT];

  always @(negedge clk)
    if (rst_n !== 1'b1) begin
      macro_window = 0;
    end else if (!macro_window && bin_ready === 1'b1) begin
      macro_window = 1;
      macro_reads_base = fde_macro_clocks_pkg::reads;
      macro_writes_base = fde_macro_clocks_pkg::writes;
    end

  function automatic longint macro_reads(string memory);
    int n;
    n = fde_macro_clocks_pkg::index(memory);
    return fde_macro_clocks_pkg::reads[n] - macro_reads_base[n];
  endfunction

  function automatic longint macro_writes(string memory);
    int n;
    n = fde_macro_clocks_pkg::index(memory);
    return fde_macro_clocks_pkg::writes[n] - macro_writes_base[n];
  endfunction

  function automatic void check_macro_clock(string memory, string clock, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s %s clock ran %0d times, expected %0d", memory, clock, seen, expected));
  endfunction

  function automatic void check_macro_clocks();
    int found;
    found = 0;
    foreach (fde_macro_clocks_pkg::found[n]) found += fde_macro_clocks_pkg::found[n];
    if (found != fde_macro_clocks_pkg::MEMORY_COUNT || fde_macro_clocks_pkg::strangers.size() > 0) begin
      fail($sformatf("macro clocks: %0d of %0d memories found, %0d other macros", found,
                     fde_macro_clocks_pkg::MEMORY_COUNT, fde_macro_clocks_pkg::strangers.size()));
      return;
    end
    if (!macro_window) return;
    for (int lane = 0; lane < 2; lane++) begin
      string filter_copy;
      string update_copy;
      string error_buffer;
      filter_copy = lane == 0 ? "tapf_x" : "tapf_y";
      update_copy = lane == 0 ? "tapu_x" : "tapu_y";
      error_buffer = lane == 0 ? "ebuf_x" : "ebuf_y";
      check_macro_clock(filter_copy, "read", macro_reads(filter_copy), model.filter_reads);
      check_macro_clock(filter_copy, "write", macro_writes(filter_copy), model.tap_writes[lane]);
      check_macro_clock(update_copy, "read", macro_reads(update_copy), model.update_reads);
      check_macro_clock(update_copy, "write", macro_writes(update_copy), model.tap_writes[lane]);
      check_macro_clock(error_buffer, "read", macro_reads(error_buffer), model.error_reads);
      check_macro_clock(error_buffer, "write", macro_writes(error_buffer), model.error_writes);
    end
    for (int bank = 0; bank < 4; bank++) begin
      string history;
      history = $sformatf("hist%0d", bank);
      check_macro_clock(history, "access", macro_reads(history), model.history_clocks[bank / 2]);
    end
  endfunction
`endif

  // sources and sinks change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    if (!bin_presenting) begin
      if (bin_queue.size() > 0) begin
        if (cycle + 1 >= bin_queue[0].at) begin
          bin_current = bin_queue.pop_front();
          bin_presenting = 1;
        end
      end else if (bin_auto && percent(bin_rate)) begin
        bin_current.cfg = 0;
        bin_current.last_mode = LAST_AUTO;
        bin_current.data = random_bin();
        bin_current.at = 0;
        bin_presenting = 1;
      end
    end
    if (bin_presenting) begin
      bin_valid <= 1'b1;
      bin_cfg <= bin_current.cfg;
      bin_last <= bin_current.last_mode == LAST_AUTO ? bin_source_slot == 127 : bin_current.last_mode == LAST_HIGH;
      {bin_y_q, bin_y_i, bin_x_q, bin_x_i} <= bin_current.data;
    end else begin
      bin_valid <= 1'b0;
      bin_cfg <= 1'b0;
      bin_last <= 1'b0;
    end

    if (!td_presenting) begin
      if (td_queue.size() > 0) begin
        if (cycle + 1 >= td_last_accept + td_queue[0].gap && cycle + 1 >= td_queue[0].at) begin
          td_current = td_queue.pop_front();
          td_presenting = 1;
        end
      end else if (td_auto && cycle + 1 >= td_last_accept + td_gap_next) begin
        td_current.data = random_sample();
        td_current.gap = 0;
        td_current.probe = 0;
        td_current.at = 0;
        td_presenting = 1;
        td_gap_next = random_range(td_gap_min, td_gap_max);
      end
    end
    td_valid <= td_presenting;
    if (td_presenting) {td_y_q, td_y_i, td_x_q, td_x_i} <= td_current.data;

    if (!ebin_presenting && ebin_queue.size() > 0 && cycle + 1 >= ebin_last_accept + ebin_queue[0].gap &&
        cycle + 1 >= ebin_queue[0].at) begin
      ebin_current = ebin_queue.pop_front();
      ebin_presenting = 1;
    end
    ebin_valid <= ebin_presenting;
    if (ebin_presenting) begin
      ebin_last <= ebin_current.last_mode == LAST_AUTO ? ebin_source_word == 127 : ebin_current.last_mode == LAST_HIGH;
      ebin_block <= ebin_current.block;
      {ebin_y_q, ebin_y_i, ebin_x_q, ebin_x_i} <= ebin_current.data;
    end else begin
      ebin_last <= 1'b0;
    end

    // the transform block may hold eq_ready until its own sample is taken
    if (cycle < eq_low_until) eq_ready <= 1'b0;
    else if (eq_hold_on_td && td_presenting) eq_ready <= 1'b0;
    else eq_ready <= percent(eq_ready_pct);
    err_ready <= percent(err_ready_pct);
    sym_ready <= percent(sym_ready_pct);
  end

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(monitor_done);
  endtask

  task automatic wait_init();
    while (!(rst_n === 1'b1 && !in_reset && release_cycle >= 0 && cycle >= release_cycle + 131)) @(monitor_done);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_slot(int index);
    int guard;
    guard = 0;
    while (model.slot_index != index) begin
      @(monitor_done);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("slot %0d never came", index));
        return;
      end
    end
  endtask

  task automatic send_command(logic [63:0] command);
    bin_item_t item;
    item.cfg = 1;
    item.last_mode = LAST_AUTO;
    item.data = command;
    item.at = 0;
    bin_queue.push_back(item);
  endtask

  task automatic command_wait(logic [63:0] command);
    longint target;
    int guard;
    target = commands_accepted + 1;
    send_command(command);
    guard = 0;
    while (commands_accepted < target && guard < 3000) begin
      @(monitor_done);
      guard++;
    end
    if (guard >= 3000) fail("command was never accepted");
  endtask

  task automatic send_sample(logic [63:0] data, int gap, int probe = 0);
    td_item_t item;
    item.data = data;
    item.gap = gap;
    item.probe = probe;
    item.at = 0;
    td_queue.push_back(item);
  endtask

  task automatic wait_td_idle();
    while (td_queue.size() > 0 || td_presenting) @(monitor_done);
  endtask

  // gain change with no sample in the loop
  task automatic change_gain(int kp, int ki);
    bit was_auto;
    was_auto = td_auto;
    td_auto = 0;
    wait_td_idle();
    while (cycle < td_last_accept + 14) @(monitor_done);
    command_wait(reg_write(1, gain_word(kp, ki)));
    wait_cycles(4);
    td_auto = was_auto;
  endtask

  task automatic send_error_block(int tag, int gap_pct = 0, int missing_word = -1, int missing_gap = 0,
                                  int wrong_last = -1, bit drop_last = 0, bit full_scale = 0);
    ebin_item_t item;
    for (int w = 0; w < 128; w++) begin
      item.block = 4'(tag);
      item.at = 0;
      item.data = random_error_word();
      if (full_scale) item.data = {full_scale_value(), full_scale_value(), full_scale_value(), full_scale_value()};
      item.gap = percent(gap_pct) ? random_range(2, 6) : 1;
      if (w == 0) item.gap = 1;
      if (w == missing_word) item.gap = missing_gap;
      item.last_mode = LAST_AUTO;
      if (w == wrong_last) item.last_mode = LAST_HIGH;
      if (w == 127 && drop_last) item.last_mode = LAST_LOW;
      ebin_queue.push_back(item);
    end
  endtask

  task automatic wait_ebin_idle();
    while (ebin_queue.size() > 0 || ebin_presenting) @(monitor_done);
  endtask

  task automatic wait_update_idle(int limit = 2000);
    int guard;
    guard = 0;
    while ((model.running || model.waiting_block != null || model.update_busy(cycle + 1) || ebin_queue.size() > 0 || ebin_presenting)
           && guard < limit) begin
      @(monitor_done);
      guard++;
    end
    if (guard >= limit) fail("update never went idle");
  endtask

  task automatic error_return();
    longint done_block;
    done_block = -1;
    forever begin
      @(monitor_done);
      if (return_on && !in_reset && model.slot_index == return_index && (slot_total >> 7) != done_block &&
          (slot_total >> 7) >= return_age && ebin_queue.size() == 0 && !ebin_presenting) begin
        done_block = slot_total >> 7;
        send_error_block((model.slot_block - return_age) & 15);
      end
    end
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 16; address++) send_command(reg_read(address));
  endtask

  task automatic read_counters();
    send_command(reg_read(3));
    for (int address = 4; address < 8; address++) send_command(reg_read(address));
  endtask

  task automatic drain();
    int guard;
    bin_auto = 0;
    td_auto = 0;
    return_on = 0;
    guard = 0;
    while ((bin_queue.size() > 0 || bin_presenting || td_queue.size() > 0 || td_presenting ||
            ebin_queue.size() > 0 || ebin_presenting) && guard < 4000) begin
      @(monitor_done);
      guard++;
    end
    eq_ready_pct = 100;
    err_ready_pct = 100;
    sym_ready_pct = 100;
    eq_hold_on_td = 0;
    eq_low_until = 0;
    while ((model.eq_queue.size() > 0 || model.err_queue.size() > 0 || model.sym_queue.size() > 0) && guard < 4000) begin
      @(monitor_done);
      guard++;
    end
    if (guard >= 4000) fail("outputs did not drain");
    wait_cycles(8);
  endtask

  task automatic finish_run();
    bin_auto = 0;
    td_auto = 0;
    return_on = 0;
    wait_cycles(4);
    read_counters();
    drain();
    conclude();
  endtask

  function automatic void require(string key, int minimum);
    if (model.seen(key) < minimum) fail($sformatf("case not reached: %s seen %0d times, needs %0d", key, model.seen(key), minimum));
  endfunction

  function automatic void conclude();
    int total;
    if (concluded) return;
    concluded = 1;
`ifdef FDE_MACRO_CLOCKS
    check_macro_clocks();
`endif
    total = failures + protocol_errors;
    $display("run %s seed %0d: %0d cycles, %0d slots, %0d samples, %0d error words, %0d resets, %0d updates started, %0d steps",
             test_name, seed, cycle, slots_accepted, samples_accepted, words_accepted, reset_count,
             model.seen("update_started"), model.seen("step"));
    if ($test$plusargs("verbose")) foreach (model.stat[key]) $display("  %s %0d", key, model.stat[key]);
    if (total > 0) begin
      $display("%0d mismatches, %0d protocol errors", failures, protocol_errors);
      $display("BENCH FAIL");
      $error("fde_tb: %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // workload
  task automatic cr_probe();
    cplx_t target;
    cplx_t point;
    logic [63:0] data;
    int first;
    int last;
    td_auto = 0;
    change_gain(0, 31);
    for (int spacing = 3; spacing <= 16; spacing++) begin
      probe_result[spacing] = -1;
      wait_td_idle();
      wait_cycles(24);
      target = cplx(-2047, 30000);
      for (int p = 0; p < 2; p++) begin
        point = rot(target, cos_t(model.theta[p] >> 14), sin_t(model.theta[p] >> 14));
        data[32 * p +: 32] = cplx_word(point);
      end
      send_sample(data, 1, spacing);
      send_sample({16'd4000, 16'd29000, 16'd5000, 16'd30000}, spacing, -spacing);
    end
    wait_td_idle();
    wait_cycles(24);
    change_gain(2, 10);
    drain();

    first = -1;
    for (int spacing = 3; spacing <= 16; spacing++) begin
      if (probe_result[spacing] >= 2 || probe_result[spacing] < 0)
        fail($sformatf("loop probe at spacing %0d gave no answer (%0d)", spacing, probe_result[spacing]));
      if (probe_result[spacing] == 1 && first < 0) first = spacing;
      if (probe_result[spacing] == 0 && first >= 0) fail($sformatf("loop probe: correction missing again at spacing %0d", spacing));
    end
    $display("FIGURE cr_loop_cycles %0d", first < 0 ? 17 : first);
    if (first < 0 || first > 13) fail($sformatf("cr_loop_cycles %0d exceeds 13", first < 0 ? 17 : first));
  endtask

  task automatic test_workload();
    int reads[9] = '{3, 4, 5, 8, 9, 10, 11, 0, 1};
    bin_auto = 1;
    td_auto = 1;
    td_gap_min = 4;
    td_gap_max = 4;
    sample_mode = SAMPLE_CONSTELLATION;
    sample_rotation_step = '{300, -200};
    apply_reset(8);
    wait_init();
    return_on = 1;
    measure = 1;
    for (int b = 0; b < 20; b++) begin
      wait_slot(120);
      send_command(reg_read(reads[b % 9]));
      wait_slot(121);
    end
    measure = 0;
    return_on = 0;
    wait_update_idle();
    $display("FIGURE cycles_per_block %0d", cycles_per_block);
    $display("FIGURE error_path_cycles %0d", error_path_cycles);
    if (cycles_per_block > 128 || cycles_per_block == 0) fail($sformatf("cycles_per_block %0d exceeds 128", cycles_per_block));
    if (error_path_cycles > 10 || error_path_cycles == 0) fail($sformatf("error_path_cycles %0d exceeds 10", error_path_cycles));
    cr_probe();
    bin_auto = 1;
    wait_cycles(64);
    require("update_completed", 8);
    require("start_back_to_back", 4);
    finish_run();
  endtask

  // random traffic
  task automatic random_command(bit frozen);
    int address;
    case (random_range(0, 9))
      0, 1: send_command(reg_read(random_range(0, 15)));
      2: send_command(tap_read(random_range(0, 1), random_range(0, 1), random_range(0, 127)));
      3: send_command({32'd0, 32'(random64())});
      4: send_command({4'(random_range(5, 15)), 4'd0, 8'(random_range(0, 255)), 16'd0, 32'(random64())});
      5: begin
        address = random_range(0, 3) == 0 ? random_range(12, 255) : (random_range(0, 1) ? 3 : random_range(8, 11));
        send_command(reg_write(address, 32'(random64())));
      end
      6: send_command(reg_write(random_range(4, 7), 32'(random64())));
      7: send_command(reg_write(2, 32'(random64())));
      8: send_command(reg_write(0, control_word(frozen, random_range(6, 14))));
      default: send_command(reg_read(random_range(3, 7)));
    endcase
  endtask

  task automatic random_errors();
    int ages[10] = '{1, 2, 2, 2, 3, 3, 1, 0, 4, 7};
    forever begin
      wait_cycles(random_range(40, 260));
      if (return_on && ebin_queue.size() == 0 && !ebin_presenting)
        send_error_block((model.slot_block - ages[random_range(0, 9)]) & 15, 15);
    end
  endtask

  task automatic test_random();
    bin_auto = 1;
    bin_rate = 75;
    td_auto = 1;
    td_gap_min = 1;
    td_gap_max = 9;
    sample_mode = SAMPLE_RANDOM;
    eq_ready_pct = 70;
    err_ready_pct = 80;
    sym_ready_pct = 85;
    error_amplitude = 800;
    apply_reset(4 + random_range(0, 4));
    wait_init();
    return_on = 1;
    fork
      random_errors();
    join_none
    for (int round = 0; round < 60; round++) begin
      wait_cycles(random_range(20, 80));
      eq_hold_on_td = percent(30);
      random_command(0);
      if (round == 25 || round == 45) begin
        command_wait(reg_write(0, control_word(1, random_range(8, 13))));
        while (cycle < model.last_step + 64) @(monitor_done);
        for (int n = 0; n < 6; n++) begin
          send_command(reg_write(2, 32'(random64())));
          send_command(tap_write(random_range(0, 1), random_range(0, 127), 32'(random64())));
          random_command(1);
          wait_cycles(random_range(5, 30));
        end
        send_command(tap_read(0, 0, random_range(0, 127)));
        command_wait(reg_write(0, control_word(0, random_range(8, 13))));
      end
    end
    return_on = 0;
    require("update_started", 2);
    require("tap_write_done", 4);
    require("freeze", 2);
    if (bin_stall_cycles < 50) fail($sformatf("bin_ready stalled only %0d cycles", bin_stall_cycles));
    finish_run();
  endtask

  // tap reads that land 11 and 12 cycles after an update step of the same word
  task automatic boundary_reads(int count, int limit, longint since = 0);
    int at_boundary;
    int before_boundary;
    int step_bin;
    int guard;
    at_boundary = 0;
    before_boundary = 0;
    guard = 0;
    while ((at_boundary < count || before_boundary < count) && guard < limit) begin
      @(monitor_done);
      guard++;
      if (bin_queue.size() == 0 && !in_reset) begin
        step_bin = cycle - 11 >= since ? model.step_at(cycle - 11) : -1;
        if (step_bin >= 0 && at_boundary <= before_boundary) begin
          send_command(tap_read(at_boundary & 1, (at_boundary >> 1) & 1, step_bin));
          at_boundary++;
        end else begin
          step_bin = cycle - 10 >= since ? model.step_at(cycle - 10) : -1;
          if (step_bin >= 0 && before_boundary < at_boundary) begin
            send_command(tap_read(before_boundary & 1, (before_boundary >> 1) & 1, step_bin));
            before_boundary++;
          end
        end
      end
    end
  endtask

  // refused commands of every kind, enough to reach bit 14 of REFUSED and its top
  localparam int REFUSED_TOP = 65535;
  localparam int REFUSED_BIT14 = 16384;
  localparam int REFUSED_PAST_TOP = 4;
  int refusals = 0;

  function automatic logic [63:0] refused_command(int n);
    int k;
    k = n / 4;
    case (n % 4)
      0: return {4'(5 + k % 11), 4'd0, 8'(k), 16'd0, 32'(n)};
      1: return reg_write(k % 3 == 0 ? 3 : k % 3 == 1 ? 8 + k % 4 : 12 + k % 244, 32'(n));
      2: return reg_read(12 + k % 244);
      default: return tap_write(k % 2, k % 128, 32'(n));
    endcase
  endfunction

  task automatic refuse(int count);
    for (int n = 0; n < count; n++) begin
      while (bin_queue.size() >= 16) @(monitor_done);
      send_command(refused_command(refusals));
      refusals++;
    end
  endtask

  // the read follows the last refusal in the next slot
  task automatic read_refused(int expected);
    send_command(reg_read(7));
    while (bin_queue.size() > 0 || bin_presenting) @(monitor_done);
    if (model.count_low[REFUSED] != expected || model.count_high[REFUSED] != expected)
      fail($sformatf("REFUSED expected at %0d after %0d refusals, model holds %0d..%0d", expected, refusals,
                     model.count_low[REFUSED], model.count_high[REFUSED]));
  endtask

  task automatic refused_count();
    bin_auto = 0;
    td_auto = 0;
    wait_td_idle();
    command_wait(reg_write(7, 0));
    refusals = 0;
    refuse(REFUSED_BIT14);
    read_refused(REFUSED_BIT14);
    refuse(REFUSED_TOP - REFUSED_BIT14 + REFUSED_PAST_TOP);
    read_refused(REFUSED_TOP);
    command_wait(reg_write(7, 0));
    read_refused(0);
  endtask

  // configuration and read-back
  task automatic test_config();
    cycle_limit += REFUSED_TOP + REFUSED_PAST_TOP + 64;
    bin_auto = 1;
    apply_reset(6);
    wait_init();
    read_all_registers();
    send_command({4'd0, 4'd0, 24'h00_0000, 32'h1234_5678});
    for (int opcode = 5; opcode < 16; opcode++) send_command({4'(opcode), 4'd0, 8'h01, 16'd0, 32'hcafe_0000 + opcode});
    send_command(reg_write(3, 32'h0000_00ff));
    for (int address = 8; address < 12; address++) send_command(reg_write(address, 32'h0000_0001));
    send_command(reg_write(12, 32'h1));
    send_command(reg_write(8'hff, 32'h1));
    send_command(reg_read(12));
    send_command(reg_read(8'h80));
    send_command(reg_write(0, control_word(0, 7)));
    send_command(reg_read(0));
    send_command(reg_write(2, 32'h1234_abcd));
    send_command(reg_read(2));
    send_command(reg_read(7));
    send_command(reg_write(7, 32'h0));
    send_command(reg_read(7));
    for (int bin = 0; bin < 128; bin += 9) send_command(tap_read(bin & 1, (bin >> 1) & 1, bin));
    wait_cycles(80);

    // gains, phases and frequency words
    td_auto = 1;
    sample_mode = SAMPLE_CONSTELLATION;
    sample_rotation_step = '{2000, -1500};
    change_gain(3, 6);
    send_command(reg_read(1));
    wait_cycles(300);
    for (int address = 8; address < 12; address++) send_command(reg_read(address));
    wait_cycles(40);
    change_gain(2, 10);

    // tap writes while frozen
    command_wait(reg_write(0, control_word(1, 7)));
    wait_cycles(20);
    for (int n = 0; n < 6; n++) begin
      send_command(reg_write(2, 32'(random64())));
      send_command(tap_write(n & 1, 3 + 17 * n, 32'(random64())));
      send_command(tap_read(n & 1, 0, 3 + 17 * n));
      send_command(tap_read(n & 1, 1, 3 + 17 * n));
    end
    send_command(reg_write(2, 32'h0000_0000));
    send_command(tap_write(0, 127, 32'h0000_4000));
    send_command(tap_write(1, 0, 32'h0000_4000));
    wait_cycles(40);

    // a tap write next to the filter's read of the same word
    for (int n = 0; n < 4; n++) begin
      wait_slot(20 + 30 * n);
      send_command(reg_write(2, 32'(random64())));
      wait_slot(22 + 30 * n);
      send_command(tap_write(n & 1, 23 + 30 * n, 32'(random64())));
      wait_slot(25 + 30 * n);
      send_command(tap_write(n & 1, 24 + 30 * n, 32'(random64())));
    end
    wait_cycles(20);
    send_command(reg_write(4, 0));
    send_command(reg_write(5, 0));
    command_wait(reg_write(0, control_word(0, 10)));

    // read-back at the visibility boundary while updates run
    return_on = 1;
    boundary_reads(8, 4000);
    return_on = 0;
    wait_update_idle();
    read_all_registers();
    require("readback_at_boundary", 4);
    require("readback_before_boundary", 4);
    require("tap_write_next_slot", 2);
    require("tap_write_previous_slot", 2);
    require("cmd_unknown", 11);
    refused_count();
    finish_run();
  endtask

  // freeze at each phase of an update
  task automatic freeze_when(string phase);
    int guard;
    guard = 0;
    forever begin
      @(monitor_done);
      guard++;
      if (guard > 3000) begin
        fail({"freeze point never came: ", phase});
        return;
      end
      if (bin_queue.size() > 0) continue;
      if (phase == "waiting" && model.waiting_block != null && !model.running && !model.would_start(cycle + 1)) break;
      if (phase == "start" && model.would_start(cycle + 1)) break;
      if (phase == "first" && model.running && model.next_bin == 1) break;
      if (phase == "middle" && model.running && model.next_bin == 64) break;
      if (phase == "drain" && !model.running && model.last_step >= cycle - 3 && model.seen("update_completed") > 0) break;
    end
    send_command(reg_write(0, control_word(1, 12)));
  endtask

  task automatic frozen_tap_writes();
    longint last_step;
    last_step = model.last_step;
    wait_cycles(2);
    if (cycle + 1 < last_step + 15) send_command(tap_write(0, 5, 32'h1111_2222));

    // the last refused and the first accepted cycle of the drain
    while (cycle + 1 < last_step + 15) @(monitor_done);
    if (cycle + 1 == last_step + 15) begin
      send_command(tap_write(0, 7, 32'h3333_4444));
      @(monitor_done);
      send_command(tap_write(0, 8, 32'h5555_6666));
    end
    while (cycle + 1 < last_step + 20) @(monitor_done);
    send_command(tap_read(0, 0, 7));
    send_command(tap_read(0, 0, 8));
    send_command(reg_write(2, 32'(random64())));
    send_command(tap_write(1, 6, 32'(random64())));
    send_command(tap_read(1, 1, 6));
    send_command(tap_read(1, 0, 6));
    send_command(tap_read(0, 0, 5));
    for (int bin = 0; bin < 128; bin += 23) send_command(tap_read(bin & 1, 0, bin));
    send_command(reg_read(3));
    send_command(reg_read(5));
  endtask

  task automatic test_freeze();
    string phases[5] = '{"waiting", "start", "first", "middle", "drain"};
    bin_auto = 1;
    td_auto = 1;
    sample_mode = SAMPLE_CONSTELLATION;
    apply_reset(5);
    wait_init();
    return_on = 1;
    foreach (phases[n]) begin
      // updates follow each other without a gap while blocks keep coming, so the drain needs a pause
      if (phases[n] == "drain") begin
        while (!model.running) @(monitor_done);
        return_on = 0;
      end
      freeze_when(phases[n]);
      return_on = 1;
      wait_cycles(1);
      frozen_tap_writes();
      wait_cycles(150);
      command_wait(reg_write(0, control_word(0, 11 + n % 3)));
      wait_cycles(20);
      send_command(reg_read(3));
    end

    // freeze with no bins after it
    while (!(model.running && model.next_bin == 40)) @(monitor_done);
    send_command(reg_write(0, control_word(1, 12)));
    bin_auto = 0;
    return_on = 0;
    wait_cycles(40);
    for (int bin = 30; bin < 40; bin++) send_command(tap_read(bin & 1, (bin >> 1) & 1, bin));
    send_command(tap_write(0, 39, 32'h7fff_8001));
    send_command(tap_read(0, 0, 39));
    bin_auto = 1;
    wait_cycles(300);
    command_wait(reg_write(0, control_word(0, 12)));
    return_on = 1;
    wait_cycles(1200);
    return_on = 0;
    wait_update_idle();
    require("stop_freeze", 3);
    require("drop_freeze", 1);
    require("tap_write_refused_drain", 1);
    require("tap_write_refused_last", 2);
    require("tap_write_drain_end", 2);
    require("tap_write_done", 5);
    require("update_completed", 2);
    finish_run();
  endtask

  // admission by age and start index
  task automatic error_at(int age, int index, int missing_word = -1, int missing_gap = 0, int gap_pct = 0);
    wait_slot(index);
    send_error_block((model.slot_block - age) & 15, gap_pct, missing_word, missing_gap);
    wait_ebin_idle();
  endtask

  // words and one slot at planned cycles, the slot in the cycle of the overtaking word, then slots at full rate
  task automatic overtake_at_slot();
    bin_item_t slot;
    longint first;
    int overtaking;
    first = cycle + 4;
    overtaking = model.next_bin + 1 + model.next_bin % 2;
    send_error_block((model.slot_block - 1) & 15);
    foreach (ebin_queue[w]) ebin_queue[w].at = first + w;
    slot.cfg = 0;
    slot.last_mode = LAST_AUTO;
    slot.data = random_bin();
    slot.at = first + overtaking;
    bin_queue.push_back(slot);
    bin_auto = 1;
    boundary_reads(4, 160, slot.at);
  endtask

  task automatic test_admission();
    int plan_age[12] = '{1, 1, 2, 2, 3, 3, 3, 2, 1, 2, 3, 1};
    int plan_index[12] = '{0, 60, 5, 110, 20, 100, 118, 120, 115, 127, 112, 40};
    int stops;
    bin_auto = 1;
    td_auto = 1;
    td_gap_min = 3;
    td_gap_max = 6;
    sample_mode = SAMPLE_CONSTELLATION;
    sample_rotation_step = '{9000, -4000};
    apply_reset(4);
    wait_init();
    wait_slot(0);
    wait_cycles(1);
    wait_slot(0);
    for (int n = 0; n < 12; n++) begin
      error_at(plan_age[n], plan_index[n]);
      wait_update_idle();
    end

    // ages outside 1 to 3
    error_at(0, 30);
    for (int age = 4; age < 16; age++) begin
      send_error_block((model.slot_block - age) & 15);
      wait_ebin_idle();
    end
    read_counters();

    // a missing word stops the update at the lag limit
    error_at(2, 10, 40, 200);
    wait_update_idle();

    // a newer block overtakes a slow update, and full-rate slots then find the earliest restart
    bin_rate = 34;
    wait_slot(10);
    stops = model.seen("stop_overtaken");
    send_error_block((model.slot_block - 2) & 15);
    send_error_block((model.slot_block - 1) & 15);
    while (model.seen("stop_overtaken") == stops && (ebin_queue.size() > 0 || ebin_presenting)) @(monitor_done);
    bin_rate = 100;
    while (!model.running && (ebin_queue.size() > 0 || ebin_presenting)) @(monitor_done);
    boundary_reads(2, 60, cycle);
    wait_ebin_idle();
    wait_update_idle(3000);

    // while bin_ pauses, a newer block stops the update and waits for a slot, and a third replaces it
    bin_rate = 100;
    wait_slot(10);
    send_error_block((model.slot_block - 3) & 15);
    while (!(model.running && model.next_bin >= 40)) @(monitor_done);
    bin_auto = 0;
    send_error_block((model.slot_block - 2) & 15);
    send_error_block((model.slot_block - 1) & 15);
    wait_ebin_idle();
    wait_cycles(10);
    bin_auto = 1;
    wait_update_idle(3000);

    // an overtaking word meets the slot in which the newer block may start
    wait_slot(10);
    send_error_block((model.slot_block - 2) & 15);
    while (!(model.running && model.next_bin >= 20)) @(monitor_done);
    bin_auto = 0;
    wait_ebin_idle();
    overtake_at_slot();
    wait_update_idle(3000);
    send_command(reg_read(4));
    send_command(reg_read(5));
    require("start_age1", 2);
    require("start_age2", 2);
    require("start_age3", 2);
    require("drop_age", 13);
    require("drop_stale", 1);
    require("start_deferred", 1);
    require("start_slot0", 1);
    require("stop_lag", 1);
    require("stop_overtaken", 1);
    require("drop_replaced", 1);
    require("start_after_stop", 1);
    require("start_at_restart_limit", 1);
    require("late_rotation_kept", 1);
    require("start_at_overtake", 1);
    finish_run();
  endtask

  // error stream phase against the slots
  task automatic test_phase();
    bin_auto = 1;
    td_auto = 1;
    sample_mode = SAMPLE_CONSTELLATION;
    sample_rotation_step = '{700, 900};
    apply_reset(4);
    wait_init();
    wait_slot(0);
    wait_cycles(1);
    wait_slot(0);
    for (int n = 0; n < 11; n++) begin
      eq_ready_pct = n % 3 == 0 ? 100 : 80;
      error_at(n % 2 ? 2 : 1, 12 * n + (n % 2 ? 3 : 0), -1, 0, 30);
      for (int r = 0; r < 4; r++) begin
        wait_cycles(random_range(10, 30));
        send_command(reg_read(random_range(3, 5)));
      end
      wait_update_idle();
    end
    eq_ready_pct = 100;
    require("update_started", 11);
    require("step_waits", 1);
    finish_run();
  endtask

  // resets
  task automatic restart_checks();
    send_command(reg_read(0));
    send_command(reg_read(1));
    send_command(reg_read(3));
    send_command(reg_read(8));
    send_command(reg_read(10));
    for (int bin = 1; bin < 128; bin += 31) send_command(tap_read(bin & 1, 0, bin));
  endtask

  task automatic reset_when(string kind);
    int guard;
    guard = 0;
    if (kind == "command") for (int n = 0; n < 8; n++) send_command(reg_read(n));
    forever begin
      @(negedge clk);
      #1ps;
      guard++;
      if (guard > 2000) begin
        fail({"reset point never came: ", kind});
        break;
      end
      if (kind == "bin" && bin_valid && bin_ready) break;
      if (kind == "td" && td_valid && td_ready) break;
      if (kind == "ebin" && ebin_valid && ebin_ready && ebin_source_word == 60) break;
      if (kind == "eq" && eq_valid && !eq_ready) break;
      if (kind == "update" && model.running && model.next_bin > 50) break;
      if (kind == "command" && bin_valid && bin_ready && bin_cfg) break;
    end
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic test_reset();
    string kinds[6] = '{"bin", "td", "ebin", "eq", "update", "command"};
    bin_auto = 1;
    td_auto = 1;
    sample_mode = SAMPLE_CONSTELLATION;
    apply_reset(4);
    wait_init();
    return_on = 1;
    wait_cycles(600);

    // minimum reset with transfers offered from the first cycle after it
    return_on = 0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    @(monitor_done);
    send_command(reg_read(3));
    send_sample(random_sample(), 0);
    send_error_block(15);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_init();
    wait_cycles(2);
    if (first_slot_cycle != release_cycle + 132 || first_sample_cycle != release_cycle + 132 || first_word_cycle != release_cycle + 132)
      fail($sformatf("first transfers after reset at %0d %0d %0d, expected %0d", first_slot_cycle, first_sample_cycle,
                     first_word_cycle, release_cycle + 132));
    restart_checks();
    wait_cycles(200);

    // offered in the first cycle after the initialization
    bin_auto = 0;
    td_auto = 0;
    wait_cycles(4);
    apply_reset(5);
    while (!(cycle >= release_cycle + 131 && !in_reset)) @(monitor_done);
    send_command(reg_read(1));
    send_sample(random_sample(), 0);
    wait_cycles(3);
    if (first_slot_cycle != release_cycle + 132 || first_sample_cycle != release_cycle + 132)
      fail($sformatf("transfers offered after the initialization taken at %0d %0d, expected %0d", first_slot_cycle,
                     first_sample_cycle, release_cycle + 132));
    bin_auto = 1;
    td_auto = 1;
    return_on = 1;

    // reset during each kind of transfer
    foreach (kinds[n]) begin
      wait_cycles(n == 4 ? 500 : 150);
      if (kinds[n] == "eq") eq_ready_pct = 40;
      reset_when(kinds[n]);
      eq_ready_pct = 100;
      wait_init();
      restart_checks();
    end

    // a reset inside the initialization
    apply_reset(4);
    wait_cycles(60);
    apply_reset(4);
    wait_init();
    restart_checks();
    wait_cycles(700);
    require("update_started", 2);
    finish_run();
  endtask

  // framing
  task automatic test_framing();
    bin_item_t item;
    bin_auto = 1;
    td_auto = 1;
    apply_reset(4);
    wait_init();
    wait_slot(50);
    item.cfg = 0;
    item.last_mode = LAST_HIGH;
    item.data = random_bin();
    item.at = 0;
    bin_queue.push_back(item);
    wait_slot(127);
    item.last_mode = LAST_LOW;
    bin_queue.push_back(item);
    wait_slot(3);
    send_command(reg_read(6));
    send_command(reg_read(3));
    wait_slot(40);
    send_error_block((model.slot_block - 1) & 15, 0, -1, 0, 10, 1);
    wait_ebin_idle();
    send_command(reg_read(6));
    send_command(reg_write(6, 0));
    send_command(reg_read(6));
    send_command(reg_read(3));
    wait_slot(127);
    item.last_mode = LAST_HIGH;
    bin_queue.push_back(item);
    bin_queue.push_back(item);
    wait_slot(5);
    send_command(reg_read(6));
    wait_cycles(200);
    require("read_counter", 4);
    finish_run();
  endtask

  // saturation corners
  task automatic test_saturation();
    logic [31:0] limits[4] = '{32'h7fff_7fff, 32'h8000_8000, 32'h7fff_8000, 32'h8000_7fff};
    logic [63:0] data;
    bin_auto = 1;
    bin_full_scale = 1;
    td_auto = 1;
    td_gap_min = 3;
    td_gap_max = 5;
    sample_mode = SAMPLE_FULL_SCALE;
    error_amplitude = 32767;
    apply_reset(4);
    wait_init();
    command_wait(reg_write(0, control_word(1, 0)));
    wait_cycles(20);
    for (int bin = 0; bin < 128; bin += 3) begin
      send_command(reg_write(2, limits[(bin / 3) % 4]));
      send_command(tap_write(bin & 1, bin, limits[(bin / 3 + 1) % 4]));
    end
    wait_cycles(400);

    // every sample derotates to the same point off its decision, so the frequency words run into their limits
    change_gain(31, 0);
    td_auto = 0;
    for (int n = 0; n < 300; n++) begin
      while (cycle + 1 < td_last_accept + 3 || td_presenting) @(monitor_done);
      for (int p = 0; p < 2; p++)
        data[32 * p +: 32] = cplx_word(rot(p ? cplx(2047, -32768) : cplx(-1, 32767),
                                           cos_t(model.theta_before[p] >> 14), sin_t(model.theta_before[p] >> 14)));
      send_sample(data, 0);
      @(monitor_done);
    end
    send_command(reg_read(10));
    send_command(reg_read(11));

    // the full-scale corner nearest the phase derotates past the 16-bit range
    for (int n = 0; n < 64; n++) begin
      while (cycle + 1 < td_last_accept + 3 || td_presenting) @(monitor_done);
      for (int p = 0; p < 2; p++)
        case ((model.theta_before[p] >> 22) & 3)
          0: data[32 * p +: 32] = 32'h7fff_7fff;
          1: data[32 * p +: 32] = 32'h7fff_8000;
          2: data[32 * p +: 32] = 32'h8000_8000;
          default: data[32 * p +: 32] = 32'h8000_7fff;
        endcase
      send_sample(data, 0);
      @(monitor_done);
    end
    td_auto = 1;
    change_gain(31, 31);
    wait_cycles(100);
    change_gain(2, 10);
    command_wait(reg_write(0, control_word(0, 0)));
    wait_slot(0);
    wait_cycles(1);
    wait_slot(0);
    for (int n = 0; n < 3; n++) begin
      wait_slot(30);
      send_error_block((model.slot_block - 1) & 15, 0, -1, 0, -1, 0, 1);
      wait_update_idle();
    end
    command_wait(reg_write(0, control_word(0, 31)));
    error_at(1, 10);
    wait_update_idle();
    for (int bin = 0; bin < 128; bin += 13) send_command(tap_read(bin & 1, (bin >> 2) & 1, bin));
    require("freq_saturated", 1);
    require("derotation_saturated", 1);
    require("update_completed", 3);
    finish_run();
  endtask

  // sample bursts at the one-in-three limit under a frequency offset
  task automatic test_bursts();
    bin_auto = 1;
    sample_mode = SAMPLE_CONSTELLATION;
    sample_rotation_step = '{120000, -90000};
    apply_reset(4);
    wait_init();
    change_gain(2, 6);
    for (int burst = 0; burst < 12; burst++) begin
      td_gap_min = 3;
      td_gap_max = 3;
      td_auto = 1;
      wait_cycles(3 * random_range(20, 40));
      td_auto = 0;
      wait_td_idle();
      wait_cycles(random_range(5, 40));
      send_command(reg_read(8 + burst % 4));
      if (burst == 6) change_gain(4, 8);
    end
    if (close_samples < 200) fail($sformatf("only %0d samples at the minimum spacing", close_samples));
    finish_run();
  endtask

  // replay of the model vectors, checked against both reference models
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic replay_case(string folder);
    string names[10] = '{"counts", "bin", "td", "ebin", "eq", "err", "sym", "registers", "taps", "counts"};
    logic [31:0] counts[7];
    logic [103:0] inputs[VECTOR_ROWS];
    logic [31:0] registers[12];
    logic [63:0] taps[256];
    longint base;
    int guard;
    bin_item_t slot;
    td_item_t sample;
    ebin_item_t word;
    int failures_before;
    failures_before = failures;
    foreach (names[n]) if (!readable({folder, "/", names[n], ".hex"})) return;
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/eq.hex"}, vector_eq);
    $readmemh({folder, "/err.hex"}, vector_err);
    $readmemh({folder, "/sym.hex"}, vector_sym);
    $readmemh({folder, "/registers.hex"}, registers);
    $readmemh({folder, "/taps.hex"}, taps);
    foreach (counts[n]) vector_count[n] = counts[n];
    if (counts[0] > VECTOR_ROWS || counts[1] > VECTOR_ROWS || counts[2] > VECTOR_ROWS || counts[3] > VECTOR_ROWS) begin
      fail({folder, " holds more rows than the bench takes"});
      return;
    end

    apply_reset(4);
    wait_init();
    base = cycle + 1;
    $readmemh({folder, "/bin.hex"}, inputs);
    for (int n = 0; n < counts[0]; n++) begin
      slot.at = base + inputs[n][103:72];
      slot.cfg = inputs[n][65];
      slot.last_mode = inputs[n][64] ? LAST_HIGH : LAST_LOW;
      slot.data = inputs[n][63:0];
      bin_queue.push_back(slot);
    end
    $readmemh({folder, "/td.hex"}, inputs);
    for (int n = 0; n < counts[1]; n++) begin
      sample.at = base + inputs[n][103:72];
      sample.gap = 0;
      sample.probe = 0;
      sample.data = inputs[n][63:0];
      td_queue.push_back(sample);
    end
    $readmemh({folder, "/ebin.hex"}, inputs);
    for (int n = 0; n < counts[2]; n++) begin
      word.at = base + inputs[n][103:72];
      word.gap = 0;
      word.block = inputs[n][71:68];
      word.last_mode = inputs[n][64] ? LAST_HIGH : LAST_LOW;
      word.data = inputs[n][63:0];
      ebin_queue.push_back(word);
    end
    eq_row = 0;
    err_row = 0;
    sym_row = 0;
    readback.delete();
    vector_active = 1;

    while (cycle < base + counts[6]) @(monitor_done);
    for (int address = 0; address < 12; address++) send_command(reg_read(address));
    for (int lane = 0; lane < 2; lane++)
      for (int bin = 0; bin < 128; bin++) begin
        send_command(tap_read(lane, 0, bin));
        send_command(tap_read(lane, 1, bin));
      end
    guard = 0;
    while (readback.size() < 12 + 512 && guard < 2000) begin
      @(monitor_done);
      guard++;
    end
    vector_active = 0;
    if (eq_row != counts[3] || err_row != counts[4] || sym_row != counts[5])
      fail($sformatf("%s: %0d/%0d/%0d eq, err and sym rows seen, %0d/%0d/%0d in the vectors", folder, eq_row, err_row, sym_row,
                     counts[3], counts[4], counts[5]));
    if (readback.size() < 12 + 512) begin
      fail({folder, ": read-back did not finish"});
      return;
    end
    // the read-back opens a new block, whose first slot takes one history buffer out of use
    if (counts[0] % 128 == 0) registers[3][4 + (counts[0] / 128) % 4] = 1'b0;
    for (int address = 0; address < 12; address++)
      if (readback[address][31:0] !== registers[address])
        fail($sformatf("%s: register %0d reads %h, model vector %h", folder, address, readback[address][31:0], registers[address]), 1);
    for (int n = 0; n < 256; n++)
      if ({readback[12 + 2 * n + 1][31:0], readback[12 + 2 * n][31:0]} !== taps[n])
        fail($sformatf("%s: tap word %0d of lane %0d reads %h, model vector %h", folder, n % 128, n / 128,
                       {readback[12 + 2 * n + 1][31:0], readback[12 + 2 * n][31:0]}, taps[n]));
    $display("vectors %s: %0d slots, %0d samples, %0d error words replayed, %0d mismatches", folder, counts[0], counts[1], counts[2],
             failures - failures_before);
  endtask

  task automatic test_vectors();
    string cases[7] = '{"workload", "saturation", "commands", "late_errors", "stale_wait_1", "stale_wait_2", "stale_wait_3"};
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    cycle_limit = 50000;
    foreach (cases[n]) replay_case({folder, "/", cases[n]});
    finish_run();
  endtask

  initial begin
    string name;
    longint period_ps;
    model = new();
    if ($value$plusargs("test=%s", name)) test_name = name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.667;
    prng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random64());
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    fork
      forever begin
        #((period_ps / 2) * 1ps);
        clk = 1'b1;
        #((period_ps - period_ps / 2) * 1ps);
        clk = 1'b0;
      end
      error_return();
    join_none
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "config": test_config();
      "freeze": test_freeze();
      "admission": test_admission();
      "phase": test_phase();
      "reset": test_reset();
      "framing": test_framing();
      "saturation": test_saturation();
      "bursts": test_bursts();
      "vectors": test_vectors();
      default: begin
        fail({"unknown test ", test_name});
        conclude();
      end
    endcase
  end

endmodule
