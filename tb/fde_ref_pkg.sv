`timescale 1ns/1ps

package fde_ref_pkg;
  import fde_math_pkg::*;

  localparam int LAG_LIMIT = 115;
  localparam int DRAIN_CYCLES = 16;
  localparam int RESTART_CYCLES = 8;
  localparam int VISIBLE_CYCLES = 12;
  localparam int LOOP_DELAY = 8;
  localparam int WORD_HOLD_CYCLES = 4;

  localparam int DROPPED_BLOCKS = 0;
  localparam int BINS_NOT_REACHED = 1;
  localparam int FRAMING_ERRORS = 2;
  localparam int REFUSED = 3;

  localparam logic [63:0] IDENTITY_TAP = 64'h0000_0000_0000_4000;

  typedef struct {
    bit cfg;
    bit last;
    logic [3:0] block;
    logic [63:0] data;
    logic [63:0] mask;
    bit range;
    int low;
    int high;
    longint cycle;
  } eq_expect_t;

  typedef struct {
    logic [63:0] data;
    longint cycle;
  } err_expect_t;

  typedef struct {
    logic [63:0] data;
    logic [9:0] dec_x;
    logic [9:0] dec_y;
    longint cycle;
    cplx_t sample[2];
    int phase[2];
    int pterm[2];
    int probe;
  } sym_expect_t;

  typedef struct {
    longint cycle;
    int bin;
    logic [63:0] word[2];
  } tap_write_t;

  typedef struct {
    longint cycle;
    int pterm[2];
    int iterm[2];
  } loop_term_t;

  class fde_error_block;
    int tag;
    int age;
    longint admitted;
    bit dropped;
    cplx_t ex[128];
    cplx_t ey[128];
    longint odd_cycle[64];

    function new(int tag);
      this.tag = tag;
      dropped = 0;
      foreach (odd_cycle[a]) odd_cycle[a] = -1;
    endfunction

    function bit held(int bin, longint cycle);
      longint accepted;
      accepted = odd_cycle[bin >> 1];
      return accepted >= 0 && accepted + WORD_HOLD_CYCLES <= cycle;
    endfunction
  endclass

  class fde_ref;
    bit freeze;
    int mu;
    int kp;
    int ki;
    logic [31:0] tap_stage;
    bit framing_seen;
    bit resume_window;
    int count_low[4];
    int count_high[4];

    logic [63:0] tap_update[2][128];
    logic [63:0] tap_filter[2][128];
    tap_write_t pending_writes[$];

    int slot_index;
    int slot_block;
    int word_index;

    logic [63:0] history[16][128];
    bit history_run;
    bit history_current;
    bit history_valid[4];
    int history_tag[4];
    int rot_c[16];
    int rot_s[16];

    fde_error_block running_block;
    fde_error_block waiting_block;
    fde_error_block receiving_block;
    bit running;
    int next_bin;
    int start_block;
    int update_mu;
    int update_c;
    int update_s;
    longint last_step;
    bit last_update_complete;
    tap_write_t step_log[$];

    int theta[2];
    int theta_before[2];
    int freq[2];
    bit sample_before;
    loop_term_t loop_terms[$];

    eq_expect_t eq_queue[$];
    err_expect_t err_queue[$];
    sym_expect_t sym_queue[$];

    int stat[string];

    // macro clock pulses due since reset
    int filter_reads;
    int update_reads;
    int tap_writes[2];
    int history_clocks[2];
    int error_reads;
    int error_writes;

    // per-cycle scratch
    int count_step[4];
    bit count_clear[4];
    int framing_events;
    bit overtaken_now;
    bit command_freeze;
    bit command_resume;
    bit command_tap_write;
    int command_tap_lane;
    int command_tap_bin;
    logic [63:0] command_tap_word;
    bit pending_control;
    int pending_mu;
    bit pending_gain;
    int pending_kp;
    int pending_ki;
    bit pending_stage;
    logic [31:0] pending_stage_value;
    eq_expect_t command_response;
    int command_outcome;
    longint current_cycle;
    int sample_probe;

    function new();
      reset();
    endfunction

    function void note(string key, int amount = 1);
      if (stat.exists(key)) stat[key] = stat[key] + amount;
      else stat[key] = amount;
    endfunction

    function int seen(string key);
      return stat.exists(key) ? stat[key] : 0;
    endfunction

    function void reset();
      freeze = 0;
      mu = 16;
      kp = 0;
      ki = 7;
      tap_stage = 0;
      framing_seen = 0;
      resume_window = 0;
      foreach (count_low[n]) begin
        count_low[n] = 0;
        count_high[n] = 0;
      end
      foreach (tap_update[lane, bin]) begin
        tap_update[lane][bin] = IDENTITY_TAP;
        tap_filter[lane][bin] = IDENTITY_TAP;
      end
      pending_writes.delete();
      slot_index = 0;
      slot_block = 0;
      word_index = 0;
      history_run = 1;
      history_current = 0;
      foreach (history_valid[j]) begin
        history_valid[j] = 0;
        history_tag[j] = -1;
      end
      foreach (rot_c[b]) begin
        rot_c[b] = 16384;
        rot_s[b] = 0;
      end
      running_block = null;
      waiting_block = null;
      receiving_block = null;
      running = 0;
      next_bin = 0;
      start_block = 0;
      last_step = -1000;
      last_update_complete = 1;
      step_log.delete();
      theta = '{0, 0};
      theta_before = '{0, 0};
      freq = '{0, 0};
      sample_before = 0;
      loop_terms.delete();
      eq_queue.delete();
      err_queue.delete();
      sym_queue.delete();
      sample_probe = 0;
      filter_reads = 0;
      update_reads = 0;
      tap_writes = '{0, 0};
      history_clocks = '{0, 0};
      error_reads = 0;
      error_writes = 0;
    endfunction

    function bit history_ok(int block);
      return history_valid[block & 3] && history_tag[block & 3] == block;
    endfunction

    function bit update_busy(longint cycle);
      return running || cycle < last_step + DRAIN_CYCLES;
    endfunction

    // after an update that stopped early, its last writes to the update copy must land first
    function bit start_allowed(longint cycle);
      return cycle > last_step && (last_update_complete || cycle >= last_step + RESTART_CYCLES);
    endfunction

    // a waiting block starts in a slot accepted at this cycle, with the slot counters as they stand
    function bit would_start(longint cycle);
      if (running || freeze || waiting_block == null) return 0;
      if (!start_allowed(cycle) || !waiting_block.held(0, cycle)) return 0;
      if (waiting_block.age + (slot_index == 0 ? 1 : 0) >= 4) return 0;
      return slot_index <= LAG_LIMIT;
    endfunction

    function int step_at(longint cycle);
      foreach (step_log[n]) if (step_log[n].cycle == cycle) return step_log[n].bin;
      return -1;
    endfunction

    function void drop(fde_error_block block, string reason);
      block.dropped = 1;
      count_step[DROPPED_BLOCKS]++;
      note({"drop_", reason});
    endfunction

    function void stop_update(string reason);
      count_step[BINS_NOT_REACHED] += 128 - next_bin;
      note({"stop_", reason});
      last_update_complete = 0;
      running = 0;
      running_block = null;
    endfunction

    function logic [31:0] status_word(longint cycle);
      logic [31:0] value;
      value = 0;
      value[0] = freeze;
      value[1] = update_busy(cycle);
      value[2] = framing_seen;
      for (int j = 0; j < 4; j++) value[4 + j] = history_valid[j];
      return value;
    endfunction

    function void read_register(int address, longint cycle, ref eq_expect_t response);
      logic [31:0] value;
      value = 0;
      case (address)
        0: begin
          value[0] = freeze;
          value[12:8] = mu[4:0];
        end
        1: begin
          value[4:0] = kp[4:0];
          value[12:8] = ki[4:0];
        end
        2: value = tap_stage;
        3: begin
          value = status_word(cycle);
          if (resume_window) response.mask[0] = 0;
        end
        4, 5, 6, 7: begin
          response.range = 1;
          response.low = count_low[address - 4];
          response.high = count_high[address - 4];
          response.mask[31:0] = 0;
        end
        8, 9: value = {8'h00, theta[address - 8][23:0]};
        10, 11: value = {{8{freq[address - 10][23]}}, freq[address - 10][23:0]};
        default: ;
      endcase
      response.data[31:0] = value;
    endfunction

    // responses use the state as it stood before the slot, so this runs first in a cycle
    // nothing is called inside the case, because the simulator's default optimisation dropped an
    // assignment that a call followed in one of its branches
    function void decode_command(longint cycle, logic [63:0] command);
      logic [3:0] opcode;
      int address;
      int lane;
      int bin;
      string events[$];
      opcode = command[63:60];
      address = command[55:48];
      lane = command[56];
      bin = command[54:48];
      command_outcome = 0;
      command_response.cfg = 1;
      command_response.data = command;
      command_response.mask = '1;
      command_response.range = 0;
      command_response.low = 0;
      command_response.high = 0;
      case (opcode)
        4'd0: events.push_back("cmd_nop");
        4'd1: begin
          events.push_back("cmd_write");
          case (address)
            0: begin
              pending_control = 1;
              pending_mu = command[12:8];
              if (command[0] && !freeze) command_freeze = 1;
              if (!command[0] && freeze) command_resume = 1;
            end
            1: begin
              pending_gain = 1;
              pending_kp = command[4:0];
              pending_ki = command[12:8];
            end
            2: begin
              pending_stage = 1;
              pending_stage_value = command[31:0];
            end
            4, 5, 6, 7: begin
              count_clear[address - 4] = 1;
              events.push_back("clear_counter");
            end
            default: command_outcome = 2;
          endcase
        end
        4'd2: begin
          events.push_back("cmd_read");
          if (address > 11) command_outcome = 2;
          else if (address >= 4 && address <= 7) events.push_back("read_counter");
        end
        4'd3: begin
          if (freeze && cycle >= last_step + DRAIN_CYCLES) begin
            command_tap_write = 1;
            command_tap_lane = lane;
            command_tap_bin = bin;
            command_tap_word = {tap_stage, command[31:0]};
            events.push_back("tap_write_done");
            if (cycle == last_step + DRAIN_CYCLES) events.push_back("tap_write_drain_end");
            if (bin == ((slot_index + 1) & 127)) events.push_back("tap_write_next_slot");
            if (bin == ((slot_index - 1) & 127)) events.push_back("tap_write_previous_slot");
          end else begin
            command_outcome = 1;
            events.push_back("tap_write_refused");
            if (freeze) events.push_back("tap_write_refused_drain");
            if (freeze && cycle == last_step + DRAIN_CYCLES - 1) events.push_back("tap_write_refused_last");
          end
        end
        4'd4: begin
          command_response.data[31:0] = command[57] ? tap_filter[lane][bin][63:32] : tap_filter[lane][bin][31:0];
          events.push_back("tap_read");
          foreach (pending_writes[n])
            if (pending_writes[n].bin == bin && pending_writes[n].cycle == cycle - VISIBLE_CYCLES + 1 &&
                pending_writes[n].word[lane] != tap_filter[lane][bin]) events.push_back("readback_before_boundary");
          foreach (step_log[n])
            if (step_log[n].cycle == cycle - VISIBLE_CYCLES && step_log[n].bin == bin) events.push_back("readback_at_boundary");
        end
        default: begin
          command_outcome = 2;
          events.push_back("cmd_unknown");
        end
      endcase
      if (opcode == 4'd2 && address <= 11) read_register(address, cycle, command_response);
      if (command_outcome != 0) count_step[REFUSED]++;
      command_response.data[59:56] = 4'(command_outcome);
      foreach (events[n]) note(events[n]);
    endfunction

    function void accept_word(longint cycle, bit last, logic [3:0] block, logic [63:0] data);
      int index;
      int age;
      fde_error_block candidate;
      string reason;
      index = word_index;
      if (last != (index == 127)) begin
        framing_events++;
        framing_seen = 1;
      end
      if (index == 0) begin
        age = (slot_block - block) & 15;
        candidate = new(block);
        reason = "";
        if (freeze) reason = "frozen";
        else if (age < 1 || age > 3) reason = "age";
        else if (!history_ok(block)) reason = "history";
        if (reason != "") begin
          drop(candidate, reason);
          receiving_block = null;
        end else begin
          if (waiting_block != null) drop(waiting_block, "replaced");
          candidate.age = age;
          candidate.admitted = cycle;
          waiting_block = candidate;
          receiving_block = candidate;
          note($sformatf("admit_age%0d", age));
        end
      end
      if (receiving_block != null && !receiving_block.dropped) begin
        receiving_block.ex[index] = lo_cplx(data[31:0]);
        receiving_block.ey[index] = lo_cplx(data[63:32]);
        if (index[0]) begin
          receiving_block.odd_cycle[index >> 1] = cycle;
          error_writes++;
          // the update ends before this cycle's slot, which may then start the newer block
          if (running && receiving_block != running_block && next_bin <= index - 1) begin
            stop_update("overtaken");
            overtaken_now = 1;
          end
        end
      end
      word_index = (index + 1) & 127;
    endfunction

    function void issue_step(longint cycle, int block);
      int n;
      int i;
      cplx_t x;
      cplx_t y;
      cplx_t w;
      cplx_t direct_tap;
      cplx_t cross_tap;
      tap_write_t write;
      n = running_block.tag;
      i = next_bin;
      x = lo_cplx(history[n][i][31:0]);
      y = lo_cplx(history[n][i][63:32]);

      w = rot(y, update_c, update_s);
      direct_tap = lms(lo_cplx(tap_update[0][i][31:0]), running_block.ex[i], x, update_mu);
      cross_tap = lms(lo_cplx(tap_update[0][i][63:32]), running_block.ex[i], w, update_mu);
      tap_update[0][i] = {cplx_word(cross_tap), cplx_word(direct_tap)};

      w = rot(x, update_c, -update_s);
      direct_tap = lms(lo_cplx(tap_update[1][i][31:0]), running_block.ey[i], y, update_mu);
      cross_tap = lms(lo_cplx(tap_update[1][i][63:32]), running_block.ey[i], w, update_mu);
      tap_update[1][i] = {cplx_word(cross_tap), cplx_word(direct_tap)};

      write.cycle = cycle;
      write.bin = i;
      write.word[0] = tap_update[0][i];
      write.word[1] = tap_update[1][i];
      pending_writes.push_back(write);
      step_log.push_back(write);
      if (step_log.size() > 32) void'(step_log.pop_front());

      if (((block - n) & 15) == 4 && (rot_c[block] != update_c || rot_s[block] != update_s)) note("late_rotation_kept");
      last_step = cycle;
      note("step");
      update_reads++;
      tap_writes[0]++;
      tap_writes[1]++;
      if (!i[0]) begin
        error_reads++;
        history_clocks[(n >> 1) & 1]++;
      end
      next_bin++;
      if (next_bin == 128) begin
        last_update_complete = 1;
        running = 0;
        running_block = null;
        note("update_completed");
      end
    endfunction

    function void step_or_start(longint cycle, int block, int index);
      int lag;
      if (waiting_block != null && waiting_block.age >= 4) begin
        if (!waiting_block.held(0, cycle)) note("drop_stale_unheld");
        drop(waiting_block, "stale");
        waiting_block = null;
      end
      if (running) begin
        lag = 128 * ((block - start_block) & 15) + index - next_bin;
        if (lag > LAG_LIMIT) stop_update("lag");
        else if (running_block.held(next_bin, cycle)) issue_step(cycle, block);
        else note("step_waits");
      end else if (waiting_block != null && start_allowed(cycle) && waiting_block.held(0, cycle)) begin
        if (index <= LAG_LIMIT) begin
          if (overtaken_now) note("start_at_overtake");
          if (cycle < last_step + DRAIN_CYCLES) note(last_update_complete ? "start_back_to_back" : "start_after_stop");
          if (!last_update_complete && cycle == last_step + RESTART_CYCLES) note("start_at_restart_limit");
          running = 1;
          running_block = waiting_block;
          waiting_block = null;
          next_bin = 0;
          start_block = block;
          update_mu = mu;
          update_c = rot_c[running_block.tag];
          update_s = rot_s[running_block.tag];
          note("update_started");
          note($sformatf("start_age%0d", running_block.age));
          if (index == 0) note("start_slot0");
          issue_step(cycle, block);
        end else begin
          note("start_deferred");
        end
      end
    endfunction

    function void accept_slot(longint cycle, bit cfg, bit last, logic [63:0] data);
      int block;
      int index;
      int delta;
      cplx_t x;
      cplx_t y;
      cplx_t w;
      cplx_t out_x;
      cplx_t out_y;
      eq_expect_t entry;
      block = slot_block;
      index = slot_index;

      if (index == 0) begin
        delta = (theta[0] - theta[1]) & 24'hff_ffff;
        rot_c[block] = cos_t(delta >> 14);
        rot_s[block] = sin_t(delta >> 14);
        history_current = history_run && !freeze;
        if (history_current) begin
          history_valid[block & 3] = 0;
          history_tag[block & 3] = block;
        end
        resume_window = 0;

        // a waiting block ages with each slot 0, except one admitted in this cycle, whose age at
        // admission already counts this block
        if (waiting_block != null && waiting_block.admitted < cycle) waiting_block.age++;
      end

      x = cfg ? cplx(0, 0) : lo_cplx(data[31:0]);
      y = cfg ? cplx(0, 0) : lo_cplx(data[63:32]);
      if (cfg) begin
        entry = command_response;
      end else begin
        w = rot(y, rot_c[block], rot_s[block]);
        out_x = mac2(lo_cplx(tap_filter[0][index][31:0]), x, lo_cplx(tap_filter[0][index][63:32]), w);
        w = rot(x, rot_c[block], -rot_s[block]);
        out_y = mac2(lo_cplx(tap_filter[1][index][31:0]), y, lo_cplx(tap_filter[1][index][63:32]), w);
        entry.cfg = 0;
        entry.data = {cplx_word(out_y), cplx_word(out_x)};
        entry.mask = '1;
        entry.range = 0;
        entry.low = 0;
        entry.high = 0;
      end
      entry.last = index == 127;
      entry.block = block[3:0];
      entry.cycle = cycle;
      eq_queue.push_back(entry);

      if (command_freeze) begin
        if (running) stop_update("freeze");
        if (waiting_block != null) begin
          drop(waiting_block, "freeze");
          waiting_block = null;
        end
        foreach (history_valid[j]) history_valid[j] = 0;
        history_current = 0;
        history_run = 0;
        freeze = 1;
        note("freeze");
      end else begin
        step_or_start(cycle, block, index);
      end

      filter_reads++;
      if (command_tap_write) begin
        tap_writes[command_tap_lane]++;
        tap_update[command_tap_lane][command_tap_bin] = command_tap_word;
        tap_filter[command_tap_lane][command_tap_bin] = command_tap_word;
      end

      if (history_current) begin
        history[block][index] = {cplx_word(y), cplx_word(x)};
        if (index[0]) history_clocks[(block >> 1) & 1]++;
        if (index == 127) history_valid[block & 3] = 1;
      end

      if (last != (index == 127)) begin
        framing_events++;
        framing_seen = 1;
      end
      slot_index = (index + 1) & 127;
      if (index == 127) slot_block = (block + 1) & 15;
    endfunction

    function int clamp_index(int index);
      if (index < -16) return -16;
      if (index > 15) return 15;
      return index;
    endfunction

    function void accept_sample(longint cycle, logic [63:0] data);
      sym_expect_t symbol;
      err_expect_t error;
      loop_term_t term;
      cplx_t y;
      cplx_t z;
      cplx_t e;
      int c;
      int s;
      int k_i;
      int k_q;
      int d_i;
      int d_q;
      longint pd;
      logic [9:0] decision;
      for (int p = 0; p < 2; p++) begin
        y = lo_cplx(p == 0 ? data[31:0] : data[63:32]);
        c = cos_t(theta_before[p] >> 14);
        s = sin_t(theta_before[p] >> 14);
        z = rot(y, c, -s);
        if (rnd(longint'(y.i) * c + longint'(y.q) * s, 14) != z.i || rnd(longint'(y.q) * c - longint'(y.i) * s, 14) != z.q)
          note("derotation_saturated");
        k_i = clamp_index(z.i >>> 10);
        k_q = clamp_index(z.q >>> 10);
        d_i = 2 * k_i + 1;
        d_q = 2 * k_q + 1;
        pd = longint'(z.q) * d_i - longint'(z.i) * d_q;
        term.pterm[p] = int'(rnd(pd, kp));
        term.iterm[p] = int'(rnd(pd, ki));
        e.i = sat16(rnd(longint'(d_i) * c - longint'(d_q) * s, 5) - y.i);
        e.q = sat16(rnd(longint'(d_i) * s + longint'(d_q) * c, 5) - y.q);
        decision = {k_q[4:0], k_i[4:0]};
        if (p == 0) begin
          symbol.data[31:0] = cplx_word(z);
          error.data[31:0] = cplx_word(e);
          symbol.dec_x = decision;
        end else begin
          symbol.data[63:32] = cplx_word(z);
          error.data[63:32] = cplx_word(e);
          symbol.dec_y = decision;
        end
        symbol.sample[p] = y;
        symbol.phase[p] = theta_before[p];
        symbol.pterm[p] = term.pterm[p];
      end
      symbol.cycle = cycle;
      symbol.probe = sample_probe;
      error.cycle = cycle;
      sym_queue.push_back(symbol);
      err_queue.push_back(error);
      term.cycle = cycle + LOOP_DELAY;
      loop_terms.push_back(term);
    endfunction

    function void advance_loop(bit sample_now);
      bit apply;
      longint next_theta;
      apply = loop_terms.size() > 0 && loop_terms[0].cycle == current_cycle;
      for (int p = 0; p < 2; p++) begin
        next_theta = longint'(theta[p]) + (sample_before ? freq[p] : 0) + (apply ? loop_terms[0].pterm[p] : 0);
        theta_before[p] = theta[p];
        theta[p] = int'(next_theta & 64'hff_ffff);
        if (apply) begin
          if (freq[p] + longint'(loop_terms[0].iterm[p]) != sat24(longint'(freq[p]) + loop_terms[0].iterm[p])) note("freq_saturated");
          freq[p] = sat24(longint'(freq[p]) + loop_terms[0].iterm[p]);
        end
      end
      if (apply) void'(loop_terms.pop_front());
      sample_before = sample_now;
    endfunction

    function void settle_counters();
      int step;
      int spread;
      for (int n = 0; n < 4; n++) begin
        step = count_step[n];
        spread = 0;
        if (n == FRAMING_ERRORS) begin
          step = framing_events > 0 ? 1 : 0;
          spread = framing_events > 1 ? framing_events - 1 : 0;
        end
        if (count_clear[n]) begin
          count_low[n] = 0;
          count_high[n] = step + spread > 65535 ? 65535 : step + spread;
        end else begin
          count_low[n] = count_low[n] + step > 65535 ? 65535 : count_low[n] + step;
          count_high[n] = count_high[n] + step + spread > 65535 ? 65535 : count_high[n] + step + spread;
        end
      end
    endfunction

    function void tick(longint cycle,
                       bit slot_valid, bit slot_cfg, bit slot_last, logic [63:0] slot_data,
                       bit word_valid, bit word_last, logic [3:0] word_block, logic [63:0] word_data,
                       bit sample_valid, logic [63:0] sample_data);
      current_cycle = cycle;
      foreach (count_step[n]) begin
        count_step[n] = 0;
        count_clear[n] = 0;
      end
      framing_events = 0;
      overtaken_now = 0;
      command_freeze = 0;
      command_resume = 0;
      command_tap_write = 0;
      pending_control = 0;
      pending_gain = 0;
      pending_stage = 0;

      while (pending_writes.size() > 0 && pending_writes[0].cycle + VISIBLE_CYCLES <= cycle) begin
        tap_filter[0][pending_writes[0].bin] = pending_writes[0].word[0];
        tap_filter[1][pending_writes[0].bin] = pending_writes[0].word[1];
        void'(pending_writes.pop_front());
      end

      if (slot_valid && slot_cfg) decode_command(cycle, slot_data);
      if (word_valid) accept_word(cycle, word_last, word_block, word_data);
      if (slot_valid) accept_slot(cycle, slot_cfg, slot_last, slot_data);
      if (sample_valid) accept_sample(cycle, sample_data);
      advance_loop(sample_valid);

      if (pending_control) mu = pending_mu;
      if (command_resume) begin
        freeze = 0;
        history_run = 1;
        resume_window = 1;
        note("resume");
      end
      if (pending_gain) begin
        kp = pending_kp;
        ki = pending_ki;
      end
      if (pending_stage) tap_stage = pending_stage_value;
      settle_counters();
    endfunction

  endclass

endpackage
