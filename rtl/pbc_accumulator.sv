// Accumulator macro with its port multiplexers, ambient adders and builder values.
module pbc_accumulator
  import pbc_memory_pkg::*;
#(
  parameter int MACRO = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // COMMANDS, PORT 0, PRESENTED BEFORE DEPTH 4
  input  logic           command_request,
  input  logic           command_write,
  input  logic           command_select,
  input  logic [8:0]     command_address,
  input  logic [31:0]    command_data,
  output logic [31:0]    command_read_data,

  // AMBIENT TILE
  input  ambient_slots_t slots,
  input  logic [15:0]    tap_data,           // depth 1, the two pixels of this macro

  // MAP BUILD
  input  logic           build_enable,       // clock enable of the bit lengths
  input  logic           build_read,         // port 1 read at the next edge
  input  logic [8:0]     build_read_address,
  input  logic           build_clear,        // port 0 clear at the next edge
  input  logic [8:0]     build_clear_address,
  input  logic           count,              // port 1 flops hold a histogram read
  input  logic [4:0]     hot_bin,
  input  logic [15:0]    saturation_limit,
  output logic [9:0]     length,             // bit lengths of a histogram read
  output logic [1:0]     enabled,            // enables of a map read

  // BIST
  input  collar_t        collar,
  output logic           bist_fail
);

  localparam int VALUES = 2;

  logic [31:0] read_data;                    // port 1 data flops, depth 3
  logic [31:0] command_data4;                // port 0 input register, depth 4

  // TAP DELAY
  logic [15:0] tap2;
  logic [15:0] tap3;

  always_ff @(posedge clk) begin
    if (slots.valid1) begin
      tap2 <= tap_data;
    end
    if (slots.valid2) begin
      tap3 <= tap2;
    end
  end

  // COMMAND WRITE DATA
  // A command at depth 4 owns port 0, and every macro of the column loads its
  // data then, selected or not, so the input register holds the forwarded word.
  // Older writes are kept here.
  logic        record_select4;
  logic        record_select5;
  logic [31:0] record_data5;
  logic [31:0] record_data6;

  always_ff @(posedge clk) begin
    record_select4 <= command_select;
    record_select5 <= record_select4;
    record_data5 <= command_data4;
    record_data6 <= record_data5;
  end

  // FORWARD SELECTION, DEPTH 2
  logic hit_command;
  logic hit_record4;
  logic hit_record5;
  logic take4;
  logic take5;
  logic take6;
  logic take_read;

  assign hit_command = slots.hit3 & command_select;
  assign hit_record4 = slots.hit4 & record_select4;
  assign hit_record5 = slots.hit5 & record_select5;

  // The newest write wins, and a replacing tile ignores every operand
  always_ff @(posedge clk) begin
    take4 <= hit_command & ~slots.replace2;
    take5 <= hit_record4 & ~hit_command & ~slots.replace2;
    take6 <= hit_record5 & ~hit_record4 & ~hit_command & ~slots.replace2;
    take_read <= ~hit_record5 & ~hit_record4 & ~hit_command & ~slots.replace2;
  end

  // SATURATING ADD, DEPTH 3
  logic [31:0] operand;
  logic [31:0] write_data;

  assign operand = ({32{take_read}} & read_data)
                 | ({32{take4}} & command_data4)
                 | ({32{take5}} & record_data5)
                 | ({32{take6}} & record_data6);

  // The low byte takes the count, the high byte only its carry, so the high
  // byte and its saturation test are ready before that carry arrives.
  logic [15:0]       previous [VALUES];
  logic [8:0]        low [VALUES];
  logic [7:0]        high [VALUES];
  logic [VALUES-1:0] full;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      previous[k] = operand[16*k +: 16];
      low[k] = {1'b0, previous[k][7:0]} + {1'b0, tap3[8*k +: 8]};
      high[k] = low[k][8] ? previous[k][15:8] + 8'd1 : previous[k][15:8];
      full[k] = low[k][8] & (previous[k][15:8] == 8'hFF);
      write_data[16*k +: 16] = {high[k], low[k][7:0]} | {16{full[k]}};
    end
  end

  // PORT 0
  // Ambient writes and commands own different slots, and the builder clears
  // only where neither is.
  logic        port0_request;
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [31:0] port0_data;

  always_comb begin
    if (slots.valid3) begin
      port0_request = 1'b1;
      port0_write = 1'b1;
      port0_address = slots.address3;
      port0_data = write_data;
    end else if (build_clear) begin
      port0_request = 1'b1;
      port0_write = 1'b1;
      port0_address = build_clear_address;
      port0_data = 32'd0;
    end else begin
      port0_request = command_request & command_select;
      port0_write = command_write;
      port0_address = command_address;
      port0_data = command_data;
    end
  end

  // PORT 1
  logic       port1_request;
  logic [8:0] port1_address;

  assign port1_request = (slots.read & ~(slots.read_skip & command_select)) | build_read;
  assign port1_address = build_read ? build_read_address : slots.read_address;

  // BUILDER CLOCK GATE
  // No register behind this gate has a reset, so unlike the column's gate it
  // stays closed in reset.
  logic build_clock;

  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(build_enable),
    .test_enable(scan_en),
    .gated_clock(build_clock)
  );

  // BIT LENGTHS
  // Bin b of the partial histogram holds the values of bit length b.
  logic [15:0] value [VALUES];
  logic [4:0]  length_next [VALUES];

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      value[k] = read_data[16*k +: 16];
      length_next[k] = 5'd0;
      for (int j = 0; j < 16; j++) begin
        if (value[k][j]) begin
          length_next[k] = 5'(j + 1);
        end
      end
    end
  end

  always_ff @(posedge build_clock) begin
    if (count) begin
      for (int k = 0; k < VALUES; k++) begin
        length[5*k +: 5] <= length_next[k];
      end
    end
  end

  // ENABLES
  // A value is disabled from bit length hot_bin up, so bit j of the mask
  // stands for bit length j + 1. Values at 65,535 pass the saturation limit too.
  logic [15:0] hot_mask;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      hot_mask[j] = 5'(j + 1) >= hot_bin;
    end
    for (int k = 0; k < VALUES; k++) begin
      enabled[k] = ((value[k] & hot_mask) == 16'd0) & (value[k] < saturation_limit);
    end
  end

  // MACRO
  // The instance name carries the macro number, which the floorplan looks up.
  case (MACRO)
    0: begin : g_macro
      pbc_sram512 u_sram_a0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    1: begin : g_macro
      pbc_sram512 u_sram_a1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    2: begin : g_macro
      pbc_sram512 u_sram_a2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    3: begin : g_macro
      pbc_sram512 u_sram_a3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    4: begin : g_macro
      pbc_sram512 u_sram_a4 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    5: begin : g_macro
      pbc_sram512 u_sram_a5 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    6: begin : g_macro
      pbc_sram512 u_sram_a6 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end

    default: begin : g_macro
      pbc_sram512 u_sram_a7 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(port0_request),
        .port0_write(port0_write),
        .port0_address(port0_address),
        .port0_data(port0_data),
        .port0_data_register(command_data4),
        .port0_read_data(command_read_data),
        .port1_request(port1_request),
        .port1_address(port1_address),
        .port1_read_data(read_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail)
      );
    end
  endcase

endmodule
