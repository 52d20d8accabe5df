module fde_reset #(
  parameter int CLONES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [CLONES-1:0] rst
);

  localparam int BRANCHES = (CLONES < 4) ? CLONES : 4;

  (* keep *) logic                entry;
  (* keep *) logic [BRANCHES-1:0] branch;
  (* keep *) logic [CLONES-1:0]   leaf;

  always_ff @(posedge clk) begin
    entry  <= ~rst_n;
    branch <= {BRANCHES{entry}};
    for (int i = 0; i < CLONES; i++)
      leaf[i] <= branch[i * BRANCHES / CLONES];
  end

  assign rst = leaf;

endmodule
