// Memory column of one slice: its map macro, its two accumulator macros and their local logic.
module pbc_memory_column
  import pbc_memory_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // MAP PREFETCH, M PORT 1
  input  logic           map_read,
  input  logic [7:0]     map_read_address,
  output logic [31:0]    map_read_data,

  // COMMANDS AND BIN-TABLE READS, M PORT 0
  input  logic           map_request,
  input  logic           map_write,
  input  logic [7:0]     map_address,
  input  logic [31:0]    map_data,
  output logic [31:0]    map_port0_read_data,
  input  logic           map_port_busy,      // a command or bin-table read takes the next edge

  // COMMANDS, A PORT 0, PRESENTED BEFORE DEPTH 4
  input  logic           command_request,
  input  logic           command_write,
  input  logic [1:0]     command_select,     // A(2s), A(2s+1)
  input  logic [8:0]     command_address,
  input  logic [31:0]    command_data,
  input  logic           command_read_odd,   // depth 6: the command read A(2s+1)
  output logic [31:0]    command_read_data,

  // AMBIENT TILE
  input  ambient_slots_t slots,
  input  logic [31:0]    tap_data,

  // MAP BUILD
  input  build_bus_t     build,
  output logic [11:0]    histogram_count,

  // BIST
  input  collar_t        collar,
  output logic [2:0]     bist_fail           // M(s), A(2s), A(2s+1)
);

  localparam int AMBIENT = 2;

  // AMBIENT READ-MODIFY-WRITE
  logic [63:0] accumulator_read_data;
  logic [63:0] accumulator_write_data;
  logic [31:0] command_data4;

  pbc_ambient u_ambient (
    .clk(clk),
    .scan_en(scan_en),
    .valid1(slots.valid1),
    .valid2(slots.valid2),
    .replace2(slots.replace2),
    .hit3(slots.hit3),
    .hit4(slots.hit4),
    .hit5(slots.hit5),
    .tap_data(tap_data),
    .command_select(command_select),
    .command_data4(command_data4),
    .read_data(accumulator_read_data),
    .write_data(accumulator_write_data)
  );

  // MAP BUILDER DATAPATH
  logic        build_write;
  logic [7:0]  build_write_address;
  logic [31:0] build_write_data;

  pbc_builder_column u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(build.enable),
    .abandon(build.abandon),
    .count(build.count),
    .map(build.map),
    .row(build.row),
    .tile(build.tile),
    .page(build.page),
    .histogram_clear(build.histogram_clear),
    .histogram_shift(build.histogram_shift),
    .hot_bin(build.hot_bin),
    .saturation_limit(build.saturation_limit),
    .histogram_count(histogram_count),
    .read_data(accumulator_read_data),
    .port_busy(map_port_busy),
    .write_request(build_write),
    .write_address(build_write_address),
    .write_data(build_write_data)
  );

  // A PORT 0
  // Ambient writes and commands own different slots, and the builder clears
  // only where neither is.
  logic [AMBIENT-1:0] ambient0_request;
  logic               ambient0_write;
  logic [8:0]         ambient0_address;
  logic [31:0]        ambient0_data [AMBIENT];

  always_comb begin
    for (int m = 0; m < AMBIENT; m++) begin
      if (slots.valid3) begin
        ambient0_request[m] = 1'b1;
        ambient0_data[m] = accumulator_write_data[32*m +: 32];
      end else if (build.clear) begin
        ambient0_request[m] = 1'b1;
        ambient0_data[m] = 32'd0;
      end else begin
        ambient0_request[m] = command_request & command_select[m];
        ambient0_data[m] = command_data;
      end
    end
  end

  always_comb begin
    if (slots.valid3) begin
      ambient0_write = 1'b1;
      ambient0_address = slots.address3;
    end else if (build.clear) begin
      ambient0_write = 1'b1;
      ambient0_address = build.clear_address;
    end else begin
      ambient0_write = command_write;
      ambient0_address = command_address;
    end
  end

  // A PORT 1
  logic [AMBIENT-1:0] ambient1_request;
  logic [8:0]         ambient1_address;

  assign ambient1_request = ({AMBIENT{slots.read}} & ~({AMBIENT{slots.read_skip}} & command_select)) | {AMBIENT{build.read}};
  assign ambient1_address = build.read ? build.read_address : slots.read_address;

  // COMMAND READ DATA
  logic [31:0] ambient0_read_data [AMBIENT];

  assign command_read_data = command_read_odd ? ambient0_read_data[1] : ambient0_read_data[0];

  // MACROS
  // The instance names carry the macro numbers, which the floorplan looks up.
  // The forward takes the command data from the even macro's input register.
  case (COLUMN)
    0: begin : g_macros
      pbc_sram256 u_sram_m0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(map_request),
        .port0_write(map_write),
        .port0_address(map_address),
        .port0_data(map_data),
        .port0_read_data(map_port0_read_data),
        .port1_request(map_read),
        .port1_address(map_read_address),
        .port1_read_data(map_read_data),
        .build_write(build_write),
        .build_address(build_write_address),
        .build_data(build_write_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[0])
      );

      pbc_sram512 u_sram_a0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[0]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[0]),
        .port0_data_register(command_data4),
        .port0_read_data(ambient0_read_data[0]),
        .port1_request(ambient1_request[0]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[31:0]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[1])
      );

      /* verilator lint_off PINCONNECTEMPTY */
      pbc_sram512 u_sram_a1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[1]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[1]),
        .port0_data_register(),
        .port0_read_data(ambient0_read_data[1]),
        .port1_request(ambient1_request[1]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[63:32]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[2])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end

    1: begin : g_macros
      pbc_sram256 u_sram_m1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(map_request),
        .port0_write(map_write),
        .port0_address(map_address),
        .port0_data(map_data),
        .port0_read_data(map_port0_read_data),
        .port1_request(map_read),
        .port1_address(map_read_address),
        .port1_read_data(map_read_data),
        .build_write(build_write),
        .build_address(build_write_address),
        .build_data(build_write_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[0])
      );

      pbc_sram512 u_sram_a2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[0]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[0]),
        .port0_data_register(command_data4),
        .port0_read_data(ambient0_read_data[0]),
        .port1_request(ambient1_request[0]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[31:0]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[1])
      );

      /* verilator lint_off PINCONNECTEMPTY */
      pbc_sram512 u_sram_a3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[1]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[1]),
        .port0_data_register(),
        .port0_read_data(ambient0_read_data[1]),
        .port1_request(ambient1_request[1]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[63:32]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[2])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end

    2: begin : g_macros
      pbc_sram256 u_sram_m2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(map_request),
        .port0_write(map_write),
        .port0_address(map_address),
        .port0_data(map_data),
        .port0_read_data(map_port0_read_data),
        .port1_request(map_read),
        .port1_address(map_read_address),
        .port1_read_data(map_read_data),
        .build_write(build_write),
        .build_address(build_write_address),
        .build_data(build_write_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[0])
      );

      pbc_sram512 u_sram_a4 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[0]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[0]),
        .port0_data_register(command_data4),
        .port0_read_data(ambient0_read_data[0]),
        .port1_request(ambient1_request[0]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[31:0]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[1])
      );

      /* verilator lint_off PINCONNECTEMPTY */
      pbc_sram512 u_sram_a5 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[1]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[1]),
        .port0_data_register(),
        .port0_read_data(ambient0_read_data[1]),
        .port1_request(ambient1_request[1]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[63:32]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[2])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end

    default: begin : g_macros
      pbc_sram256 u_sram_m3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(map_request),
        .port0_write(map_write),
        .port0_address(map_address),
        .port0_data(map_data),
        .port0_read_data(map_port0_read_data),
        .port1_request(map_read),
        .port1_address(map_read_address),
        .port1_read_data(map_read_data),
        .build_write(build_write),
        .build_address(build_write_address),
        .build_data(build_write_data),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[0])
      );

      pbc_sram512 u_sram_a6 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[0]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[0]),
        .port0_data_register(command_data4),
        .port0_read_data(ambient0_read_data[0]),
        .port1_request(ambient1_request[0]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[31:0]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[1])
      );

      /* verilator lint_off PINCONNECTEMPTY */
      pbc_sram512 u_sram_a7 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .port0_request(ambient0_request[1]),
        .port0_write(ambient0_write),
        .port0_address(ambient0_address),
        .port0_data(ambient0_data[1]),
        .port0_data_register(),
        .port0_read_data(ambient0_read_data[1]),
        .port1_request(ambient1_request[1]),
        .port1_address(ambient1_address),
        .port1_read_data(accumulator_read_data[63:32]),
        .bist_enable(collar.enable),
        .bist_request(collar.request),
        .bist_write(collar.write),
        .bist_port1(collar.port1),
        .bist_address(collar.address),
        .bist_data(collar.data),
        .bist_fail_clear(collar.fail_clear),
        .bist_fail(bist_fail[2])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  endcase

endmodule
