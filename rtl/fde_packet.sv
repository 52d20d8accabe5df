module fde_packet (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // command slot, two cycles after acceptance
  input  logic        cmd_valid,
  input  logic [63:0] cmd_word,
  input  logic [6:0]  response_load,

  // state behind the registers
  input  logic        busy,
  input  logic [3:0]  hist_valid,
  input  logic        bin_framing,
  input  logic        ebin_framing,
  input  logic [1:0]  dropped_inc,
  input  logic        lost_inc,
  input  logic [7:0]  lost_amount,
  input  logic [23:0] theta_x,
  input  logic [23:0] theta_y,
  input  logic [23:0] freq_x,
  input  logic [23:0] freq_y,
  input  logic [63:0] tap_x_rdata,
  input  logic [63:0] tap_y_rdata,

  // settings
  output logic        frozen,
  output logic [4:0]  mu,
  output logic [4:0]  kp,
  output logic [4:0]  ki,

  // tap write, three cycles after acceptance
  output logic        config_we,
  output logic        config_lane,
  output logic [6:0]  config_addr,
  output logic [63:0] config_data,

  // response, ten cycles after acceptance
  output logic [63:0] response
);

  localparam logic [3:0] OP_NOP       = 4'd0;
  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_READ      = 4'd2;
  localparam logic [3:0] OP_TAP_WRITE = 4'd3;
  localparam logic [3:0] OP_TAP_READ  = 4'd4;

  localparam logic [3:0] DONE         = 4'd0;
  localparam logic [3:0] REFUSED_BUSY = 4'd1;
  localparam logic [3:0] REFUSED_CODE = 4'd2;

  localparam int GAIN_DELAY = 3;

  // command fields
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [31:0] data;

  assign opcode = cmd_word[63:60];
  assign address = cmd_word[55:48];
  assign data = cmd_word[31:0];

  // verilator lint_off UNUSEDSIGNAL
  logic reserved_bits;
  assign reserved_bits = ^cmd_word[59:58];
  // verilator lint_on UNUSEDSIGNAL

  // registers
  logic [31:0] tap_stage;
  logic [4:0]  kp_reg;
  logic [4:0]  ki_reg;
  logic        framing;
  logic [15:0] counter     [4];
  logic [7:0]  count_step  [4];
  logic        count_clear [4];
  logic [1:0]  framing_inc;
  logic        refused_inc;

  // decode
  logic       write_known;
  logic       write_counter;
  logic       read_known;
  logic [3:0] status;
  logic       tap_write_done;

  assign write_known = address <= 8'h02;
  assign write_counter = (address >= 8'h04) & (address <= 8'h07);
  assign read_known = address <= 8'h0b;
  assign tap_write_done = frozen & ~busy;

  always_comb
    case (opcode)
      OP_NOP:       status = DONE;
      OP_WRITE:     status = (write_known | write_counter) ? DONE : REFUSED_CODE;
      OP_READ:      status = read_known ? DONE : REFUSED_CODE;
      OP_TAP_WRITE: status = tap_write_done ? DONE : REFUSED_BUSY;
      OP_TAP_READ:  status = DONE;
      default:      status = REFUSED_CODE;
    endcase

  // register writes
  logic write_now;

  assign write_now = cmd_valid & (opcode == OP_WRITE);

  always_ff @(posedge clk)
    if (rst) begin
      frozen    <= 1'b0;
      mu        <= 5'd16;
      kp_reg    <= 5'd0;
      ki_reg    <= 5'd7;
      tap_stage <= '0;
      framing   <= 1'b0;
    end else begin
      if (write_now & (address == 8'h00)) begin
        frozen <= data[0];
        mu     <= data[12:8];
      end
      if (write_now & (address == 8'h01)) begin
        kp_reg <= data[4:0];
        ki_reg <= data[12:8];
      end
      if (write_now & (address == 8'h02))
        tap_stage <= data;
      if (bin_framing | ebin_framing)
        framing <= 1'b1;
    end

  // loop gains
  // a sample uses the gains that stood in its acceptance cycle. The loops take
  // the gains five cycles after the acceptance and the registers change two
  // cycles after the command, so the gains reach the loops three cycles late.
  logic [9:0] gain_delay [GAIN_DELAY];

  always_ff @(posedge clk) begin
    gain_delay[0] <= {ki_reg, kp_reg};
    for (int stage = 1; stage < GAIN_DELAY; stage++)
      gain_delay[stage] <= gain_delay[stage-1];
  end

  assign kp = gain_delay[GAIN_DELAY-1][4:0];
  assign ki = gain_delay[GAIN_DELAY-1][9:5];

  // counters: dropped, not reached, framing, refused
  always_ff @(posedge clk)
    if (rst) begin
      framing_inc <= '0;
      refused_inc <= 1'b0;
      for (int number = 0; number < 4; number++)
        count_clear[number] <= 1'b0;
    end else begin
      framing_inc <= 2'(bin_framing) + 2'(ebin_framing);
      refused_inc <= cmd_valid & (status != DONE);
      for (int number = 0; number < 4; number++)
        count_clear[number] <= write_now & write_counter & (address[1:0] == 2'(number));
    end

  assign count_step[0] = 8'(dropped_inc);
  assign count_step[1] = lost_inc ? lost_amount : 8'd0;
  assign count_step[2] = 8'(framing_inc);
  assign count_step[3] = 8'(refused_inc);

  // each counter is clocked only when it counts or is cleared, and during reset
  for (genvar number = 0; number < 4; number++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;
    logic [16:0] sum;

    fde_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | count_clear[number] | (count_step[number] != 8'd0)),
      .test_en (scan_en),
      .gclk    (counter_clk)
    );

    assign sum = {1'b0, count} + 17'(count_step[number]);

    always_ff @(posedge counter_clk)
      if (rst | count_clear[number])
        count <= '0;
      else if (sum[16])
        count <= 16'hffff;
      else
        count <= sum[15:0];

    assign counter[number] = count;
  end

  // loop registers as they stood in the command's slot
  logic [23:0] theta_x_d [2];
  logic [23:0] theta_y_d [2];
  logic [23:0] freq_x_d  [2];
  logic [23:0] freq_y_d  [2];

  always_ff @(posedge clk) begin
    theta_x_d[0] <= theta_x;
    theta_y_d[0] <= theta_y;
    freq_x_d[0]  <= freq_x;
    freq_y_d[0]  <= freq_y;
    theta_x_d[1] <= theta_x_d[0];
    theta_y_d[1] <= theta_y_d[0];
    freq_x_d[1]  <= freq_x_d[0];
    freq_y_d[1]  <= freq_y_d[0];
  end

  // register read
  logic [31:0] read_value;

  always_comb
    case (address)
      8'h00:   read_value = {19'd0, mu, 7'd0, frozen};
      8'h01:   read_value = {19'd0, ki_reg, 3'd0, kp_reg};
      8'h02:   read_value = tap_stage;
      8'h03:   read_value = {24'd0, hist_valid, 1'b0, framing, busy, frozen};
      8'h08:   read_value = {8'd0, theta_x_d[1]};
      8'h09:   read_value = {8'd0, theta_y_d[1]};
      8'h0a:   read_value = {{8{freq_x_d[1][23]}}, freq_x_d[1]};
      8'h0b:   read_value = {{8{freq_y_d[1][23]}}, freq_y_d[1]};
      default: read_value = data;
    endcase

  // tap write
  always_ff @(posedge clk)
    if (rst)
      config_we <= 1'b0;
    else
      config_we <= cmd_valid & (opcode == OP_TAP_WRITE) & tap_write_done;

  always_ff @(posedge clk) begin
    config_lane <= cmd_word[56];
    config_addr <= cmd_word[54:48];
    config_data <= {tap_stage, data};
  end

  // response pipeline
  // counters are read a cycle after the other registers, when the events
  // before the command's slot have reached them. Tap read data arrive three
  // cycles after the slot's read request.
  logic [31:0] head      [3:10];
  logic [31:0] result    [3:10];
  logic        get_count [3:3];
  logic [1:0]  count_sel [3:3];
  logic        get_tap   [3:6];
  logic [1:0]  tap_sel   [3:6];

  always_ff @(posedge clk) begin
    get_count[3] <= (opcode == OP_READ) & write_counter;
    count_sel[3] <= address[1:0];
    get_tap[3]   <= opcode == OP_TAP_READ;
    tap_sel[3]   <= {cmd_word[57], cmd_word[56]};
    for (int stage = 4; stage <= 6; stage++) begin
      get_tap[stage] <= get_tap[stage-1];
      tap_sel[stage] <= tap_sel[stage-1];
    end
  end

  // Each stage of the response is clocked only as a command moves on, and
  // during reset. From stage 4 on the command's slot is followed in the
  // output pipeline, which gives the loads of stages 4 to 10.
  logic [10:3] stage_load;
  logic [10:3] stage_clk;

  assign stage_load = {response_load, cmd_valid};

  for (genvar stage = 3; stage <= 10; stage++) begin : g_stage
    fde_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // each stage holds registers of its own, so that no array is written under several clocks
  for (genvar stage = 3; stage <= 10; stage++) begin : g_response
    logic [31:0] stage_head;
    logic [31:0] stage_result;

    if (stage == 3) begin : g_command
      always_ff @(posedge stage_clk[3]) begin
        stage_head   <= {opcode, status, cmd_word[55:32]};
        stage_result <= (opcode == OP_READ) & read_known ? read_value : data;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage])
        stage_head <= head[stage-1];

      if (stage == 4) begin : g_count
        always_ff @(posedge stage_clk[4])
          stage_result <= get_count[3] ? {16'd0, counter[count_sel[3]]} : result[3];
      end else if (stage == 7) begin : g_tap
        always_ff @(posedge stage_clk[7])
          if (get_tap[6])
            case (tap_sel[6])
              2'b00:   stage_result <= tap_x_rdata[31:0];
              2'b01:   stage_result <= tap_y_rdata[31:0];
              2'b10:   stage_result <= tap_x_rdata[63:32];
              default: stage_result <= tap_y_rdata[63:32];
            endcase
          else
            stage_result <= result[6];
      end else begin : g_pass
        always_ff @(posedge stage_clk[stage])
          stage_result <= result[stage-1];
      end
    end

    assign head[stage]   = stage_head;
    assign result[stage] = stage_result;
  end

  assign response = {head[10], result[10]};

endmodule
