module fde_out_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter int FLAG_BITS = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       gate_open,
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] space
);

  // the port register holds one entry, so the array holds DEPTH-1.
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int SPACE_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [ENTRIES];
  logic [ENTRIES-1:0]      read_select;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [WIDTH-1:0]        head;
  logic                    queue_empty;
  logic                    load_output;
  logic                    take_head;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  // steering
  assign queue_empty = (count == '0);
  assign load_output = ~out_valid | out_ready;
  assign take_head   = load_output & ~queue_empty;
  assign bypass      = load_output & queue_empty & in_valid;
  assign push        = in_valid & ~bypass;
  assign pop         = out_valid & out_ready;

  // head of the array
  // the read side keeps a one-hot pointer so that the head is an AND-OR of
  // the entries. A binary pointer put its decode in the path to out_data.
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++)
      head |= {WIDTH{read_select[i]}} & entries[i];
  end

  // control
  always_ff @(posedge clk)
    if (rst) begin
      out_valid     <= 1'b0;
      read_select   <= ENTRIES'(1);
      write_pointer <= '0;
      count         <= '0;
      space         <= SPACE_BITS'(DEPTH);
    end else begin
      if (load_output)
        out_valid <= take_head | in_valid;
      if (take_head)
        read_select <= (read_select << 1) | (read_select >> (ENTRIES - 1));
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(take_head);
      space <= space - SPACE_BITS'(in_valid) + SPACE_BITS'(pop);
    end

  // data
  // every word is written to the array, also one that bypasses it, because
  // its slot is free then. This keeps out_ready off the write enables.
  logic [WIDTH-1:0] next_data;
  logic             load_data;

  assign next_data = take_head ? head : in_data;
  assign load_data = take_head | bypass;

  // Each entry has its own clock gate, open in the cycles in which it is
  // written. gate_open is the registered reset, since rst also follows the port.
  // The entries are registers of their own, not an array written under
  // several clocks, which synthesis and the proofs would take for a memory.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    fde_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_open | (in_valid & (write_pointer == POINTER_BITS'(entry)))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= in_data;

    assign entries[entry] = word;
  end

  localparam int DATA_BITS = WIDTH - FLAG_BITS;

  always_ff @(posedge clk)
    if (load_data)
      out_data[DATA_BITS-1:0] <= next_data[DATA_BITS-1:0];

  // flags above the data are control outputs, so they are reset and are
  // never unknown while out_valid is low.
  if (FLAG_BITS > 0) begin : flags
    always_ff @(posedge clk)
      if (rst)
        out_data[WIDTH-1:DATA_BITS] <= '0;
      else if (load_data)
        out_data[WIDTH-1:DATA_BITS] <= next_data[WIDTH-1:DATA_BITS];
  end

endmodule
