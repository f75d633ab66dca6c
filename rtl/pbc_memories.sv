// Memory side: four memory columns and the central ambient, map build and BIST control.
module pbc_memories
  import pbc_pkg::*;
  import pbc_memory_pkg::*;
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
  output logic           build_end,
  output logic           build_abandoned,
  output logic [4:0]     hot_bin,
  output logic [17*14-1:0] histogram,

  // BIST
  input  logic           bist_request,
  output logic           bist_hold,
  output logic           bist_clear,
  output logic           bist_running,
  output logic           bist_done,
  output logic           bist_fail,
  output logic [11:0]    bist_result
);

  localparam int COLUMNS = MAP_MACROS;

  // BIST ENGINE
  collar_t     collar;
  logic [2:0]  column_fail [COLUMNS];      // M(s), A(2s), A(2s+1)

  pbc_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_request(bist_request),
    .pipe_idle(pipe_idle),
    .macro_fail(bist_result),
    .bist_hold(bist_hold),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_clear(bist_clear),
    .collar(collar)
  );

  // Fail bits in the numbering of the memory field
  always_comb begin
    for (int s = 0; s < COLUMNS; s++) begin
      bist_result[s] = column_fail[s][0];
      bist_result[4 + 2*s] = column_fail[s][1];
      bist_result[5 + 2*s] = column_fail[s][2];
    end
  end

  // AMBIENT SLOTS
  ambient_slots_t slots;
  logic           ambient_ports_busy;
  logic           frame_end_busy;
  logic           build_start;
  logic [7:0]     build_frame_length;

  pbc_ambient_control u_ambient_control (
    .clk(clk),
    .rst_n(rst_n),
    .ambient_valid(ambient_valid),
    .ambient_tile(ambient_tile),
    .ambient_phase(ambient_phase),
    .ambient_frame_end(ambient_frame_end),
    .frame_length(frame_length),
    .bist_clear(bist_clear),
    .command_request(ambient_port0_request),
    .command_write(ambient_port0_write),
    .command_address(ambient_port0_address),
    .slots(slots),
    .ports_busy(ambient_ports_busy),
    .frame_end_busy(frame_end_busy),
    .build_start(build_start),
    .build_frame_length(build_frame_length)
  );

  // MAP BUILD SEQUENCER
  // The command or bin-table read now at depth 0 takes M port 0 at the next edge.
  logic            map_port_busy;
  build_bus_t      build;
  logic [4*12-1:0] histogram_count;
  logic            builder_busy;

  assign map_port_busy = command_in_flight[0] | bin_read_in_flight;

  pbc_builder u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .build_start(build_start),
    .build_frame_length(build_frame_length),
    .hot_limit(hot_limit),
    .next_page(next_page),
    .command_in_flight(command_in_flight[2:1]),
    .port_busy(map_port_busy),
    .ambient_busy(ambient_ports_busy),
    .abandon(bist_running),
    .build(build),
    .histogram_count(histogram_count),
    .build_busy(builder_busy),
    .build_end(build_end),
    .build_abandoned(build_abandoned),
    .hot_bin(hot_bin),
    .histogram(histogram)
  );

  assign build_busy = builder_busy | frame_end_busy;

  // COMMAND READS OF THE A MACROS
  // Each column returns the word of its own selected macro and the centre
  // picks one of four. All eight words of ambient_port0_read_data carry it,
  // since the reply takes only the word of the macro that the command read.
  logic [2:0]  read_macro;
  logic [2:0]  read_macro4;
  logic [2:0]  read_macro5;
  logic [2:0]  read_macro6;
  logic [31:0] column_read_data [COLUMNS];

  assign read_macro[0] = |{ambient_port0_select[7], ambient_port0_select[5], ambient_port0_select[3], ambient_port0_select[1]};
  assign read_macro[1] = |{ambient_port0_select[7:6], ambient_port0_select[3:2]};
  assign read_macro[2] = |ambient_port0_select[7:4];

  always_ff @(posedge clk) begin
    read_macro4 <= read_macro;
    read_macro5 <= read_macro4;
    read_macro6 <= read_macro5;
  end

  assign ambient_port0_read_data = {AMBIENT_MACROS{column_read_data[read_macro6[2:1]]}};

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

  // COLUMNS
  pbc_memory_column #(
    .COLUMN(0)
  ) u_column0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .map_read(map_read),
    .map_read_address(map_read_address),
    .map_read_data(map_read_data[31:0]),
    .map_request(map_port0_request & map_port0_select[0]),
    .map_write(map_port0_write),
    .map_address(map_port0_address),
    .map_data(map_port0_data),
    .map_port0_read_data(map_port0_read_data[31:0]),
    .map_port_busy(map_port_busy),
    .command_request(ambient_port0_request),
    .command_write(ambient_port0_write),
    .command_select(ambient_port0_select[1:0]),
    .command_address(ambient_port0_address),
    .command_data(ambient_port0_data),
    .command_read_odd(read_macro6[0]),
    .command_read_data(column_read_data[0]),
    .slots(slots),
    .tap_data(tap_data[31:0]),
    .build(build),
    .histogram_count(histogram_count[11:0]),
    .collar(collar),
    .bist_fail(column_fail[0])
  );

  pbc_memory_column #(
    .COLUMN(1)
  ) u_column1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .map_read(map_read),
    .map_read_address(map_read_address),
    .map_read_data(map_read_data[63:32]),
    .map_request(map_port0_request & map_port0_select[1]),
    .map_write(map_port0_write),
    .map_address(map_port0_address),
    .map_data(map_port0_data),
    .map_port0_read_data(map_port0_read_data[63:32]),
    .map_port_busy(map_port_busy),
    .command_request(ambient_port0_request),
    .command_write(ambient_port0_write),
    .command_select(ambient_port0_select[3:2]),
    .command_address(ambient_port0_address),
    .command_data(ambient_port0_data),
    .command_read_odd(read_macro6[0]),
    .command_read_data(column_read_data[1]),
    .slots(slots),
    .tap_data(tap_data[63:32]),
    .build(build),
    .histogram_count(histogram_count[23:12]),
    .collar(collar),
    .bist_fail(column_fail[1])
  );

  pbc_memory_column #(
    .COLUMN(2)
  ) u_column2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .map_read(map_read),
    .map_read_address(map_read_address),
    .map_read_data(map_read_data[95:64]),
    .map_request(map_port0_request & map_port0_select[2]),
    .map_write(map_port0_write),
    .map_address(map_port0_address),
    .map_data(map_port0_data),
    .map_port0_read_data(map_port0_read_data[95:64]),
    .map_port_busy(map_port_busy),
    .command_request(ambient_port0_request),
    .command_write(ambient_port0_write),
    .command_select(ambient_port0_select[5:4]),
    .command_address(ambient_port0_address),
    .command_data(ambient_port0_data),
    .command_read_odd(read_macro6[0]),
    .command_read_data(column_read_data[2]),
    .slots(slots),
    .tap_data(tap_data[95:64]),
    .build(build),
    .histogram_count(histogram_count[35:24]),
    .collar(collar),
    .bist_fail(column_fail[2])
  );

  pbc_memory_column #(
    .COLUMN(3)
  ) u_column3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .map_read(map_read),
    .map_read_address(map_read_address),
    .map_read_data(map_read_data[127:96]),
    .map_request(map_port0_request & map_port0_select[3]),
    .map_write(map_port0_write),
    .map_address(map_port0_address),
    .map_data(map_port0_data),
    .map_port0_read_data(map_port0_read_data[127:96]),
    .map_port_busy(map_port_busy),
    .command_request(ambient_port0_request),
    .command_write(ambient_port0_write),
    .command_select(ambient_port0_select[7:6]),
    .command_address(ambient_port0_address),
    .command_data(ambient_port0_data),
    .command_read_odd(read_macro6[0]),
    .command_read_data(column_read_data[3]),
    .slots(slots),
    .tap_data(tap_data[127:96]),
    .build(build),
    .histogram_count(histogram_count[47:36]),
    .collar(collar),
    .bist_fail(column_fail[3])
  );

endmodule
