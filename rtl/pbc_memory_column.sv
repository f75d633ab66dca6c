// Memory column of one slice: its map macro with the map builder datapath, and its two accumulators.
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

  // ACCUMULATORS
  logic [19:0] length;
  logic [3:0]  enabled;
  logic [31:0] accumulator_read_data [2];

  pbc_accumulator #(
    .MACRO(2 * COLUMN)
  ) u_accumulator0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_request(command_request),
    .command_write(command_write),
    .command_select(command_select[0]),
    .command_address(command_address),
    .command_data(command_data),
    .command_read_data(accumulator_read_data[0]),
    .slots(slots),
    .tap_data(tap_data[15:0]),
    .build_enable(build.enable),
    .build_read(build.read),
    .build_read_address(build.read_address),
    .build_clear(build.clear),
    .build_clear_address(build.clear_address),
    .count(build.count),
    .hot_bin(build.hot_bin),
    .saturation_limit(build.saturation_limit),
    .length(length[9:0]),
    .enabled(enabled[1:0]),
    .collar(collar),
    .bist_fail(bist_fail[1])
  );

  pbc_accumulator #(
    .MACRO(2 * COLUMN + 1)
  ) u_accumulator1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_request(command_request),
    .command_write(command_write),
    .command_select(command_select[1]),
    .command_address(command_address),
    .command_data(command_data),
    .command_read_data(accumulator_read_data[1]),
    .slots(slots),
    .tap_data(tap_data[31:16]),
    .build_enable(build.enable),
    .build_read(build.read),
    .build_read_address(build.read_address),
    .build_clear(build.clear),
    .build_clear_address(build.clear_address),
    .count(build.count),
    .hot_bin(build.hot_bin),
    .saturation_limit(build.saturation_limit),
    .length(length[19:10]),
    .enabled(enabled[3:2]),
    .collar(collar),
    .bist_fail(bist_fail[2])
  );

  assign command_read_data = command_read_odd ? accumulator_read_data[1] : accumulator_read_data[0];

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
    .histogram_count(histogram_count),
    .length(length),
    .enabled(enabled),
    .port_busy(map_port_busy),
    .write_request(build_write),
    .write_address(build_write_address),
    .write_data(build_write_data)
  );

  // MAP MACRO
  // The instance name carries the macro number, which the floorplan looks up.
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
    end
  endcase

endmodule
