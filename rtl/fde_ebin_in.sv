module fde_ebin_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        ebin_valid,
  output logic        ebin_ready,
  input  logic        ebin_last,
  input  logic [3:0]  ebin_block,
  input  logic [63:0] ebin_data,
  input  logic [3:0]  slot_block_early,

  output logic        word_valid,
  output logic [6:0]  word_index,
  output logic [6:0]  word_index_early,
  output logic [3:0]  word_block,
  output logic        word_young,
  output logic        word_framing,
  input  logic        word_keep,

  output logic        ebuf_wr_en,
  output logic [5:0]  ebuf_wr_addr,
  output logic [63:0] ebuf_x_data,
  output logic [63:0] ebuf_y_data
);

  // port registers
  logic        ready_q;
  logic        accept;
  logic        p1_valid;
  logic        p1_last;
  logic [3:0]  p1_block;
  logic [63:0] p1_data;

  assign ebin_ready = ready_q;
  assign accept = ebin_valid & ebin_ready;

  always_ff @(posedge clk) begin
    p1_last  <= ebin_last;
    p1_block <= ebin_block;
    p1_data  <= ebin_data;
  end

  always_ff @(posedge clk)
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= accept;

  always_ff @(posedge clk)
    if (rst | ~rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= init_done;

  // word index
  logic [6:0] index;

  always_ff @(posedge clk)
    if (rst)
      index <= '0;
    else if (p1_valid)
      index <= index + 7'd1;

  assign word_index_early = index;

  // word event
  logic [31:0] word_x;
  logic [31:0] word_y;

  always_ff @(posedge clk) begin
    word_index <= index;
    word_block <= p1_block;
    word_young <= (4'(slot_block_early - p1_block) != 4'd0) & (4'(slot_block_early - p1_block) < 4'd4);
    word_x     <= p1_data[31:0];
    word_y     <= p1_data[63:32];
  end

  always_ff @(posedge clk)
    if (rst) begin
      word_valid   <= 1'b0;
      word_framing <= 1'b0;
    end else begin
      word_valid   <= p1_valid;
      word_framing <= p1_valid & (p1_last != (index == 7'd127));
    end

  // pair assembly
  logic [31:0] even_x;
  logic [31:0] even_y;

  always_ff @(posedge clk)
    if (word_valid & ~word_index[0]) begin
      even_x <= word_x;
      even_y <= word_y;
    end

  // write delay
  // the pair is written five cycles after its odd word is accepted. A step's
  // pair read comes three cycles after its slot, so an older step always reads
  // before a newer block overwrites the pair, and a held word is always written
  // before the step that needs it reads.
  localparam int DELAY = 3;

  logic        delay_valid [DELAY];
  logic [5:0]  delay_addr  [DELAY];
  logic [63:0] delay_x     [DELAY];
  logic [63:0] delay_y     [DELAY];

  always_ff @(posedge clk)
    if (rst) begin
      for (int stage = 0; stage < DELAY; stage++)
        delay_valid[stage] <= 1'b0;
    end else begin
      delay_valid[0] <= word_valid & word_index[0] & word_keep;
      for (int stage = 1; stage < DELAY; stage++)
        delay_valid[stage] <= delay_valid[stage-1];
    end

  // Each stage is clocked only as a pair moves on, and during reset. The
  // first stage opens on every odd word, whether it is kept or not, to keep
  // the keep decision of the update sequencer off the gate's enable.
  logic [DELAY-1:0] delay_load;
  logic [DELAY-1:0] delay_clk;

  assign delay_load[0] = word_valid & word_index[0];

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_delay
    if (stage > 0) begin : g_load
      assign delay_load[stage] = delay_valid[stage-1];
    end

    fde_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | delay_load[stage]),
      .test_en (scan_en),
      .gclk    (delay_clk[stage])
    );
  end

  // each stage holds registers of its own, so that no array is written under several clocks
  for (genvar stage = 0; stage < DELAY; stage++) begin : g_stage
    logic [5:0]  addr;
    logic [63:0] pair_x;
    logic [63:0] pair_y;

    if (stage == 0) begin : g_first
      always_ff @(posedge delay_clk[0]) begin
        addr   <= word_index[6:1];
        pair_x <= {word_x, even_x};
        pair_y <= {word_y, even_y};
      end
    end else begin : g_next
      always_ff @(posedge delay_clk[stage]) begin
        addr   <= delay_addr[stage-1];
        pair_x <= delay_x[stage-1];
        pair_y <= delay_y[stage-1];
      end
    end

    assign delay_addr[stage] = addr;
    assign delay_x[stage]    = pair_x;
    assign delay_y[stage]    = pair_y;
  end

  assign ebuf_wr_en   = delay_valid[DELAY-1];
  assign ebuf_wr_addr = delay_addr[DELAY-1];
  assign ebuf_x_data  = delay_x[DELAY-1];
  assign ebuf_y_data  = delay_y[DELAY-1];

endmodule
