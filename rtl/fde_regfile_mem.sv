module fde_regfile_mem #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     gate_open,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [63:0]              rd_data,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [63:0]              wr_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic                 rd_en_q;
  logic [ADDR_BITS-1:0] rd_addr_q;
  logic                 wr_en_q;
  logic [ADDR_BITS-1:0] wr_addr_q;
  logic [63:0]          wr_data_q;
  logic                 rclk_gated;
  logic                 wclk_gated;
  logic [63:0]          macro_data;
  logic                 collision;
  logic                 read_pending;
  logic                 forward;
  logic [63:0]          forward_data;

  // register clocks
  // the write address and data are loaded only with a write, the forwarded
  // word only on a collision and the read data only after a read
  logic write_clk;
  logic forward_clk;
  logic read_clk;

  fde_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_en | gate_open),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  fde_clock_gate u_forward_gate (
    .clk     (clk),
    .enable  (collision | gate_open),
    .test_en (scan_en),
    .gclk    (forward_clk)
  );

  fde_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending | gate_open),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // input registers
  always_ff @(posedge clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
    wr_en_q   <= wr_en;
  end

  always_ff @(posedge write_clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // macro clocks
  fde_clock_gate u_rclk_gate (
    .clk     (clk),
    .enable  (rd_en_q | gate_open),
    .test_en (scan_en),
    .gclk    (rclk_gated)
  );

  fde_clock_gate u_wclk_gate (
    .clk     (clk),
    .enable  (wr_en_q | gate_open),
    .test_en (scan_en),
    .gclk    (wclk_gated)
  );

  // macro
  if (DEPTH == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk      (wclk_gated),
      .wen_in    (wr_en_q),
      .waddr_in  (wr_addr_q),
      .wdata_in  (wr_data_q),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rclk_gated),
      .ren_in    (rd_en_q),
      .raddr_in  (rd_addr_q),
      .rdata_out (macro_data)
    );
  end else if (DEPTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .wclk      (wclk_gated),
      .wen_in    (wr_en_q),
      .waddr_in  (wr_addr_q),
      .wdata_in  (wr_data_q),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rclk_gated),
      .ren_in    (rd_en_q),
      .raddr_in  (rd_addr_q),
      .rdata_out (macro_data)
    );
  end else begin : g_macro
    $error("fde_regfile_mem: DEPTH must be 64 or 128");
  end

  // same-word forwarding
  // the macro reads and writes on the same edge here, and its read of a word
  // being written is undefined. The write data are kept and replace the
  // macro's output one cycle later.
  assign collision = rd_en_q & wr_en_q & (rd_addr_q == wr_addr_q);

  always_ff @(posedge clk) begin
    read_pending <= rd_en_q;
    forward      <= collision;
  end

  always_ff @(posedge forward_clk)
    if (collision)
      forward_data <= wr_data_q;

  // read data register
  always_ff @(posedge read_clk)
    if (read_pending)
      rd_data <= forward ? forward_data : macro_data;

endmodule
