module fde (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic        bin_last,
  input  logic        bin_cfg,
  input  logic [15:0] bin_x_i,
  input  logic [15:0] bin_x_q,
  input  logic [15:0] bin_y_i,
  input  logic [15:0] bin_y_q,

  output logic        eq_valid,
  input  logic        eq_ready,
  output logic        eq_last,
  output logic        eq_cfg,
  output logic [3:0]  eq_block,
  output logic [15:0] eq_x_i,
  output logic [15:0] eq_x_q,
  output logic [15:0] eq_y_i,
  output logic [15:0] eq_y_q,

  input  logic        td_valid,
  output logic        td_ready,
  input  logic [15:0] td_x_i,
  input  logic [15:0] td_x_q,
  input  logic [15:0] td_y_i,
  input  logic [15:0] td_y_q,

  output logic        err_valid,
  input  logic        err_ready,
  output logic [15:0] err_x_i,
  output logic [15:0] err_x_q,
  output logic [15:0] err_y_i,
  output logic [15:0] err_y_q,

  input  logic        ebin_valid,
  output logic        ebin_ready,
  input  logic        ebin_last,
  input  logic [3:0]  ebin_block,
  input  logic [15:0] ebin_x_i,
  input  logic [15:0] ebin_x_q,
  input  logic [15:0] ebin_y_i,
  input  logic [15:0] ebin_y_q,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_x_i,
  output logic [15:0] sym_x_q,
  output logic [15:0] sym_y_i,
  output logic [15:0] sym_y_q,
  output logic [9:0]  sym_x_dec,
  output logic [9:0]  sym_y_dec
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = ^scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // reset tree
  logic [14:0] rst;
  logic        port_reset;

  fde_reset #(.CLONES(15)) u_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // output queues are cleared straight from the port so that the valid
  // outputs fall in the second cycle of reset, before the tree has acted.
  assign port_reset = ~rst_n;

  // settings and status
  logic        frozen;
  logic [4:0]  mu;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic        init_done;
  logic        busy;
  logic [3:0]  hist_valid;

  // bins in
  logic        eq_pop;
  logic        slot0;
  logic [1:0]  slot0_block;
  logic        slot_valid;
  logic [6:0]  slot_index;
  logic [1:0]  slot_store;
  logic [3:0]  slot_block_early;
  logic        slot_first;
  logic        slot_last;
  logic        slot_early;
  logic        slot_cfg;
  logic        slot_framing;
  logic        slot_control_write;
  logic [63:0] slot_word;
  logic        lane_valid;
  logic        lane_cfg;
  logic        lane_last;
  logic [3:0]  lane_block;
  logic [63:0] lane_x_bins;
  logic [63:0] lane_y_bins;
  logic [63:0] hist_odd_bins;
  logic [63:0] hist_even_bins;
  logic        tapf_rd_en;
  logic [6:0]  tapf_rd_addr;

  assign eq_pop = eq_valid & eq_ready;

  fde_bin_in #(.CREDITS(16)) u_bin_in (
    .clk                (clk),
    .rst                (rst[0]),
    .rst_n              (rst_n),
    .init_done          (init_done),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_last           (bin_last),
    .bin_cfg            (bin_cfg),
    .bin_data           ({bin_y_q, bin_y_i, bin_x_q, bin_x_i}),
    .eq_pop             (eq_pop),
    .slot0              (slot0),
    .slot0_block        (slot0_block),
    .slot_valid         (slot_valid),
    .slot_index         (slot_index),
    .slot_store         (slot_store),
    .slot_block_early   (slot_block_early),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .slot_early         (slot_early),
    .slot_cfg           (slot_cfg),
    .slot_framing       (slot_framing),
    .slot_control_write (slot_control_write),
    .slot_word          (slot_word),
    .lane_valid         (lane_valid),
    .lane_cfg           (lane_cfg),
    .lane_last          (lane_last),
    .lane_block         (lane_block),
    .lane_x_bins        (lane_x_bins),
    .lane_y_bins        (lane_y_bins),
    .hist_odd_bins      (hist_odd_bins),
    .hist_even_bins     (hist_even_bins),
    .tap_rd_en          (tapf_rd_en),
    .tap_rd_addr        (tapf_rd_addr)
  );

  // error bins in
  logic        word_valid;
  logic [6:0]  word_index;
  logic [6:0]  word_index_early;
  logic [3:0]  word_block;
  logic        word_young;
  logic        word_framing;
  logic        word_keep;
  logic        ebuf_wr_en;
  logic [5:0]  ebuf_wr_addr;
  logic [63:0] ebuf_x_wdata;
  logic [63:0] ebuf_y_wdata;

  fde_ebin_in u_ebin_in (
    .clk          (clk),
    .rst          (rst[1]),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .init_done    (init_done),
    .ebin_valid   (ebin_valid),
    .ebin_ready   (ebin_ready),
    .ebin_last    (ebin_last),
    .ebin_block   (ebin_block),
    .ebin_data    ({ebin_y_q, ebin_y_i, ebin_x_q, ebin_x_i}),
    .slot_block_early (slot_block_early),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_index_early (word_index_early),
    .word_block   (word_block),
    .word_young   (word_young),
    .word_framing (word_framing),
    .word_keep    (word_keep),
    .ebuf_wr_en   (ebuf_wr_en),
    .ebuf_wr_addr (ebuf_wr_addr),
    .ebuf_x_data  (ebuf_x_wdata),
    .ebuf_y_data  (ebuf_y_wdata)
  );

  // carrier recovery
  logic        sample_valid;
  logic [63:0] sample;
  logic        sym_x_ready;
  logic        sym_y_ready;
  logic [15:0] z_x_i;
  logic [15:0] z_x_q;
  logic [15:0] z_y_i;
  logic [15:0] z_y_q;
  logic [4:0]  k_x_i;
  logic [4:0]  k_x_q;
  logic [4:0]  dec_x_k_i;
  logic [4:0]  dec_x_k_q;
  logic [4:0]  k_y_i;
  logic [4:0]  k_y_q;
  logic [4:0]  dec_y_k_i;
  logic [4:0]  dec_y_k_q;
  logic        dec_x_valid;
  logic        dec_y_valid;
  logic [15:0] dec_x_c;
  logic [15:0] dec_x_s;
  logic [15:0] dec_y_c;
  logic [15:0] dec_y_s;
  logic [15:0] dec_x_y_i;
  logic [15:0] dec_x_y_q;
  logic [15:0] dec_y_y_i;
  logic [15:0] dec_y_y_q;
  logic [23:0] theta_x;
  logic [23:0] theta_y;
  logic [23:0] freq_x;
  logic [23:0] freq_y;

  fde_cr u_cr_x (
    .clk       (clk),
    .rst       (rst[4]),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_i      (sample[15:0]),
    .in_q      (sample[31:16]),
    .kp        (kp),
    .ki        (ki),
    .sym_valid (sym_x_ready),
    .z_i       (z_x_i),
    .z_q       (z_x_q),
    .k_i       (k_x_i),
    .k_q       (k_x_q),
    .dec_valid (dec_x_valid),
    .dec_k_i   (dec_x_k_i),
    .dec_k_q   (dec_x_k_q),
    .dec_c     (dec_x_c),
    .dec_s     (dec_x_s),
    .dec_y_i   (dec_x_y_i),
    .dec_y_q   (dec_x_y_q),
    .theta     (theta_x),
    .freq      (freq_x)
  );

  fde_cr u_cr_y (
    .clk       (clk),
    .rst       (rst[5]),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_i      (sample[47:32]),
    .in_q      (sample[63:48]),
    .kp        (kp),
    .ki        (ki),
    .sym_valid (sym_y_ready),
    .z_i       (z_y_i),
    .z_q       (z_y_q),
    .k_i       (k_y_i),
    .k_q       (k_y_q),
    .dec_valid (dec_y_valid),
    .dec_k_i   (dec_y_k_i),
    .dec_k_q   (dec_y_k_q),
    .dec_c     (dec_y_c),
    .dec_s     (dec_y_s),
    .dec_y_i   (dec_y_y_i),
    .dec_y_q   (dec_y_y_q),
    .theta     (theta_y),
    .freq      (freq_y)
  );

  // error formation
  logic        e_x_valid;
  logic        e_y_valid;
  logic [15:0] e_x_i;
  logic [15:0] e_x_q;
  logic [15:0] e_y_i;
  logic [15:0] e_y_q;

  fde_err_form u_err_x (
    .clk       (clk),
    .rst       (rst[6]),
    .scan_en   (scan_en),
    .dec_valid (dec_x_valid),
    .dec_k_i   (dec_x_k_i),
    .dec_k_q   (dec_x_k_q),
    .dec_c     (dec_x_c),
    .dec_s     (dec_x_s),
    .dec_y_i   (dec_x_y_i),
    .dec_y_q   (dec_x_y_q),
    .e_valid   (e_x_valid),
    .e_i       (e_x_i),
    .e_q       (e_x_q)
  );

  fde_err_form u_err_y (
    .clk       (clk),
    .rst       (rst[7]),
    .scan_en   (scan_en),
    .dec_valid (dec_y_valid),
    .dec_k_i   (dec_y_k_i),
    .dec_k_q   (dec_y_k_q),
    .dec_c     (dec_y_c),
    .dec_s     (dec_y_s),
    .dec_y_i   (dec_y_y_i),
    .dec_y_q   (dec_y_y_q),
    .e_valid   (e_y_valid),
    .e_i       (e_y_i),
    .e_q       (e_y_q)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic lockstep_unused;
  assign lockstep_unused = sym_y_ready ^ e_y_valid;
  // verilator lint_on UNUSEDSIGNAL

  // samples, errors and symbols
  logic        err_pop;
  logic        sym_pop;
  logic        sym_queue_valid;
  logic [83:0] sym_queue_data;

  assign err_pop = err_valid & err_ready;
  assign sym_pop = sym_valid & sym_ready;

  fde_td_ctrl #(.CREDITS(8), .SYM_WIDTH(84)) u_td_ctrl (
    .clk           (clk),
    .rst           (rst[9]),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .td_valid      (td_valid),
    .td_ready      (td_ready),
    .td_data       ({td_y_q, td_y_i, td_x_q, td_x_i}),
    .err_pop       (err_pop),
    .sym_pop       (sym_pop),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .sym_in_valid  (sym_x_ready),
    .sym_in_data   ({k_y_q, k_y_i, k_x_q, k_x_i, z_y_q, z_y_i, z_x_q, z_x_i}),
    .sym_out_valid (sym_queue_valid),
    .sym_out_data  (sym_queue_data)
  );

  fde_out_fifo #(.WIDTH(64), .DEPTH(8)) u_err_fifo (
    .clk       (clk),
    .rst       (port_reset | rst[11]),
    .scan_en   (scan_en),
    .gate_open (rst[11]),
    .in_valid  (e_x_valid),
    .in_data   ({e_y_q, e_y_i, e_x_q, e_x_i}),
    .out_valid (err_valid),
    .out_ready (err_ready),
    .out_data  ({err_y_q, err_y_i, err_x_q, err_x_i}),
    // verilator lint_off PINCONNECTEMPTY
    .space     ()
    // verilator lint_on PINCONNECTEMPTY
  );

  fde_out_fifo #(.WIDTH(84), .DEPTH(8)) u_sym_fifo (
    .clk       (clk),
    .rst       (port_reset | rst[12]),
    .scan_en   (scan_en),
    .gate_open (rst[12]),
    .in_valid  (sym_queue_valid),
    .in_data   (sym_queue_data),
    .out_valid (sym_valid),
    .out_ready (sym_ready),
    .out_data  ({sym_y_dec, sym_x_dec, sym_y_q, sym_y_i, sym_x_q, sym_x_i}),
    // verilator lint_off PINCONNECTEMPTY
    .space     ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // phase difference
  logic [15:0] rot_c;
  logic [15:0] rot_s;
  logic [1:0]  rot_slot;
  logic [15:0] rot_stored_c;
  logic [15:0] rot_stored_s;

  fde_phase_diff u_phase_diff (
    .clk       (clk),
    .rst       (rst[8]),
    .scan_en   (scan_en),
    .theta_x   (theta_x),
    .theta_y   (theta_y),
    .slot0     (slot0),
    .block_tag (slot0_block),
    .rot_c     (rot_c),
    .rot_s     (rot_s),
    .upd_slot  (rot_slot),
    .upd_c     (rot_stored_c),
    .upd_s     (rot_stored_s)
  );

  // tap memories
  logic [63:0] tapf_x_rdata;
  logic [63:0] tapf_y_rdata;
  logic [63:0] tapu_x_rdata;
  logic [63:0] tapu_y_rdata;
  logic        tapu_rd_en;
  logic [6:0]  tapu_rd_addr;
  logic        tap_x_we;
  logic        tap_y_we;
  logic [6:0]  tap_x_addr;
  logic [6:0]  tap_y_addr;
  logic [63:0] tap_x_wdata;
  logic [63:0] tap_y_wdata;
  logic        gate_open;

  assign gate_open = rst[14];

  fde_regfile_mem #(.DEPTH(128)) u_tapf_x (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rd_en     (tapf_rd_en),
    .rd_addr   (tapf_rd_addr),
    .rd_data   (tapf_x_rdata),
    .wr_en     (tap_x_we),
    .wr_addr   (tap_x_addr),
    .wr_data   (tap_x_wdata)
  );

  fde_regfile_mem #(.DEPTH(128)) u_tapf_y (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rd_en     (tapf_rd_en),
    .rd_addr   (tapf_rd_addr),
    .rd_data   (tapf_y_rdata),
    .wr_en     (tap_y_we),
    .wr_addr   (tap_y_addr),
    .wr_data   (tap_y_wdata)
  );

  fde_regfile_mem #(.DEPTH(128)) u_tapu_x (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rd_en     (tapu_rd_en),
    .rd_addr   (tapu_rd_addr),
    .rd_data   (tapu_x_rdata),
    .wr_en     (tap_x_we),
    .wr_addr   (tap_x_addr),
    .wr_data   (tap_x_wdata)
  );

  fde_regfile_mem #(.DEPTH(128)) u_tapu_y (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rd_en     (tapu_rd_en),
    .rd_addr   (tapu_rd_addr),
    .rd_data   (tapu_y_rdata),
    .wr_en     (tap_y_we),
    .wr_addr   (tap_y_addr),
    .wr_data   (tap_y_wdata)
  );

  // history
  logic [3:0]  hist_en;
  logic [3:0]  hist_we;
  logic [6:0]  hist_addr  [4];
  logic [63:0] hist_wdata [4];
  logic [63:0] hist_rdata [4];

  fde_hist_mem u_hist0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .en        (hist_en[0]),
    .we        (hist_we[0]),
    .addr      (hist_addr[0]),
    .wdata     (hist_wdata[0]),
    .rdata     (hist_rdata[0])
  );

  fde_hist_mem u_hist1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .en        (hist_en[1]),
    .we        (hist_we[1]),
    .addr      (hist_addr[1]),
    .wdata     (hist_wdata[1]),
    .rdata     (hist_rdata[1])
  );

  fde_hist_mem u_hist2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .en        (hist_en[2]),
    .we        (hist_we[2]),
    .addr      (hist_addr[2]),
    .wdata     (hist_wdata[2]),
    .rdata     (hist_rdata[2])
  );

  fde_hist_mem u_hist3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .en        (hist_en[3]),
    .we        (hist_we[3]),
    .addr      (hist_addr[3]),
    .wdata     (hist_wdata[3]),
    .rdata     (hist_rdata[3])
  );

  // error buffer
  logic        ebuf_rd_en;
  logic [5:0]  ebuf_rd_addr;
  logic [63:0] ebuf_x_rdata;
  logic [63:0] ebuf_y_rdata;

  fde_regfile_mem #(.DEPTH(64)) u_ebuf_x (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rd_en     (ebuf_rd_en),
    .rd_addr   (ebuf_rd_addr),
    .rd_data   (ebuf_x_rdata),
    .wr_en     (ebuf_wr_en),
    .wr_addr   (ebuf_wr_addr),
    .wr_data   (ebuf_x_wdata)
  );

  fde_regfile_mem #(.DEPTH(64)) u_ebuf_y (
    .clk       (clk),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rd_en     (ebuf_rd_en),
    .rd_addr   (ebuf_rd_addr),
    .rd_data   (ebuf_y_rdata),
    .wr_en     (ebuf_wr_en),
    .wr_addr   (ebuf_wr_addr),
    .wr_data   (ebuf_y_wdata)
  );

  // update sequencer
  logic [31:0] upd_err_x;
  logic [31:0] upd_err_y;
  logic [31:0] upd_bin_x;
  logic [31:0] upd_bin_y;
  logic [15:0] upd_rot_c;
  logic [15:0] upd_rot_s;
  logic [4:0]  upd_mu;
  logic        gate_enable;
  logic [63:0] tap_new_x;
  logic [63:0] tap_new_y;
  logic        config_we;
  logic        config_lane;
  logic [6:0]  config_addr;
  logic [63:0] config_data;
  logic [1:0]  dropped_inc;
  logic        lost_inc;
  logic [7:0]  lost_amount;

  fde_update_ctrl u_update_ctrl (
    .clk                (clk),
    .rst                (rst[2]),
    .scan_en            (scan_en),
    .slot_valid         (slot_valid),
    .slot_index         (slot_index),
    .slot_store         (slot_store),
    .slot_block_early   (slot_block_early),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .slot_early         (slot_early),
    .slot_control_write (slot_control_write),
    .slot_freeze_bit    (slot_word[0]),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_index_early   (word_index_early),
    .word_block         (word_block),
    .word_young         (word_young),
    .word_keep          (word_keep),
    .frozen             (frozen),
    .mu                 (mu),
    .init_done          (init_done),
    .hist_even_bins     (hist_even_bins),
    .hist_odd_bins      (hist_odd_bins),
    .hist_en            (hist_en),
    .hist_we            (hist_we),
    .hist_addr          (hist_addr),
    .hist_wdata         (hist_wdata),
    .hist_rdata         (hist_rdata),
    .hist_valid         (hist_valid),
    .ebuf_rd_en         (ebuf_rd_en),
    .ebuf_rd_addr       (ebuf_rd_addr),
    .ebuf_x_rdata       (ebuf_x_rdata),
    .ebuf_y_rdata       (ebuf_y_rdata),
    .rot_slot           (rot_slot),
    .rot_stored_c       (rot_stored_c),
    .rot_stored_s       (rot_stored_s),
    .upd_err_x          (upd_err_x),
    .upd_err_y          (upd_err_y),
    .upd_bin_x          (upd_bin_x),
    .upd_bin_y          (upd_bin_y),
    .upd_rot_c          (upd_rot_c),
    .upd_rot_s          (upd_rot_s),
    .upd_mu             (upd_mu),
    .gate_enable        (gate_enable),
    .tapu_rd_en         (tapu_rd_en),
    .tapu_rd_addr       (tapu_rd_addr),
    .tap_new_x          (tap_new_x),
    .tap_new_y          (tap_new_y),
    .config_we          (config_we),
    .config_lane        (config_lane),
    .config_addr        (config_addr),
    .config_data        (config_data),
    .tap_x_we           (tap_x_we),
    .tap_y_we           (tap_y_we),
    .tap_x_addr         (tap_x_addr),
    .tap_y_addr         (tap_y_addr),
    .tap_x_data         (tap_x_wdata),
    .tap_y_data         (tap_y_wdata),
    .busy               (busy),
    .dropped_inc        (dropped_inc),
    .lost_inc           (lost_inc),
    .lost_amount        (lost_amount)
  );

  // update lanes on their own clock
  logic update_x_clk;
  logic update_y_clk;

  fde_clock_gate u_update_x_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (update_x_clk)
  );

  fde_clock_gate u_update_y_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (update_y_clk)
  );

  fde_update_lane #(.CONJ(1'b0)) u_update_x (
    .clk     (update_x_clk),
    .err_i   (upd_err_x[15:0]),
    .err_q   (upd_err_x[31:16]),
    .own_i   (upd_bin_x[15:0]),
    .own_q   (upd_bin_x[31:16]),
    .other_i (upd_bin_y[15:0]),
    .other_q (upd_bin_y[31:16]),
    .rot_c   (upd_rot_c),
    .rot_s   (upd_rot_s),
    .mu      (upd_mu),
    .tap_old (tapu_x_rdata),
    .tap_new (tap_new_x)
  );

  fde_update_lane #(.CONJ(1'b1)) u_update_y (
    .clk     (update_y_clk),
    .err_i   (upd_err_y[15:0]),
    .err_q   (upd_err_y[31:16]),
    .own_i   (upd_bin_y[15:0]),
    .own_q   (upd_bin_y[31:16]),
    .other_i (upd_bin_x[15:0]),
    .other_q (upd_bin_x[31:16]),
    .rot_c   (upd_rot_c),
    .rot_s   (upd_rot_s),
    .mu      (upd_mu),
    .tap_old (tapu_y_rdata),
    .tap_new (tap_new_y)
  );

  // filter lanes
  logic [15:0] out_x_i;
  logic [15:0] out_x_q;
  logic [15:0] out_y_i;
  logic [15:0] out_y_q;

  fde_filter_lane #(.CONJ(1'b0)) u_filter_x (
    .clk     (clk),
    .own_i   (lane_x_bins[15:0]),
    .own_q   (lane_x_bins[31:16]),
    .other_i (lane_x_bins[47:32]),
    .other_q (lane_x_bins[63:48]),
    .rot_c   (rot_c),
    .rot_s   (rot_s),
    .tap     (tapf_x_rdata),
    .out_i   (out_x_i),
    .out_q   (out_x_q)
  );

  fde_filter_lane #(.CONJ(1'b1)) u_filter_y (
    .clk     (clk),
    .own_i   (lane_y_bins[47:32]),
    .own_q   (lane_y_bins[63:48]),
    .other_i (lane_y_bins[15:0]),
    .other_q (lane_y_bins[31:16]),
    .rot_c   (rot_c),
    .rot_s   (rot_s),
    .tap     (tapf_y_rdata),
    .out_i   (out_y_i),
    .out_q   (out_y_q)
  );

  // command decode and registers
  logic [63:0] response;

  logic [6:0] response_load;

  fde_packet u_packet (
    .clk           (clk),
    .rst           (rst[3]),
    .scan_en       (scan_en),
    .cmd_valid     (slot_valid & slot_cfg),
    .cmd_word      (slot_word),
    .response_load (response_load),
    .busy          (busy),
    .hist_valid    (hist_valid),
    .bin_framing   (slot_framing),
    .ebin_framing  (word_framing),
    .dropped_inc   (dropped_inc),
    .lost_inc      (lost_inc),
    .lost_amount   (lost_amount),
    .theta_x       (theta_x),
    .theta_y       (theta_y),
    .freq_x        (freq_x),
    .freq_y        (freq_y),
    .tap_x_rdata   (tapf_x_rdata),
    .tap_y_rdata   (tapf_y_rdata),
    .frozen        (frozen),
    .mu            (mu),
    .kp            (kp),
    .ki            (ki),
    .config_we     (config_we),
    .config_lane   (config_lane),
    .config_addr   (config_addr),
    .config_data   (config_data),
    .response      (response)
  );

  // equalized bins out
  logic        eq_queue_valid;
  logic [69:0] eq_queue_data;

  fde_eq_out u_eq_out (
    .clk           (clk),
    .rst           (rst[13]),
    .lane_valid    (lane_valid),
    .lane_cfg      (lane_cfg),
    .lane_last     (lane_last),
    .lane_block    (lane_block),
    .out_x_i       (out_x_i),
    .out_x_q       (out_x_q),
    .out_y_i       (out_y_i),
    .out_y_q       (out_y_q),
    .response      (response),
    .queue_valid   (eq_queue_valid),
    .queue_data    (eq_queue_data),
    .response_load (response_load)
  );

  fde_out_fifo #(.WIDTH(70), .DEPTH(16), .FLAG_BITS(6)) u_eq_fifo (
    .clk       (clk),
    .rst       (port_reset | rst[10]),
    .scan_en   (scan_en),
    .gate_open (rst[10]),
    .in_valid  (eq_queue_valid),
    .in_data   (eq_queue_data),
    .out_valid (eq_valid),
    .out_ready (eq_ready),
    .out_data  ({eq_block, eq_cfg, eq_last, eq_y_q, eq_y_i, eq_x_q, eq_x_i}),
    // verilator lint_off PINCONNECTEMPTY
    .space     ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
