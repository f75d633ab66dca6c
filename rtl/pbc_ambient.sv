// Read-modify-write of the ambient accumulators in the ambient gate.
module pbc_ambient (
  input  logic         clk,
  input  logic         rst_n,

  // AMBIENT TILE, PRESENTED BEFORE DEPTH 1
  input  logic         ambient_valid,
  input  logic [5:0]   ambient_tile,
  input  logic [2:0]   ambient_phase,
  input  logic         ambient_frame_end,
  input  logic [7:0]   frame_length,
  input  logic [127:0] tap_data,           // depth 1
  input  logic         bist_clear,

  // COMMAND ACCESS TO A PORT 0, PRESENTED BEFORE DEPTH 4
  input  logic         command_request,
  input  logic         command_write,
  input  logic [7:0]   command_select,
  input  logic [8:0]   command_address,
  input  logic [31:0]  command_data,

  // A PORT 1 READ AND PORT 0 WRITE
  input  logic [255:0] read_data,          // port 1 data flops, depth 3
  output logic [7:0]   read_request,
  output logic [8:0]   read_address,
  output logic         write_request,
  output logic [8:0]   write_address,
  output logic [255:0] write_data,

  // BUILDER
  output logic         ports_busy,
  output logic         frame_end_busy,
  output logic         build_start,
  output logic [7:0]   build_frame_length
);

  localparam int MACROS = 8;
  localparam int COLUMNS = 16;

  // PHASE FLAGS
  // A phase is written, not added to, until its first ambient gate has ended.
  logic [7:0] phase_seen;
  logic       write_mode;

  assign write_mode = ~phase_seen[ambient_phase];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 8'd0;
    end else if (bist_clear) begin
      phase_seen <= 8'd0;
    end else if (ambient_valid && ambient_tile == 6'd63) begin
      phase_seen[ambient_phase] <= 1'b1;
    end
  end

  // READ REQUEST
  // A command write three slots earlier reaches port 0 at the edge at which
  // port 1 would read the same word. That macro skips the read and takes the
  // forwarded word, because the macro leaves such a read undefined.
  logic collision;

  assign read_address = {ambient_phase, ambient_tile};
  assign collision = command_request & command_write & (command_address == read_address);
  assign read_request = {8{ambient_valid}} & ~({8{collision}} & command_select);

  // SLOT STAGES
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       frame_end1;
  logic       frame_end2;
  logic       frame_end3;
  logic       frame_end4;
  logic       replace1;
  logic       replace2;
  logic [8:0] address1;
  logic [8:0] address2;
  logic [8:0] address3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      frame_end1 <= 1'b0;
      frame_end2 <= 1'b0;
      frame_end3 <= 1'b0;
      frame_end4 <= 1'b0;
      build_start <= 1'b0;
    end else begin
      valid1 <= ambient_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      frame_end1 <= ambient_valid & ambient_frame_end;
      frame_end2 <= frame_end1;
      frame_end3 <= frame_end2;
      frame_end4 <= frame_end3;
      build_start <= frame_end4;
    end
  end

  always_ff @(posedge clk) begin
    replace1 <= write_mode;
    replace2 <= replace1;
    address1 <= read_address;
    address2 <= address1;
    address3 <= address2;
  end

  // Each pixel gets FRAME_LENGTH + 1 samples of the frame that ends here. The
  // value is taken before depth 1, since a new frame may take effect at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_frame_length <= 8'd0;
    end else if (ambient_valid && ambient_frame_end) begin
      build_frame_length <= frame_length;
    end
  end

  // TAP DELAY
  logic [127:0] tap2;
  logic [127:0] tap3;

  always_ff @(posedge clk) begin
    if (valid1) begin
      tap2 <= tap_data;
    end
    if (valid2) begin
      tap3 <= tap2;
    end
  end

  // COMMAND WRITE RECORDS
  // A command write reaches the macro at depth 5, too late for the reads of
  // the three tiles that follow it. Those tiles take the written word instead.
  logic        record_valid4;
  logic        record_valid5;
  logic [7:0]  record_select4;
  logic [7:0]  record_select5;
  logic [8:0]  record_address4;
  logic [8:0]  record_address5;
  logic [31:0] record_data4;
  logic [31:0] record_data5;
  logic [31:0] record_data6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid4 <= 1'b0;
      record_valid5 <= 1'b0;
    end else begin
      record_valid4 <= command_request & command_write;
      record_valid5 <= record_valid4;
    end
  end

  always_ff @(posedge clk) begin
    record_select4 <= command_select;
    record_select5 <= record_select4;
    record_address4 <= command_address;
    record_address5 <= record_address4;
    record_data4 <= command_data;
    record_data5 <= record_data4;
    record_data6 <= record_data5;
  end

  // FORWARD SELECTION, DEPTH 2
  logic [MACROS-1:0] hit3;
  logic [MACROS-1:0] hit4;
  logic [MACROS-1:0] hit5;
  logic [MACROS-1:0] take4;
  logic [MACROS-1:0] take5;
  logic [MACROS-1:0] take6;
  logic [MACROS-1:0] take_read;
  logic              command_hit;
  logic              record_hit4;
  logic              record_hit5;

  assign command_hit = command_request & command_write & (command_address == address2);
  assign record_hit4 = record_valid4 & (record_address4 == address2);
  assign record_hit5 = record_valid5 & (record_address5 == address2);
  assign hit3 = {MACROS{command_hit}} & command_select;
  assign hit4 = {MACROS{record_hit4}} & record_select4;
  assign hit5 = {MACROS{record_hit5}} & record_select5;

  // The newest write wins, and a replacing tile ignores every operand
  always_ff @(posedge clk) begin
    take4 <= hit3 & ~{MACROS{replace2}};
    take5 <= hit4 & ~hit3 & ~{MACROS{replace2}};
    take6 <= hit5 & ~hit4 & ~hit3 & ~{MACROS{replace2}};
    take_read <= ~hit5 & ~hit4 & ~hit3 & ~{MACROS{replace2}};
  end

  // SATURATING ADD, DEPTH 3
  logic [31:0] operand [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      operand[m] = ({32{take_read[m]}} & read_data[32*m +: 32])
                 | ({32{take4[m]}} & record_data4)
                 | ({32{take5[m]}} & record_data5)
                 | ({32{take6[m]}} & record_data6);
    end
  end

  // The low byte takes the count, the high byte only its carry, so the high
  // byte and its saturation test are ready before that carry arrives.
  logic [15:0] previous [COLUMNS];
  logic [8:0]  low [COLUMNS];
  logic [7:0]  high [COLUMNS];
  logic [COLUMNS-1:0] full;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      previous[c] = operand[c / 2][16*(c % 2) +: 16];
      low[c] = {1'b0, previous[c][7:0]} + {1'b0, tap3[8*c +: 8]};
      high[c] = low[c][8] ? previous[c][15:8] + 8'd1 : previous[c][15:8];
      full[c] = low[c][8] & (previous[c][15:8] == 8'hFF);
      write_data[16*c +: 16] = {high[c], low[c][7:0]} | {16{full[c]}};
    end
  end

  assign write_request = valid3;
  assign write_address = address3;

  // BUILDER INTERLOCK
  assign ports_busy = ambient_valid | valid2 | valid3;
  assign frame_end_busy = (ambient_valid & ambient_frame_end) | frame_end1 | frame_end2 | frame_end3 | frame_end4 | build_start;

endmodule
