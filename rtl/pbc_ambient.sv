// Read-modify-write of one column's two accumulator macros in the ambient gate.
module pbc_ambient (
  input  logic        clk,
  input  logic        scan_en,

  // SLOTS
  input  logic        valid1,
  input  logic        valid2,
  input  logic        replace2,
  input  logic        hit3,
  input  logic        hit4,
  input  logic        hit5,
  input  logic [31:0] tap_data,           // depth 1

  // COMMAND ACCESS TO A PORT 0, PRESENTED BEFORE DEPTH 4
  input  logic [1:0]  command_select,
  input  logic [31:0] command_data4,      // at depth 4, from the port 0 input registers

  // MACROS
  input  logic [63:0] read_data,          // port 1 data flops, depth 3
  output logic [63:0] write_data
);

  localparam int MACROS = 2;
  localparam int COLUMNS = 4;

  // TAP DELAY
  logic [31:0] tap2;
  logic [31:0] tap3;
  logic tap_clock;

  pbc_clock_gate u_tap_gate (
    .clk(clk),
    .enable(valid1 | valid2),
    .test_enable(scan_en),
    .gated_clock(tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    if (valid1) begin
      tap2 <= tap_data;
    end
    if (valid2) begin
      tap3 <= tap2;
    end
  end

  // COMMAND WRITE DATA
  // A command at depth 4 owns A port 0, so the port 0 input registers of both
  // macros hold its data then. Older writes are kept here.
  logic [MACROS-1:0] record_select4;
  logic [MACROS-1:0] record_select5;
  logic [31:0]       record_data5;
  logic [31:0]       record_data6;

  always_ff @(posedge clk) begin
    record_select4 <= command_select;
    record_select5 <= record_select4;
    record_data5 <= command_data4;
    record_data6 <= record_data5;
  end

  // FORWARD SELECTION, DEPTH 2
  logic [MACROS-1:0] hit_command;
  logic [MACROS-1:0] hit_record4;
  logic [MACROS-1:0] hit_record5;
  logic [MACROS-1:0] take4;
  logic [MACROS-1:0] take5;
  logic [MACROS-1:0] take6;
  logic [MACROS-1:0] take_read;

  assign hit_command = {MACROS{hit3}} & command_select;
  assign hit_record4 = {MACROS{hit4}} & record_select4;
  assign hit_record5 = {MACROS{hit5}} & record_select5;

  // The newest write wins, and a replacing tile ignores every operand
  always_ff @(posedge clk) begin
    take4 <= hit_command & ~{MACROS{replace2}};
    take5 <= hit_record4 & ~hit_command & ~{MACROS{replace2}};
    take6 <= hit_record5 & ~hit_record4 & ~hit_command & ~{MACROS{replace2}};
    take_read <= ~hit_record5 & ~hit_record4 & ~hit_command & ~{MACROS{replace2}};
  end

  // SATURATING ADD, DEPTH 3
  logic [31:0] operand [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      operand[m] = ({32{take_read[m]}} & read_data[32*m +: 32])
                 | ({32{take4[m]}} & command_data4)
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

endmodule
