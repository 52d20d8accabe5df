module fde_bin_in #(
  parameter int CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic        bin_last,
  input  logic        bin_cfg,
  input  logic [63:0] bin_data,
  input  logic        eq_pop,

  output logic        slot0,
  output logic [1:0]  slot0_block,

  output logic        slot_valid,
  output logic [6:0]  slot_index,
  output logic [1:0]  slot_store,
  output logic [3:0]  slot_block_early,
  output logic        slot_first,
  output logic        slot_last,
  output logic        slot_early,
  output logic        slot_cfg,
  output logic        slot_framing,
  output logic        slot_control_write,
  output logic [63:0] slot_word,

  output logic        lane_valid,
  output logic        lane_cfg,
  output logic        lane_last,
  output logic [3:0]  lane_block,
  output logic [63:0] lane_x_bins,
  output logic [63:0] lane_y_bins,
  output logic [63:0] hist_odd_bins,
  output logic [63:0] hist_even_bins,
  output logic        tap_rd_en,
  output logic [6:0]  tap_rd_addr
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // credits for the eq_ queue
  logic                   ready_q;
  logic                   accept;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;

  assign bin_ready = ready_q;
  assign accept = bin_valid & bin_ready;
  assign credit_next = credit - CREDIT_BITS'(accept) + CREDIT_BITS'(eq_pop);

  always_ff @(posedge clk)
    if (rst)
      credit <= CREDIT_BITS'(CREDITS);
    else
      credit <= credit_next;

  // the port's own reset clears ready in the first edge of reset, before the tree acts
  always_ff @(posedge clk)
    if (rst | ~rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= init_done & (credit_next != '0);

  // port registers
  logic        p1_valid;
  logic        p1_last;
  logic        p1_cfg;
  logic [63:0] p1_data;

  always_ff @(posedge clk) begin
    p1_last <= bin_last;
    p1_cfg  <= bin_cfg;
    p1_data <= bin_data;
  end

  always_ff @(posedge clk)
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= accept;

  // slot index and block tag
  logic [6:0] index;
  logic [3:0] block;

  always_ff @(posedge clk)
    if (rst) begin
      index <= '0;
      block <= '0;
    end else if (p1_valid) begin
      index <= index + 7'd1;
      if (index == 7'd127)
        block <= block + 4'd1;
    end

  assign slot0 = p1_valid & (index == 7'd0);
  assign slot_block_early = block;
  assign slot0_block = block[1:0];

  // command split
  logic [3:0] opcode;
  logic [7:0] address;
  logic [3:0] slot_block;
  logic       p2_tap_read;

  assign opcode = p1_data[63:60];
  assign address = p1_data[55:48];
  assign slot_store = slot_block[1:0];

  always_ff @(posedge clk) begin
    slot_index         <= index;
    slot_block         <= block;
    slot_first         <= index == 7'd0;
    slot_last          <= index == 7'd127;
    slot_early         <= index <= 7'd115;
    slot_cfg           <= p1_cfg;
    slot_word          <= p1_data;
    slot_control_write <= p1_valid & p1_cfg & (opcode == 4'd1) & (address == 8'h00);
    p2_tap_read        <= p1_cfg & (opcode == 4'd4);
  end

  always_ff @(posedge clk)
    if (rst) begin
      slot_valid   <= 1'b0;
      slot_framing <= 1'b0;
    end else begin
      slot_valid   <= p1_valid;
      slot_framing <= p1_valid & (p1_last != (index == 7'd127));
    end

  // bins toward the lanes and the history
  // three copies of the bin register, one for each lane and one for the
  // history, so that no copy drives more than about 24 loads.
  logic [63:0] clean_bins;

  assign clean_bins = slot_cfg ? 64'd0 : slot_word;

  (* keep *) logic [63:0] bins_c0;
  (* keep *) logic [63:0] bins_c1;
  (* keep *) logic [63:0] bins_c2;

  always_ff @(posedge clk) begin
    bins_c0     <= clean_bins;
    bins_c1     <= clean_bins;
    bins_c2     <= clean_bins;
    lane_cfg    <= slot_cfg;
    lane_last   <= slot_last;
    lane_block  <= slot_block;
    tap_rd_addr <= p2_tap_read ? slot_word[54:48] : slot_index;
  end

  always_ff @(posedge clk)
    if (rst) begin
      lane_valid <= 1'b0;
      tap_rd_en  <= 1'b0;
    end else begin
      lane_valid <= slot_valid;
      tap_rd_en  <= slot_valid;
    end

  assign lane_x_bins = bins_c0;
  assign lane_y_bins = bins_c1;

  // even bin of a history pair
  logic        lane_even;
  logic [63:0] even_hold;

  always_ff @(posedge clk)
    lane_even <= ~slot_index[0];

  always_ff @(posedge clk)
    if (lane_valid & lane_even)
      even_hold <= bins_c2;

  assign hist_odd_bins = bins_c2;
  assign hist_even_bins = even_hold;

endmodule
