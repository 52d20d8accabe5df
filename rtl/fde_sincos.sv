module fde_sincos (
  input  logic        clk,
  input  logic [9:0]  addr,
  output logic [15:0] c,
  output logic [15:0] s
);

  // quarter-wave lookup
  logic [14:0] rom_sin;
  logic [14:0] rom_cos;

  fde_sincos_rom u_rom (
    .index     (addr[7:0]),
    .sin_value (rom_sin),
    .cos_value (rom_cos)
  );

  logic [1:0]  quadrant;
  logic [15:0] quarter_sin;
  logic [15:0] quarter_cos;

  always_ff @(posedge clk) begin
    quadrant <= addr[9:8];
    quarter_sin <= {1'b0, rom_sin};
    quarter_cos <= {1'b0, rom_cos};
  end

  // unfold to the full circle
  logic [15:0] next_c;
  logic [15:0] next_s;

  always_comb begin
    case (quadrant)
      2'd0: begin
        next_c = quarter_cos;
        next_s = quarter_sin;
      end
      2'd1: begin
        next_c = -quarter_sin;
        next_s = quarter_cos;
      end
      2'd2: begin
        next_c = -quarter_cos;
        next_s = -quarter_sin;
      end
      default: begin
        next_c = quarter_sin;
        next_s = -quarter_cos;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    c <= next_c;
    s <= next_s;
  end

endmodule
