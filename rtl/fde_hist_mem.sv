module fde_hist_mem (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        gate_open,
  input  logic        en,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        en_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic        clk_gated;
  logic [63:0] macro_data;
  logic        read_pending;

  // register clocks
  // the write data are loaded only with a write and the read data only after a read
  logic write_clk;
  logic read_clk;

  fde_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (we | gate_open),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  fde_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending | gate_open),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // input registers
  always_ff @(posedge clk) begin
    en_q   <= en;
    we_q   <= we;
    addr_q <= addr;
  end

  always_ff @(posedge write_clk)
    wdata_q <= wdata;

  // macro
  fde_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (en_q | gate_open),
    .test_en (scan_en),
    .gclk    (clk_gated)
  );

  fakeram7_128x64 u_macro (
    .clk     (clk_gated),
    .ce_in   (en_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_data)
  );

  // read data register
  always_ff @(posedge clk)
    read_pending <= en_q & ~we_q;

  always_ff @(posedge read_clk)
    if (read_pending)
      rdata <= macro_data;

endmodule
