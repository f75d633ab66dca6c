// The twelve macros, their port multiplexers, the accumulator, the map builder and the BIST engine.
module pbc_memories
  import pbc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // MAP PREFETCH, M PORT 1
  input  logic           map_read,
  input  logic [7:0]     map_read_address,
  output logic [127:0]   map_read_data,
  output logic           map_read_valid,

  // COMMANDS AND BIN-TABLE READS, M PORT 0
  input  logic           map_port0_request,
  input  logic           map_port0_write,
  input  logic [3:0]     map_port0_select,
  input  logic [7:0]     map_port0_address,
  input  logic [31:0]    map_port0_data,
  output logic [127:0]   map_port0_read_data,

  // COMMANDS, A PORT 0
  input  logic           ambient_port0_request,
  input  logic           ambient_port0_write,
  input  logic [7:0]     ambient_port0_select,
  input  logic [8:0]     ambient_port0_address,
  input  logic [31:0]    ambient_port0_data,
  output logic [255:0]   ambient_port0_read_data,

  // AMBIENT TILE
  input  logic           ambient_valid,
  input  logic [5:0]     ambient_tile,
  input  logic [2:0]     ambient_phase,
  input  logic           ambient_frame_end,
  input  logic [127:0]   tap_data,

  // SETTINGS AND SLOTS IN FLIGHT
  input  logic           next_page,
  input  logic [13:0]    hot_limit,
  input  logic [7:0]     frame_length,
  input  logic [2:0]     command_in_flight,
  input  logic           bin_read_in_flight,
  input  logic           pipe_idle,

  // MAP BUILD
  output logic           build_busy,
  output logic           build_done,
  output logic [4:0]     hot_bin,
  output logic [17*14-1:0] histogram,

  // BIST
  input  logic           bist_start,
  output logic           bist_hold,
  output logic           bist_clear,
  output logic           bist_running,
  output logic           bist_done,
  output logic           bist_fail,
  output logic [11:0]    bist_result
);

  // BIST ENGINE
  logic       collar_enable;
  logic       collar_request;
  logic       collar_write;
  logic       collar_port1;
  logic [8:0] collar_address;
  logic       collar_data;
  logic       collar_fail_clear;

  pbc_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .pipe_idle(pipe_idle),
    .macro_fail(bist_result),
    .bist_hold(bist_hold),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_clear(bist_clear),
    .collar_enable(collar_enable),
    .collar_request(collar_request),
    .collar_write(collar_write),
    .collar_port1(collar_port1),
    .collar_address(collar_address),
    .collar_data(collar_data),
    .collar_fail_clear(collar_fail_clear)
  );

  // AMBIENT ACCUMULATOR
  logic [255:0] accumulator_read_data;
  logic [7:0]   ambient_read_request;
  logic [8:0]   ambient_read_address;
  logic         ambient_write_request;
  logic [8:0]   ambient_write_address;
  logic [255:0] ambient_write_data;
  logic         ambient_ports_busy;
  logic         frame_end_busy;
  logic         build_start;
  logic [7:0]   build_frame_length;

  pbc_ambient u_ambient (
    .clk(clk),
    .rst_n(rst_n),
    .ambient_valid(ambient_valid),
    .ambient_tile(ambient_tile),
    .ambient_phase(ambient_phase),
    .ambient_frame_end(ambient_frame_end),
    .frame_length(frame_length),
    .tap_data(tap_data),
    .bist_clear(bist_clear),
    .command_request(ambient_port0_request),
    .command_write(ambient_port0_write),
    .command_select(ambient_port0_select),
    .command_address(ambient_port0_address),
    .command_data(ambient_port0_data),
    .read_data(accumulator_read_data),
    .read_request(ambient_read_request),
    .read_address(ambient_read_address),
    .write_request(ambient_write_request),
    .write_address(ambient_write_address),
    .write_data(ambient_write_data),
    .ports_busy(ambient_ports_busy),
    .frame_end_busy(frame_end_busy),
    .build_start(build_start),
    .build_frame_length(build_frame_length)
  );

  // MAP BUILDER
  logic         builder_read_request;
  logic [8:0]   builder_read_address;
  logic         builder_clear_request;
  logic [8:0]   builder_clear_address;
  logic         builder_write_request;
  logic [7:0]   builder_write_address;
  logic [127:0] builder_write_data;
  logic         builder_busy;

  pbc_builder u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .build_start(build_start),
    .build_frame_length(build_frame_length),
    .hot_limit(hot_limit),
    .next_page(next_page),
    .command_in_flight(command_in_flight),
    .bin_read_in_flight(bin_read_in_flight),
    .ambient_busy(ambient_ports_busy),
    .abandon(bist_running),
    .read_data(accumulator_read_data),
    .read_request(builder_read_request),
    .read_address(builder_read_address),
    .clear_request(builder_clear_request),
    .clear_address(builder_clear_address),
    .map_write_request(builder_write_request),
    .map_write_address(builder_write_address),
    .map_write_data(builder_write_data),
    .build_busy(builder_busy),
    .build_done(build_done),
    .hot_bin(hot_bin),
    .histogram(histogram)
  );

  assign build_busy = builder_busy | frame_end_busy;

  // M PORT 0
  // The builder writes only in cycles that no command or bin-table read owns.
  logic       map0_request [MAP_MACROS];
  logic       map0_write;
  logic [7:0] map0_address;
  logic [31:0] map0_data [MAP_MACROS];

  always_comb begin
    for (int s = 0; s < MAP_MACROS; s++) begin
      map0_request[s] = builder_write_request | (map_port0_request & map_port0_select[s]);
      map0_data[s] = builder_write_request ? builder_write_data[32*s +: 32] : map_port0_data;
    end
  end

  assign map0_write = builder_write_request | map_port0_write;
  assign map0_address = builder_write_request ? builder_write_address : map_port0_address;

  // A PORT 0
  // Ambient writes and commands own different slots, and the builder clears
  // only where neither is.
  logic       ambient0_request [AMBIENT_MACROS];
  logic       ambient0_write;
  logic [8:0] ambient0_address;
  logic [31:0] ambient0_data [AMBIENT_MACROS];

  always_comb begin
    for (int m = 0; m < AMBIENT_MACROS; m++) begin
      ambient0_request[m] = ambient_write_request | builder_clear_request | (ambient_port0_request & ambient_port0_select[m]);
      if (ambient_write_request) begin
        ambient0_data[m] = ambient_write_data[32*m +: 32];
      end else if (builder_clear_request) begin
        ambient0_data[m] = 32'd0;
      end else begin
        ambient0_data[m] = ambient_port0_data;
      end
    end
  end

  always_comb begin
    if (ambient_write_request) begin
      ambient0_write = 1'b1;
      ambient0_address = ambient_write_address;
    end else if (builder_clear_request) begin
      ambient0_write = 1'b1;
      ambient0_address = builder_clear_address;
    end else begin
      ambient0_write = ambient_port0_write;
      ambient0_address = ambient_port0_address;
    end
  end

  // A PORT 1
  logic [7:0] ambient1_request;
  logic [8:0] ambient1_address;

  assign ambient1_request = ambient_read_request | {8{builder_read_request}};
  assign ambient1_address = builder_read_request ? builder_read_address : ambient_read_address;

  // MAP READ VALID
  logic [2:0] map_read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_stage <= 3'd0;
    end else begin
      map_read_stage <= {map_read_stage[1:0], map_read};
    end
  end

  assign map_read_valid = map_read_stage[2];

  // MAP MACROS
  pbc_sram256 u_sram_m0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(map0_request[0]),
    .port0_write(map0_write),
    .port0_address(map0_address),
    .port0_data(map0_data[0]),
    .port0_read_data(map_port0_read_data[31:0]),
    .port1_request(map_read),
    .port1_address(map_read_address),
    .port1_read_data(map_read_data[31:0]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[0])
  );

  pbc_sram256 u_sram_m1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(map0_request[1]),
    .port0_write(map0_write),
    .port0_address(map0_address),
    .port0_data(map0_data[1]),
    .port0_read_data(map_port0_read_data[63:32]),
    .port1_request(map_read),
    .port1_address(map_read_address),
    .port1_read_data(map_read_data[63:32]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[1])
  );

  pbc_sram256 u_sram_m2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(map0_request[2]),
    .port0_write(map0_write),
    .port0_address(map0_address),
    .port0_data(map0_data[2]),
    .port0_read_data(map_port0_read_data[95:64]),
    .port1_request(map_read),
    .port1_address(map_read_address),
    .port1_read_data(map_read_data[95:64]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[2])
  );

  pbc_sram256 u_sram_m3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(map0_request[3]),
    .port0_write(map0_write),
    .port0_address(map0_address),
    .port0_data(map0_data[3]),
    .port0_read_data(map_port0_read_data[127:96]),
    .port1_request(map_read),
    .port1_address(map_read_address),
    .port1_read_data(map_read_data[127:96]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[3])
  );

  // AMBIENT MACROS
  pbc_sram512 u_sram_a0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[0]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[0]),
    .port0_read_data(ambient_port0_read_data[31:0]),
    .port1_request(ambient1_request[0]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[31:0]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[4])
  );

  pbc_sram512 u_sram_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[1]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[1]),
    .port0_read_data(ambient_port0_read_data[63:32]),
    .port1_request(ambient1_request[1]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[63:32]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[5])
  );

  pbc_sram512 u_sram_a2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[2]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[2]),
    .port0_read_data(ambient_port0_read_data[95:64]),
    .port1_request(ambient1_request[2]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[95:64]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[6])
  );

  pbc_sram512 u_sram_a3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[3]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[3]),
    .port0_read_data(ambient_port0_read_data[127:96]),
    .port1_request(ambient1_request[3]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[127:96]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[7])
  );

  pbc_sram512 u_sram_a4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[4]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[4]),
    .port0_read_data(ambient_port0_read_data[159:128]),
    .port1_request(ambient1_request[4]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[159:128]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[8])
  );

  pbc_sram512 u_sram_a5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[5]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[5]),
    .port0_read_data(ambient_port0_read_data[191:160]),
    .port1_request(ambient1_request[5]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[191:160]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[9])
  );

  pbc_sram512 u_sram_a6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[6]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[6]),
    .port0_read_data(ambient_port0_read_data[223:192]),
    .port1_request(ambient1_request[6]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[223:192]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[10])
  );

  pbc_sram512 u_sram_a7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port0_request(ambient0_request[7]),
    .port0_write(ambient0_write),
    .port0_address(ambient0_address),
    .port0_data(ambient0_data[7]),
    .port0_read_data(ambient_port0_read_data[255:224]),
    .port1_request(ambient1_request[7]),
    .port1_address(ambient1_address),
    .port1_read_data(accumulator_read_data[255:224]),
    .bist_enable(collar_enable),
    .bist_request(collar_request),
    .bist_write(collar_write),
    .bist_port1(collar_port1),
    .bist_address(collar_address),
    .bist_data(collar_data),
    .bist_fail_clear(collar_fail_clear),
    .bist_fail(bist_result[11])
  );

endmodule
