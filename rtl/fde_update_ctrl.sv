module fde_update_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // slot and word events, two cycles after acceptance
  input  logic        slot_valid,
  input  logic [6:0]  slot_index,
  input  logic [1:0]  slot_store,
  input  logic [3:0]  slot_block_early,
  input  logic        slot_first,
  input  logic        slot_last,
  input  logic        slot_early,
  input  logic        slot_control_write,
  input  logic        slot_freeze_bit,
  input  logic        word_valid,
  input  logic [6:0]  word_index,
  input  logic [6:0]  word_index_early,
  input  logic [3:0]  word_block,
  input  logic        word_young,
  output logic        word_keep,

  input  logic        frozen,
  input  logic [4:0]  mu,

  // initialization
  output logic        init_done,

  // history
  input  logic [63:0] hist_even_bins,
  input  logic [63:0] hist_odd_bins,
  output logic [3:0]  hist_en,
  output logic [3:0]  hist_we,
  output logic [6:0]  hist_addr [4],
  output logic [63:0] hist_wdata [4],
  input  logic [63:0] hist_rdata [4],
  output logic [3:0]  hist_valid,

  // error buffer reads
  output logic        ebuf_rd_en,
  output logic [5:0]  ebuf_rd_addr,
  input  logic [63:0] ebuf_x_rdata,
  input  logic [63:0] ebuf_y_rdata,

  // rotation of the history block
  output logic [1:0]  rot_slot,
  input  logic [15:0] rot_stored_c,
  input  logic [15:0] rot_stored_s,

  // update lane operands
  output logic [31:0] upd_err_x,
  output logic [31:0] upd_err_y,
  output logic [31:0] upd_bin_x,
  output logic [31:0] upd_bin_y,
  output logic [15:0] upd_rot_c,
  output logic [15:0] upd_rot_s,
  output logic [4:0]  upd_mu,
  output logic        gate_enable,

  // tap memories
  output logic        tapu_rd_en,
  output logic [6:0]  tapu_rd_addr,
  input  logic [63:0] tap_new_x,
  input  logic [63:0] tap_new_y,
  input  logic        config_we,
  input  logic        config_lane,
  input  logic [6:0]  config_addr,
  input  logic [63:0] config_data,
  output logic        tap_x_we,
  output logic        tap_y_we,
  output logic [6:0]  tap_x_addr,
  output logic [6:0]  tap_y_addr,
  output logic [63:0] tap_x_data,
  output logic [63:0] tap_y_data,

  // status and counters
  output logic        busy,
  output logic [1:0]  dropped_inc,
  output logic        lost_inc,
  output logic [7:0]  lost_amount
);

  localparam logic [6:0] LAG_LIMIT   = 7'd115;
  localparam logic [4:0] DRAIN       = 5'd16;
  localparam logic [4:0] RESTART_GAP = 5'd8;
  localparam logic [63:0] IDENTITY   = 64'h0000_0000_0000_4000;

  // initialization
  logic       init_active;
  logic [6:0] init_addr;

  always_ff @(posedge clk)
    if (rst) begin
      init_active <= 1'b1;
      init_addr   <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 7'd1;
      if (init_addr == 7'd127) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end

  // sequencer state
  logic       hist_on;
  logic       hist_restart;
  logic       wait_valid;
  logic [3:0] wait_block;
  logic       run_valid;
  logic [6:0] run_bin;
  logic [6:0] lag;
  logic       run_latest;
  logic       run_all_held;
  logic [4:0] since_step;
  logic       run_complete;
  logic       receive_live;
  logic [7:0] held_count;
  logic       held_seen;
  logic [2:0] held_valid;
  logic [2:0] held_first;
  logic [6:0] held_index [3];
  logic       next_reset;
  logic       next_up;
  logic [6:0] bin_up;
  logic [7:0] held_count_next;
  logic [2:0] held_case;
  logic [2:0] behind_case;
  logic       bin_held;
  logic       behind_word;

  assign busy = run_valid | (since_step != DRAIN);

  // freeze and resume
  logic freeze_now;
  logic resume_now;

  assign freeze_now = slot_valid & slot_control_write & slot_freeze_bit & ~frozen;
  assign resume_now = slot_valid & slot_control_write & ~slot_freeze_bit & frozen;

  // error word 0: admission
  logic       word_first;
  logic       admit;
  logic       refuse;

  assign word_first = word_valid & (word_index == 7'd0);
  assign admit = word_first & word_young & hist_valid[word_block[1:0]]
                 & ~frozen & ~freeze_now;
  assign refuse = word_first & ~admit;

  // error word 2a+1 of a newer block overtakes the running update
  logic overtake;

  assign overtake = word_valid & word_index[0] & receive_live & ~run_latest & run_valid
                    & behind_word;

  // slot: history writes
  logic hist_on_slot;
  logic hist_write;

  assign hist_on_slot = hist_on | (hist_restart & slot_first);
  assign hist_write = slot_valid & hist_on_slot & ~freeze_now;

  // slot: start of a waiting block
  // only an update that stopped early is followed by the restart gap
  logic       word0_held;
  logic       gap_met;
  logic       wait_old;
  logic       start_ready;
  logic       stale;
  logic       start;

  assign word0_held = held_seen & (held_count >= 8'd2);
  assign gap_met = run_complete | (since_step >= RESTART_GAP);
  assign start_ready = slot_valid & wait_valid & ~admit & ~(run_valid & ~overtake) & ~freeze_now
                       & gap_met & word0_held;
  assign start = start_ready & ~wait_old & slot_early;

  // a waiting block is dropped at age 4 even while its word 0 is not held,
  // since its 4-bit age would otherwise wrap and let it start on newer history
  assign stale = slot_valid & wait_valid & wait_old & ~admit & ~freeze_now;

  // age of the waiting block against the next cycle's slot
  // a block admitted in this cycle is compared by its own tag
  logic admit_old;
  logic wait_old_kept;

  assign admit_old = 4'(slot_block_early - word_block) >= 4'd4;
  assign wait_old_kept = 4'(slot_block_early - wait_block) >= 4'd4;

  always_ff @(posedge clk)
    wait_old <= admit ? admit_old : wait_old_kept;

  // slot: step of the running update
  logic       run_slot;
  logic       lag_over;
  logic       run_held;
  logic       step;
  logic       step_last;
  logic [6:0] step_bin;

  assign run_slot = slot_valid & run_valid & ~overtake & ~freeze_now;
  assign lag_over = lag > LAG_LIMIT;
  assign run_held = run_all_held | (~run_latest & held_seen) | bin_held;
  assign step = start | (run_slot & ~lag_over & run_held);
  assign step_bin = start ? 7'd0 : run_bin;
  assign step_last = run_slot & ~lag_over & run_held & (run_bin == 7'd127);

  // stops
  logic stop;

  assign stop = overtake | (run_slot & lag_over) | (freeze_now & run_valid);

  // drops
  logic drop_replaced;
  logic drop_frozen;

  assign drop_replaced = admit & wait_valid;
  assign drop_frozen = freeze_now & wait_valid;

  // compares against the next bin, one cycle ahead
  // the next bin is 1 when no update runs, else this bin or the one after.
  // both compares are made for each case and the case is picked a cycle later,
  // which keeps them off the path into the step decision.
  assign bin_up = run_bin + 7'd1;
  assign held_count_next = held_valid[2] ? {1'b0, held_index[2]} + 8'd1 : held_count;

  always_ff @(posedge clk) begin
    next_reset     <= ~run_valid | overtake;
    next_up        <= run_slot & step;
    held_case[0]   <= held_count_next >= 8'd2;
    held_case[1]   <= {1'b0, run_bin[6:1], 1'b1} < held_count_next;
    held_case[2]   <= {1'b0, bin_up[6:1], 1'b1} < held_count_next;
    behind_case[0] <= 7'd1 < word_index_early;
    behind_case[1] <= run_bin < word_index_early;
    behind_case[2] <= bin_up < word_index_early;
  end

  assign bin_held = next_reset ? held_case[0] : next_up ? held_case[2] : held_case[1];
  assign behind_word = next_reset ? behind_case[0] : next_up ? behind_case[2] : behind_case[1];

  // sequencer registers
  always_ff @(posedge clk)
    if (rst) begin
      hist_on      <= 1'b1;
      hist_restart <= 1'b0;
      hist_valid   <= '0;
      wait_valid   <= 1'b0;
      run_valid    <= 1'b0;
      run_complete <= 1'b0;
      since_step   <= DRAIN;
      receive_live <= 1'b0;
      dropped_inc  <= '0;
      lost_inc     <= 1'b0;
    end else begin
      if (freeze_now) begin
        hist_on      <= 1'b0;
        hist_restart <= 1'b0;
        hist_valid   <= '0;
      end else begin
        if (hist_write & slot_first) begin
          hist_on      <= 1'b1;
          hist_restart <= 1'b0;
          hist_valid[slot_store] <= 1'b0;
        end
        if (hist_write & slot_last)
          hist_valid[slot_store] <= 1'b1;
        if (resume_now)
          hist_restart <= 1'b1;
      end

      if (admit)
        wait_valid <= 1'b1;
      else if (start | stale | drop_frozen)
        wait_valid <= 1'b0;

      if (start)
        run_valid <= 1'b1;
      else if (stop | step_last)
        run_valid <= 1'b0;

      if (start)
        run_complete <= 1'b0;
      else if (step_last)
        run_complete <= 1'b1;

      if (step)
        since_step <= 5'd1;
      else if (since_step != DRAIN)
        since_step <= since_step + 5'd1;

      if (word_first)
        receive_live <= admit;
      else if (stale | drop_frozen)
        receive_live <= 1'b0;

      dropped_inc <= 2'(refuse) + {1'b0, drop_replaced | drop_frozen | stale};
      lost_inc    <= stop;
    end

  always_ff @(posedge clk) begin
    if (admit)
      wait_block <= word_block;

    // loaded whenever no update runs, so that a start needs no select of its own
    if (~run_valid | overtake) begin
      run_bin <= 7'd1;
      lag     <= slot_index;
    end else if (run_slot) begin
      if (step)
        run_bin <= run_bin + 7'd1;
      else
        lag <= lag + 7'd1;
    end

    lost_amount <= 8'd128 - {1'b0, run_bin};
  end

  assign word_keep = word_first ? admit : receive_live;

  // held words
  // words count as held four cycles after acceptance, so the count runs on a
  // copy of the word events delayed by three more cycles.
  always_ff @(posedge clk)
    if (rst) begin
      held_valid <= '0;
      held_first <= '0;
    end else begin
      held_valid <= {held_valid[1:0], word_valid & word_keep};
      held_first <= {held_first[1:0], admit};
    end

  always_ff @(posedge clk) begin
    held_index[0] <= word_index;
    held_index[1] <= held_index[0];
    held_index[2] <= held_index[1];
  end

  always_ff @(posedge clk)
    if (rst) begin
      held_count <= '0;
      held_seen  <= 1'b0;
    end else begin
      if (held_valid[2])
        held_count <= {1'b0, held_index[2]} + 8'd1;
      if (admit)
        held_seen <= 1'b0;
      else if (held_first[2])
        held_seen <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (start)
      run_latest <= 1'b1;
    else if (admit)
      run_latest <= 1'b0;

    if (start)
      run_all_held <= 1'b0;
    else if (~run_latest & held_seen)
      run_all_held <= 1'b1;
  end

  // rotation and step shift, latched at the start
  logic [15:0] run_rot_c;
  logic [15:0] run_rot_s;
  logic [4:0]  run_mu;

  assign rot_slot = wait_block[1:0];

  always_ff @(posedge clk)
    if (start) begin
      run_rot_c <= rot_stored_c;
      run_rot_s <= rot_stored_s;
      run_mu    <= mu;
    end

  // clock gate of the update lanes
  always_ff @(posedge clk)
    gate_enable <= rst | busy;

  // history write of a pair, three cycles after the odd slot
  logic       write_pair;
  logic       write_bank;
  logic [6:0] write_addr;

  always_ff @(posedge clk)
    if (rst)
      write_pair <= 1'b0;
    else
      write_pair <= hist_write & slot_index[0];

  always_ff @(posedge clk) begin
    write_bank <= slot_store[1];
    write_addr <= {slot_store[0], slot_index[6:1]};
  end

  // step pipeline
  // stage n holds the step issued in the slot accepted n cycles earlier
  logic        pipe_valid [3:15];
  logic [6:0]  pipe_bin   [3:15];
  logic        read_bank;
  logic [6:0]  read_addr;
  logic        pipe_bank  [4:6];
  logic [36:0] pipe_setting [4:6];

  always_ff @(posedge clk)
    if (rst) begin
      for (int stage = 3; stage <= 15; stage++)
        pipe_valid[stage] <= 1'b0;
    end else begin
      pipe_valid[3] <= step;
      for (int stage = 4; stage <= 15; stage++)
        pipe_valid[stage] <= pipe_valid[stage-1];
    end

  always_ff @(posedge clk) begin
    pipe_bin[3] <= step_bin;
    for (int stage = 4; stage <= 15; stage++)
      pipe_bin[stage] <= pipe_bin[stage-1];
    if (start)
      read_bank <= wait_block[1];
  end

  always_ff @(posedge clk)
    if (start)
      read_addr[6] <= wait_block[0];

  // The next update can start in the slot after the last step and latch its
  // own values while earlier steps are in flight. Each step therefore carries
  // the bank, rotation and step shift of its update from stage 3 on.
  always_ff @(posedge clk) begin
    pipe_bank[4]    <= read_bank;
    pipe_setting[4] <= {run_mu, run_rot_s, run_rot_c};
    for (int stage = 5; stage <= 6; stage++) begin
      pipe_bank[stage]    <= pipe_bank[stage-1];
      pipe_setting[stage] <= pipe_setting[stage-1];
    end
    {upd_mu, upd_rot_s, upd_rot_c} <= pipe_setting[6];
  end

  assign read_addr[5:0] = pipe_bin[3][6:1];

  // history read of a pair
  // the even step reads the pair three cycles after its slot, or four when the
  // bank is being written then. Writes are never in consecutive cycles, so the
  // second try always succeeds.
  logic read_request;
  logic read_conflict;
  logic read_deferred;
  logic read_now;
  logic [6:0] deferred_addr;

  assign read_request = pipe_valid[3] & ~pipe_bin[3][0];
  assign read_conflict = read_request & write_pair & (write_bank == read_bank);
  assign read_now = read_request & ~read_conflict;

  always_ff @(posedge clk)
    if (rst)
      read_deferred <= 1'b0;
    else
      read_deferred <= read_conflict;

  always_ff @(posedge clk)
    deferred_addr <= {read_addr[6], read_addr[5:0]};

  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      logic write_here;
      logic read_here;
      logic deferred_here;

      write_here = write_pair & (write_bank == bank[0]);
      read_here = read_now & (read_bank == bank[0]);
      deferred_here = read_deferred & (pipe_bank[4] == bank[0]);
      for (int half = 0; half < 2; half++) begin
        hist_en[2*bank+half] = write_here | read_here | deferred_here;
        hist_we[2*bank+half] = write_here;
        hist_addr[2*bank+half] = write_here ? write_addr : deferred_here ? deferred_addr : read_addr;
      end
      hist_wdata[2*bank]   = hist_even_bins;
      hist_wdata[2*bank+1] = hist_odd_bins;
    end

  // pair operands
  logic         late [5:7];
  logic         odd  [5:7];
  logic         pair_arrives;
  logic         pair_bank;
  logic [127:0] pair_rdata;
  logic [127:0] pair_hold;
  logic [127:0] pair;
  logic [63:0]  step_bins;

  always_ff @(posedge clk) begin
    late[5] <= read_deferred;
    late[6] <= late[5];
    late[7] <= late[6];
    odd[5]  <= pipe_bin[4][0];
    odd[6]  <= odd[5];
    odd[7]  <= odd[6];
  end

  // bank of the pair that arrives in the next cycle, at stage 6 or at stage 7 when late
  always_ff @(posedge clk)
    pair_bank <= late[6] ? pipe_bank[6] : pipe_bank[5];

  assign pair_rdata = pair_bank ? {hist_rdata[3], hist_rdata[2]} : {hist_rdata[1], hist_rdata[0]};
  assign pair_arrives = (pipe_valid[6] & ~pipe_bin[6][0] & ~late[6])
                        | (pipe_valid[7] & ~pipe_bin[7][0] & late[7]);

  logic pair_clk;

  fde_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (rst | pair_arrives),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk)
    if (pair_arrives)
      pair_hold <= pair_rdata;

  assign pair = (late[7] & ~odd[7]) ? pair_rdata : pair_hold;
  assign step_bins = odd[7] ? pair[127:64] : pair[63:0];
  assign upd_bin_x = step_bins[31:0];
  assign upd_bin_y = step_bins[63:32];

  // error operands
  logic [63:0] ebuf_x_hold;
  logic [63:0] ebuf_y_hold;

  assign ebuf_rd_en = read_request;
  assign ebuf_rd_addr = pipe_bin[3][6:1];

  logic ebuf_arrives;
  logic ebuf_clk;

  assign ebuf_arrives = pipe_valid[6] & ~pipe_bin[6][0];

  fde_clock_gate u_ebuf_gate (
    .clk     (clk),
    .enable  (rst | ebuf_arrives),
    .test_en (scan_en),
    .gclk    (ebuf_clk)
  );

  always_ff @(posedge ebuf_clk)
    if (ebuf_arrives) begin
      ebuf_x_hold <= ebuf_x_rdata;
      ebuf_y_hold <= ebuf_y_rdata;
    end

  assign upd_err_x = odd[7] ? ebuf_x_hold[63:32] : ebuf_x_hold[31:0];
  assign upd_err_y = odd[7] ? ebuf_y_hold[63:32] : ebuf_y_hold[31:0];

  // update copy read and tap writes
  assign tapu_rd_en = pipe_valid[10];
  assign tapu_rd_addr = pipe_bin[10];

  always_comb begin
    tap_x_we   = 1'b0;
    tap_y_we   = 1'b0;
    tap_x_addr = config_addr;
    tap_y_addr = config_addr;
    tap_x_data = config_data;
    tap_y_data = config_data;
    if (init_active) begin
      tap_x_we   = 1'b1;
      tap_y_we   = 1'b1;
      tap_x_addr = init_addr;
      tap_y_addr = init_addr;
      tap_x_data = IDENTITY;
      tap_y_data = IDENTITY;
    end else if (pipe_valid[15]) begin
      tap_x_we   = 1'b1;
      tap_y_we   = 1'b1;
      tap_x_addr = pipe_bin[15];
      tap_y_addr = pipe_bin[15];
      tap_x_data = tap_new_x;
      tap_y_data = tap_new_y;
    end else if (config_we) begin
      tap_x_we = ~config_lane;
      tap_y_we = config_lane;
    end
  end

endmodule
