module fde_eq_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        lane_valid,
  input  logic        lane_cfg,
  input  logic        lane_last,
  input  logic [3:0]  lane_block,

  input  logic [15:0] out_x_i,
  input  logic [15:0] out_x_q,
  input  logic [15:0] out_y_i,
  input  logic [15:0] out_y_q,
  input  logic [63:0] response,

  output logic        queue_valid,
  output logic [69:0] queue_data,
  output logic [6:0]  response_load
);

  // slot descriptor from the lanes' input to their output
  localparam int DEPTH = 7;

  logic       pipe_valid [DEPTH];
  logic [5:0] pipe_tag   [DEPTH];

  always_ff @(posedge clk)
    if (rst) begin
      for (int stage = 0; stage < DEPTH; stage++)
        pipe_valid[stage] <= 1'b0;
    end else begin
      pipe_valid[0] <= lane_valid;
      for (int stage = 1; stage < DEPTH; stage++)
        pipe_valid[stage] <= pipe_valid[stage-1];
    end

  always_ff @(posedge clk) begin
    pipe_tag[0] <= {lane_block, lane_cfg, lane_last};
    for (int stage = 1; stage < DEPTH; stage++)
      pipe_tag[stage] <= pipe_tag[stage-1];
  end

  // a command slot entering the pipeline and in each stage but the last, which
  // clock the stages of the packet handler's response one cycle ahead of it
  assign response_load[0] = lane_valid & lane_cfg;

  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_command
    assign response_load[stage] = pipe_valid[stage-1] & pipe_tag[stage-1][1];
  end

  // response replaces the bin of a command slot
  logic        cfg;
  logic [63:0] word;

  assign cfg = pipe_tag[DEPTH-1][1];
  assign word = cfg ? response : {out_y_q, out_y_i, out_x_q, out_x_i};

  assign queue_valid = pipe_valid[DEPTH-1];
  assign queue_data = {pipe_tag[DEPTH-1], word};

endmodule
