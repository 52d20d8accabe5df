package fde_macro_clocks_pkg;

  localparam int MEMORY_COUNT = 10;
  localparam string MEMORIES[MEMORY_COUNT] = '{"tapf_x", "tapf_y", "tapu_x", "tapu_y", "hist0", "hist1", "hist2",
                                               "hist3", "ebuf_x", "ebuf_y"};

  // clock pulses of each macro; a history macro has one clock, counted as its read clock
  longint reads[MEMORY_COUNT];
  longint writes[MEMORY_COUNT];
  bit found[MEMORY_COUNT];
  string strangers[$];

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // The memory is found by its wrapper's name in the instance path, which a flat netlist keeps
  // inside the escaped macro name.
  function automatic int enrol(string path);
    int memory;
    memory = -1;
    foreach (MEMORIES[n])
      if (contains(path, {"u_", MEMORIES[n], "."})) memory = n;
    if (memory < 0 || found[memory]) begin
      strangers.push_back(path);
      return -1;
    end
    found[memory] = 1;
    return memory;
  endfunction

  function automatic int index(string memory);
    foreach (MEMORIES[n]) if (MEMORIES[n] == memory) return n;
    return -1;
  endfunction

endpackage

module fde_regfile_clocks (
  input wire rclk,
  input wire wclk
);
  int memory = -1;

  initial memory = fde_macro_clocks_pkg::enrol($sformatf("%m"));

  always @(posedge rclk) if (memory >= 0) fde_macro_clocks_pkg::reads[memory]++;
  always @(posedge wclk) if (memory >= 0) fde_macro_clocks_pkg::writes[memory]++;
endmodule

module fde_ram_clocks (
  input wire clk
);
  int memory = -1;

  initial memory = fde_macro_clocks_pkg::enrol($sformatf("%m"));

  always @(posedge clk) if (memory >= 0) fde_macro_clocks_pkg::reads[memory]++;
endmodule

// the macros keep their instances and pins in the rtl, in a flattened copy and in a netlist
bind fakeregfile_128x64 fde_regfile_clocks u_clocks (.rclk(rclk), .wclk(wclk));
bind fakeregfile_64x64 fde_regfile_clocks u_clocks (.rclk(rclk), .wclk(wclk));
bind fakeram7_128x64 fde_ram_clocks u_clocks (.clk(clk));
