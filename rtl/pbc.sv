// Pixel binning core: four slices, the memories and the top's control.
module pbc
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // PIXEL INPUT
  input  logic pix_valid,
  output logic pix_ready,
  input  logic [1023:0] pix_data,
  input  logic pix_sof,
  input  logic pix_cmd,

  // MACROPIXEL OUTPUT
  output logic mp_valid,
  output logic mp_status,
  output logic [383:0] mp_count,
  output logic [31:0] mp_lane_valid,
  output logic [31:0] mp_sat,
  output logic [15:0] mp_tag,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  // The top's own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail
);

  // RESET
  // Each slice synchronizes this reset once more for its own tree.
  logic reset_n;

  pbc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reset_n)
  );

  // BIST REQUEST
  // The pin feeds this flop alone, so that its input budget covers no logic.
  logic bist_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_start;
    end
  end

  // INGRESS
  logic accept;
  logic accept_tile;
  logic [3:0] entry_position;
  logic word_ready_next;
  logic bin_ready_next;
  entry_t next_entry;
  entry_t sof_entry;
  logic [4:0] ambient_gate_next;
  logic [7:0] frame_length_next;
  logic [4:0] ambient_gate_active;
  logic [7:0] frame_length_active;
  logic build_busy;
  logic swap_pending;
  logic bist_hold;
  logic bist_clear;
  logic packer_empty;
  logic fetch_idle;
  logic tile_valid;
  logic command_valid;
  entry_t tile_entry;
  logic tile_sof;
  logic [2:0] tile_phase;
  logic join_tile;
  logic join_apply;
  entry_t join_entry;
  logic slot5_valid;
  slot_t slot5;
  logic slot6_valid;
  slot_t slot6;
  logic bin_read0;
  logic [6:0] bin_read_word;
  logic pipe_idle;
  logic ambient_valid;
  logic [5:0] ambient_tile;
  logic [2:0] ambient_phase;
  logic ambient_frame_end;

  pbc_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_cmd(pix_cmd),
    .pix_ready(pix_ready),
    .accept(accept),
    .accept_tile(accept_tile),
    .entry_position(entry_position),
    .word_ready_next(word_ready_next),
    .bin_ready_next(bin_ready_next),
    .next_entry(next_entry),
    .sof_entry(sof_entry),
    .ambient_gate_next(ambient_gate_next),
    .frame_length_next(frame_length_next),
    .ambient_gate_active(ambient_gate_active),
    .frame_length_active(frame_length_active),
    .build_busy(build_busy),
    .swap_pending(swap_pending),
    .bist_request(bist_request),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .packer_empty(packer_empty),
    .fetch_idle(fetch_idle),
    .tile_valid(tile_valid),
    .command_valid(command_valid),
    .tile_entry(tile_entry),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .join_tile(join_tile),
    .join_apply(join_apply),
    .join_entry(join_entry),
    .slot5_valid(slot5_valid),
    .slot5(slot5),
    .slot6_valid(slot6_valid),
    .slot6(slot6),
    .bin_read0(bin_read0),
    .bin_read_word(bin_read_word),
    .pipe_idle(pipe_idle),
    .ambient_valid(ambient_valid),
    .ambient_tile(ambient_tile),
    .ambient_phase(ambient_phase),
    .ambient_frame_end(ambient_frame_end)
  );

  // CONFIGURATION
  logic [63:0] cmd_word;
  logic bin_table_valid_next;
  logic [13:0] hot_limit;
  logic command_request;
  logic command_write;
  logic [3:0] command_select;
  logic [7:0] command_address;
  logic [31:0] command_data;
  logic [3:0] command_read_select;
  logic [31:0] command_read_word;
  logic ambient_port0_request;
  logic ambient_port0_write;
  logic [7:0] ambient_port0_select;
  logic [8:0] ambient_port0_address;
  logic [31:0] ambient_port0_data;
  logic [255:0] ambient_port0_read_data;
  logic [2:0] command_in_flight;
  logic map_valid;
  logic active_page;
  logic bist_running;
  logic [11:0] bist_result;
  logic [4:0] hot_bin;
  logic [17*14-1:0] histogram;
  logic build_abandoned;
  logic cfg_write;
  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address;
  logic [CFG_DATA_WIDTH-1:0] cfg_data;
  logic [11:0] join_gain;
  logic [4:0] join_shift;
  logic [7:0] join_offset;
  logic [32*12-1:0] join_table;
  logic [63:0] reply;

  pbc_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .cmd_word(cmd_word),
    .bin_table_valid_next(bin_table_valid_next),
    .ambient_gate_next(ambient_gate_next),
    .frame_length_next(frame_length_next),
    .hot_limit(hot_limit),
    .map_request(command_request),
    .map_write(command_write),
    .map_select(command_select),
    .map_address(command_address),
    .map_data(command_data),
    .map_read_select(command_read_select),
    .map_read_word(command_read_word),
    .ambient_port0_request(ambient_port0_request),
    .ambient_port0_write(ambient_port0_write),
    .ambient_port0_select(ambient_port0_select),
    .ambient_port0_address(ambient_port0_address),
    .ambient_port0_data(ambient_port0_data),
    .ambient_port0_read_data(ambient_port0_read_data),
    .command_in_flight(command_in_flight),
    .map_valid(map_valid),
    .active_page(active_page),
    .swap_pending(swap_pending),
    .build_busy(build_busy),
    .build_abandoned(build_abandoned),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_clear(bist_clear),
    .ambient_gate_active(ambient_gate_active),
    .frame_length_active(frame_length_active),
    .bist_result(bist_result),
    .hot_bin(hot_bin),
    .histogram(histogram),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .join_apply(join_apply),
    .join_gain_set(join_entry.gain_set),
    .join_offset_set(join_entry.offset_set),
    .join_gain(join_gain),
    .join_shift(join_shift),
    .join_offset(join_offset),
    .join_table(join_table),
    .reply(reply)
  );

  // MAP CONTROL
  logic build_end;
  logic map_read;
  logic [7:0] map_read_address;
  logic [127:0] map_read_data;
  logic map_read_valid;
  logic map_port0_request;
  logic map_port0_write;
  logic [127:0] map_port0_read_data;
  logic [3:0] map_port0_select;
  logic [7:0] map_port0_address;
  logic [31:0] map_port0_data;
  logic startup_read;
  logic [127:0] tile_mask;

  pbc_map_control u_map_control (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .accept_tile(accept_tile),
    .pix_sof(pix_sof),
    .entry_position(entry_position),
    .bin_read(bin_read0),
    .bin_read_word(bin_read_word),
    .bin_table_valid_next(bin_table_valid_next),
    .command_request(command_request),
    .command_write(command_write),
    .command_select(command_select),
    .command_address(command_address),
    .command_data(command_data),
    .build_end(build_end),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .map_read(map_read),
    .map_read_address(map_read_address),
    .map_read_data(map_read_data),
    .map_read_valid(map_read_valid),
    .map_port0_request(map_port0_request),
    .map_port0_write(map_port0_write),
    .map_port0_select(map_port0_select),
    .map_port0_address(map_port0_address),
    .map_port0_data(map_port0_data),
    .map_port0_read_data(map_port0_read_data),
    .startup_read(startup_read),
    .command_read_select(command_read_select),
    .command_read_word(command_read_word),
    .word_ready_next(word_ready_next),
    .bin_ready_next(bin_ready_next),
    .next_entry(next_entry),
    .sof_entry(sof_entry),
    .fetch_idle(fetch_idle),
    .map_valid(map_valid),
    .active_page(active_page),
    .swap_pending(swap_pending),
    .tile_mask(tile_mask)
  );

  // SLICES
  logic [4*32-1:0] tap_data;
  logic [4*13-1:0] raw_sum;
  logic [4*6-1:0] raw_count;
  logic [3:0] raw_sat;
  logic [4*NORM_UNITS-1:0] norm_valid;
  logic [4*NORM_UNITS-1:0] norm_sat;
  logic [4*12*NORM_UNITS-1:0] norm_value;
  logic [31:0] lane_valid;
  logic [31:0] lane_sat;
  logic [32*12-1:0] lane_count;

  pbc_slice u_slice0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .pix_data(pix_data[255:0]),
    .tile_load(accept),
    .tile_valid(tile_valid),
    .tile_mode(tile_entry.mode),
    .tile_gain_set(tile_entry.gain_set),
    .tile_offset_set(tile_entry.offset_set),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .tile_mask(tile_mask[31:0]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cmd_word(cmd_word),
    .tap_data(tap_data[31:0]),
    .raw_sum(raw_sum[12:0]),
    .raw_count(raw_count[5:0]),
    .raw_sat(raw_sat[0]),
    .norm_valid(norm_valid[NORM_UNITS*0 +: NORM_UNITS]),
    .norm_sat(norm_sat[NORM_UNITS*0 +: NORM_UNITS]),
    .norm_value(norm_value[12*NORM_UNITS*0 +: 12*NORM_UNITS]),
    .lane_valid(lane_valid[7:0]),
    .lane_sat(lane_sat[7:0]),
    .lane_count(lane_count[95:0]),
    .mp_lane_valid(mp_lane_valid[7:0]),
    .mp_sat(mp_sat[7:0]),
    .mp_count(mp_count[95:0])
  );

  // Commands travel in bits [63:0] of the beat, which slice 0 alone holds
  /* verilator lint_off PINCONNECTEMPTY */
  pbc_slice u_slice1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .pix_data(pix_data[511:256]),
    .tile_load(accept),
    .tile_valid(tile_valid),
    .tile_mode(tile_entry.mode),
    .tile_gain_set(tile_entry.gain_set),
    .tile_offset_set(tile_entry.offset_set),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .tile_mask(tile_mask[63:32]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cmd_word(),
    .tap_data(tap_data[63:32]),
    .raw_sum(raw_sum[25:13]),
    .raw_count(raw_count[11:6]),
    .raw_sat(raw_sat[1]),
    .norm_valid(norm_valid[NORM_UNITS*1 +: NORM_UNITS]),
    .norm_sat(norm_sat[NORM_UNITS*1 +: NORM_UNITS]),
    .norm_value(norm_value[12*NORM_UNITS*1 +: 12*NORM_UNITS]),
    .lane_valid(lane_valid[15:8]),
    .lane_sat(lane_sat[15:8]),
    .lane_count(lane_count[191:96]),
    .mp_lane_valid(mp_lane_valid[15:8]),
    .mp_sat(mp_sat[15:8]),
    .mp_count(mp_count[191:96])
  );

  pbc_slice u_slice2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .pix_data(pix_data[767:512]),
    .tile_load(accept),
    .tile_valid(tile_valid),
    .tile_mode(tile_entry.mode),
    .tile_gain_set(tile_entry.gain_set),
    .tile_offset_set(tile_entry.offset_set),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .tile_mask(tile_mask[95:64]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cmd_word(),
    .tap_data(tap_data[95:64]),
    .raw_sum(raw_sum[38:26]),
    .raw_count(raw_count[17:12]),
    .raw_sat(raw_sat[2]),
    .norm_valid(norm_valid[NORM_UNITS*2 +: NORM_UNITS]),
    .norm_sat(norm_sat[NORM_UNITS*2 +: NORM_UNITS]),
    .norm_value(norm_value[12*NORM_UNITS*2 +: 12*NORM_UNITS]),
    .lane_valid(lane_valid[23:16]),
    .lane_sat(lane_sat[23:16]),
    .lane_count(lane_count[287:192]),
    .mp_lane_valid(mp_lane_valid[23:16]),
    .mp_sat(mp_sat[23:16]),
    .mp_count(mp_count[287:192])
  );

  pbc_slice u_slice3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .pix_data(pix_data[1023:768]),
    .tile_load(accept),
    .tile_valid(tile_valid),
    .tile_mode(tile_entry.mode),
    .tile_gain_set(tile_entry.gain_set),
    .tile_offset_set(tile_entry.offset_set),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .tile_mask(tile_mask[127:96]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cmd_word(),
    .tap_data(tap_data[127:96]),
    .raw_sum(raw_sum[51:39]),
    .raw_count(raw_count[23:18]),
    .raw_sat(raw_sat[3]),
    .norm_valid(norm_valid[NORM_UNITS*3 +: NORM_UNITS]),
    .norm_sat(norm_sat[NORM_UNITS*3 +: NORM_UNITS]),
    .norm_value(norm_value[12*NORM_UNITS*3 +: 12*NORM_UNITS]),
    .lane_valid(lane_valid[31:24]),
    .lane_sat(lane_sat[31:24]),
    .lane_count(lane_count[383:288]),
    .mp_lane_valid(mp_lane_valid[31:24]),
    .mp_sat(mp_sat[31:24]),
    .mp_count(mp_count[383:288])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[23:16] = '0;

  // MEMORIES
  pbc_memories u_memories (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .map_read(map_read),
    .map_read_address(map_read_address),
    .map_read_data(map_read_data),
    .map_read_valid(map_read_valid),
    .map_port0_request(map_port0_request),
    .map_port0_write(map_port0_write),
    .map_port0_select(map_port0_select),
    .map_port0_address(map_port0_address),
    .map_port0_data(map_port0_data),
    .map_port0_read_data(map_port0_read_data),
    .ambient_port0_request(ambient_port0_request),
    .ambient_port0_write(ambient_port0_write),
    .ambient_port0_select(ambient_port0_select),
    .ambient_port0_address(ambient_port0_address),
    .ambient_port0_data(ambient_port0_data),
    .ambient_port0_read_data(ambient_port0_read_data),
    .ambient_valid(ambient_valid),
    .ambient_tile(ambient_tile),
    .ambient_phase(ambient_phase),
    .ambient_frame_end(ambient_frame_end),
    .tap_data(tap_data),
    .next_page(~active_page),
    .hot_limit(hot_limit),
    .frame_length(frame_length_active),
    .command_in_flight(command_in_flight),
    .bin_read_in_flight(bin_read0 | startup_read),
    .pipe_idle(pipe_idle),
    .build_busy(build_busy),
    .build_end(build_end),
    .build_abandoned(build_abandoned),
    .hot_bin(hot_bin),
    .histogram(histogram),
    .bist_request(bist_request),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_result(bist_result)
  );

  // JOIN AND PACKER
  logic [1:0] join_valid;
  logic [1:0] join_sat;
  logic [2*12-1:0] join_value;

  pbc_join u_join (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .tile_valid(join_tile),
    .tile_mode(join_entry.mode),
    .raw_sum(raw_sum),
    .raw_count(raw_count),
    .raw_sat(raw_sat),
    .gain(join_gain),
    .shift(join_shift),
    .offset(join_offset),
    .gain_table(join_table),
    .join_valid(join_valid),
    .join_sat(join_sat),
    .join_value(join_value)
  );

  pbc_packer u_packer (
    .clk(clk),
    .rst_n(reset_n),
    .slot5_valid(slot5_valid),
    .slot5(slot5),
    .slot6_valid(slot6_valid),
    .slot6(slot6),
    .norm_valid(norm_valid),
    .norm_sat(norm_sat),
    .norm_value(norm_value),
    .join_valid(join_valid),
    .join_sat(join_sat),
    .join_value(join_value),
    .reply(reply),
    .lane_valid(lane_valid),
    .lane_sat(lane_sat),
    .lane_count(lane_count),
    .mp_valid(mp_valid),
    .mp_status(mp_status),
    .mp_tag(mp_tag),
    .packer_empty(packer_empty)
  );

endmodule
