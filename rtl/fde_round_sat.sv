module fde_round_sat #(
  parameter int WIDTH = 34,
  parameter int SHIFT = 14
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      result
);

  logic                   tie;
  logic [WIDTH-SHIFT-1:0] rounded;

  // The value already holds the half step, so it rounds up here. A tie leaves
  // the fraction at zero, and clearing the lowest bit then gives the even
  // neighbour.
  assign tie = ~|value[SHIFT-1:0];
  assign rounded = {value[WIDTH-1:SHIFT+1], value[SHIFT] & ~tie};

  fde_saturate #(
    .WIDTH (WIDTH - SHIFT)
  ) u_saturate (
    .value  (rounded),
    .result (result)
  );

endmodule
