module fde_phase_diff (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [23:0] theta_x,
  input  logic [23:0] theta_y,
  input  logic        slot0,
  input  logic [1:0]  block_tag,
  output logic [15:0] rot_c,
  output logic [15:0] rot_s,
  input  logic [1:0]  upd_slot,
  output logic [15:0] upd_c,
  output logic [15:0] upd_s
);

  localparam logic [15:0] UNITY = 16'd16384;

  // slot0 comes one cycle after the acceptance, so the difference is kept one cycle
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  delta;

  assign difference = theta_x - theta_y;

  always_ff @(posedge clk) begin
    delta <= difference[23:14];
  end

  // table address of the current block
  logic [9:0] address_hold;
  logic [9:0] address;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_hold <= '0;
    end else if (slot0) begin
      address_hold <= delta;
    end
  end

  assign address = slot0 ? delta : address_hold;

  fde_sincos u_sincos (
    .clk  (clk),
    .addr (address),
    .c    (rot_c),
    .s    (rot_s)
  );

  // store of the four history blocks
  logic [1:0]  write_delay;
  logic [1:0]  tag_hold;
  logic [15:0] store_c [4];
  logic [15:0] store_s [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay <= '0;
    end else begin
      write_delay <= {write_delay[0], slot0};
    end
  end

  always_ff @(posedge clk) begin
    if (slot0) begin
      tag_hold <= block_tag;
    end
  end

  // the stored rotations change once a block
  logic store_clk;

  fde_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (rst | write_delay[1]),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (rst) begin
      for (int entry = 0; entry < 4; entry++) begin
        store_c[entry] <= UNITY;
        store_s[entry] <= '0;
      end
    end else if (write_delay[1]) begin
      store_c[tag_hold] <= rot_c;
      store_s[tag_hold] <= rot_s;
    end
  end

  assign upd_c = store_c[upd_slot];
  assign upd_s = store_s[upd_slot];

endmodule
