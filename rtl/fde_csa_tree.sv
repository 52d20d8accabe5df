module fde_csa_tree #(
  parameter int ROWS = 18,
  parameter int WIDTH = 33
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;

    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;

    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (ROWS < 3) begin : rows_check
    $error("fde_csa_tree: ROWS must be 3 or more");
  end

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // full adders on whole words, three rows into two, until two are left
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = stage[level][3*group];
      assign b = stage[level][3*group+1];
      assign c = stage[level][3*group+2];

      assign stage[level+1][2*group] = a ^ b ^ c;
      assign stage[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // rows that fill no group
    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : pass
      assign stage[level+1][row-GROUPS] = stage[level][row];
    end

    if (OUTPUTS < ROWS) begin : unused
      assign stage[level+1][ROWS-1:OUTPUTS] = '0;
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
