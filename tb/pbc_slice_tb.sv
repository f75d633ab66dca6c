`timescale 1ns/1ps

module pbc_slice_tb;
  import pbc_model_pkg::*;

  localparam int UNITS = pbc_pkg::NORM_UNITS;
  localparam int GROUPS = (8 + UNITS - 1) / UNITS;
  localparam int SETTINGS = 40;

  // DEPTHS OF THE PARTITION PORTS
  // A register of depth d loads at the edge d cycles after acceptance, so the bench samples it
  // one edge later. Inputs of depth d are driven to be sampled at that same edge.
  localparam int CONTROL_DEPTH = 0;
  localparam int CONFIG_DEPTH = 1;
  localparam int TAP_DEPTH = 1;
  localparam int RAW_DEPTH = 2;
  localparam int NORM_DEPTH = 6;
  localparam int LANE_DEPTH = 7;

  // PORTS
  logic clk;
  logic rst_n;
  logic test_mode;
  logic [3:0] scan_out;
  logic [255:0] pix_data;
  logic tile_load;
  logic tile_valid;
  logic [2:0] tile_mode;
  logic [1:0] tile_gain_set;
  logic [1:0] tile_offset_set;
  logic tile_sof;
  logic [2:0] tile_phase;
  logic [31:0] tile_mask;
  logic cfg_write;
  logic [pbc_pkg::CFG_ADDRESS_WIDTH-1:0] cfg_address;
  logic [pbc_pkg::CFG_DATA_WIDTH-1:0] cfg_data;
  logic [63:0] cmd_word;
  logic [31:0] tap_data;
  logic [12:0] raw_sum;
  logic [5:0] raw_count;
  logic raw_sat;
  logic [UNITS-1:0] norm_valid;
  logic [UNITS-1:0] norm_sat;
  logic [12*UNITS-1:0] norm_value;
  logic [7:0] lane_valid;
  logic [7:0] lane_sat;
  logic [95:0] lane_count;
  logic [7:0] mp_lane_valid;
  logic [7:0] mp_sat;
  logic [95:0] mp_count;

  pbc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .pix_data(pix_data),
    .tile_load(tile_load),
    .tile_valid(tile_valid),
    .tile_mode(tile_mode),
    .tile_gain_set(tile_gain_set),
    .tile_offset_set(tile_offset_set),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .tile_mask(tile_mask),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cmd_word(cmd_word),
    .tap_data(tap_data),
    .raw_sum(raw_sum),
    .raw_count(raw_count),
    .raw_sat(raw_sat),
    .norm_valid(norm_valid),
    .norm_sat(norm_sat),
    .norm_value(norm_value),
    .lane_valid(lane_valid),
    .lane_sat(lane_sat),
    .lane_count(lane_count),
    .mp_lane_valid(mp_lane_valid),
    .mp_sat(mp_sat),
    .mp_count(mp_count)
  );

  // TYPES
  typedef struct packed {
    logic [255:0] pixels;
    logic [31:0] mask;
    logic [2:0] mode;
    logic [1:0] gain_set;
    logic [1:0] offset_set;
    logic sof;
    logic [2:0] phase;
  } tile_t;

  typedef struct packed {
    logic [5:0] address;
    logic [16:0] data;
  } setting_t;

  typedef struct packed {
    logic [7:0] valid;
    logic [7:0] sat;
    logic [95:0] count;
  } lanes_t;

  typedef struct packed {
    logic [UNITS-1:0] valid;
    logic [UNITS-1:0] sat;
    logic [12*UNITS-1:0] value;
  } norm_t;

  typedef struct packed {
    logic [12:0] sum;
    logic [5:0] count;
    logic sat;
  } raw_t;

  typedef struct packed {
    logic [32:1][11:0] table_entry;
    logic [3:0][11:0] gain;
    logic [3:0][4:0] shift;
    logic [3:0][7:0] offset;
  } settings_t;

  // STIMULUS VALUES
  // A Verilator build copies module functions into every caller and took minutes to compile, so these
  // stay in a class
  class slice_values;

    static function automatic logic [255:0] random_bits();
      logic [255:0] bits;
      for (int word = 0; word < 8; word++)
        bits[32*word +: 32] = $urandom;
      return bits;
    endfunction

    static function automatic logic [255:0] random_pixels();
      logic [255:0] pixels;
      int style;
      style = $urandom_range(0, 11);
      for (int p = 0; p < 32; p++) begin
        case (style)
          0: pixels[8*p +: 8] = 8'hFF;
          1: pixels[8*p +: 8] = ($urandom_range(0, 3) == 0) ? 8'hFF : 8'($urandom_range(200, 254));
          2: pixels[8*p +: 8] = 8'($urandom_range(0, 15));
          3: pixels[8*p +: 8] = 8'd0;
          default: pixels[8*p +: 8] = 8'($urandom);
        endcase
      end
      return pixels;
    endfunction

    static function automatic logic [31:0] random_mask();
      case ($urandom_range(0, 11))
        0: return '0;
        1: return 32'h1 << $urandom_range(0, 31);
        2: return $urandom & $urandom & $urandom;
        3, 4: return $urandom;
        5: return ~(32'h1 << $urandom_range(0, 31));
        default: return '1;
      endcase
    endfunction

    // 2x2 most often, since it fills every unit
    static function automatic int random_mode();
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 35)
        return 0;
      if (pick < 55)
        return 1;
      if (pick < 75)
        return 2;
      if (pick < 88)
        return 3;
      return 4;
    endfunction

    static function automatic tile_t random_tile(input int mode);
      tile_t tile;
      tile.pixels = random_pixels();
      tile.mask = random_mask();
      tile.mode = 3'(mode < 0 ? random_mode() : mode);
      tile.gain_set = 2'($urandom);
      tile.offset_set = 2'($urandom);
      tile.sof = 1'b0;
      tile.phase = 3'($urandom);
      return tile;
    endfunction

    // Values of one pending setting, in the ranges that keep results away from both rails
    static function automatic setting_t random_setting(input int address);
      setting_t setting;
      setting.address = 6'(address);
      setting.data = '0;
      if (address < 32) begin
        setting.data[11:0] = ($urandom_range(0, 3) == 0) ? 12'($urandom) : 12'($urandom_range(64, 2048));
      end else if (address < 36) begin
        setting.data[11:0] = ($urandom_range(0, 3) == 0) ? 12'($urandom) : 12'($urandom_range(128, 1024));
        setting.data[16:12] = ($urandom_range(0, 5) == 0) ? 5'($urandom) : 5'($urandom_range(6, 11));
      end else begin
        setting.data[7:0] = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(0, 40));
      end
      return setting;
    endfunction

    static function automatic setting_t random_noise();
      setting_t setting;
      setting.address = 6'($urandom);
      setting.data = 17'($urandom);
      return setting;
    endfunction

  endclass

  // RUN SETTINGS
  real period_ns;
  string test_name;
  int seed;
  longint edge_limit;

  // CLOCK
  initial begin
    period_ns = 9.042;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // ERRORS
  int errors;
  longint first_error;
  longint edge_index;                           // the next rising edge, counted from 0

  function automatic void error(input string text);
    if (errors == 0)
      first_error = edge_index;
    errors++;
    if (errors <= 10)
      $display("ERROR edge %0d: %s", edge_index, text);
    if (errors == 10)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // PLANNED INPUTS
  // Each slot plans the inputs that the top drives at a depth, keyed by the edge that samples them.
  tile_t control_plan [longint];
  setting_t config_plan [longint];
  lanes_t lane_plan [longint];
  bit reset_pin;
  bit test_pin;

  function automatic void clear_plans();
    control_plan.delete();
    config_plan.delete();
    lane_plan.delete();
  endfunction

  // One cycle of the pins, driven at the falling edge before the edge it returns
  task automatic begin_cycle(input logic load, input logic [255:0] data, output longint driven);
    tile_t tile;
    setting_t setting;
    lanes_t lanes;

    @(negedge clk);
    driven = edge_index;
    rst_n = reset_pin;
    test_mode = test_pin;
    tile_load = load;
    pix_data = data;

    // Fields other than the valid bits carry noise while nothing is sent
    if (control_plan.exists(driven)) begin
      tile = control_plan[driven];
      control_plan.delete(driven);
      tile_valid = 1'b1;
    end else begin
      tile = slice_values::random_tile(-1);
      tile.sof = 1'($urandom);
      tile_valid = 1'b0;
    end
    tile_mode = tile.mode;
    tile_gain_set = tile.gain_set;
    tile_offset_set = tile.offset_set;
    tile_sof = tile.sof;
    tile_phase = tile.phase;
    tile_mask = tile.mask;

    if (config_plan.exists(driven)) begin
      setting = config_plan[driven];
      config_plan.delete(driven);
      cfg_write = 1'b1;
    end else begin
      setting = slice_values::random_noise();
      cfg_write = 1'b0;
    end
    cfg_address = setting.address;
    cfg_data = setting.data;

    // The packer's lanes are all 0 when it sends no beat
    lanes = '0;
    if (lane_plan.exists(driven)) begin
      lanes = lane_plan[driven];
      lane_plan.delete(driven);
    end
    lane_valid = lanes.valid;
    lane_sat = lanes.sat;
    lane_count = lanes.count;
  endtask

  function automatic int slots_of(input logic [2:0] mode);
    return mode == pbc_pkg::MODE_2X2 ? GROUPS : 1;
  endfunction

  // SLOTS
  int tiles_sent;
  int commands_sent;
  int settings_sent;

  task automatic plan_lanes(input longint accepted);
    lanes_t lanes;
    if ($urandom_range(0, 3) == 0)
      return;
    lanes.valid = 8'($urandom);
    lanes.sat = 8'($urandom) & lanes.valid;
    for (int lane = 0; lane < 8; lane++)
      lanes.count[12*lane +: 12] = lanes.valid[lane] ? 12'($urandom) : 12'd0;
    lane_plan[accepted + LANE_DEPTH + 1] = lanes;
  endtask

  task automatic idle_cycle();
    longint driven;
    begin_cycle(1'b0, slice_values::random_bits(), driven);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) idle_cycle();
  endtask

  // A tile in one slot, without the extra slots that a throttled tile holds
  task automatic offer_tile(input tile_t tile);
    longint accepted;
    begin_cycle(1'b1, tile.pixels, accepted);
    control_plan[accepted + CONTROL_DEPTH + 1] = tile;
    plan_lanes(accepted);
    tiles_sent++;
  endtask

  task automatic send_tile(input tile_t tile);
    offer_tile(tile);
    idle(slots_of(tile.mode) - 1);
  endtask

  // A command; only register writes of datapath settings reach the slice's settings port
  task automatic send_command(input bit write_setting, input setting_t setting);
    logic [255:0] beat;
    longint accepted;
    beat = slice_values::random_bits();
    beat[3:0] = write_setting ? pbc_pkg::OP_REG_WRITE : 4'($urandom_range(0, 4));
    begin_cycle(1'b1, beat, accepted);
    if (write_setting) begin
      config_plan[accepted + CONFIG_DEPTH + 1] = setting;
      settings_sent++;
    end
    plan_lanes(accepted);
    commands_sent++;
  endtask

  task automatic send_setting(input int address);
    send_command(1'b1, slice_values::random_setting(address));
  endtask

  task automatic send_other_command();
    send_command(1'b0, slice_values::random_noise());
  endtask

  // REFERENCE
  // The slice at its ports, stepped at every rising edge
  pbc_model model;
  bit judging;
  bit sync_first;
  bit sync_second;
  bit was_in_reset;
  logic [255:0] input_register;
  bit input_known;
  bit pair_valid;
  tile_t pair;
  longint pair_accepted;
  settings_t pending;
  settings_t active;
  lanes_t feedthrough;
  norm_t norm_expect [longint];
  raw_t raw_expect [longint];
  logic [31:0] tap_expect [longint];

  // COUNTS
  int tiles_accepted;
  int tiles_by_mode [5];
  int offers_in_reset;
  int first_cycle_tiles [2];
  int releases [2];
  int sof_applied;
  int cycles_judged;
  int unit_checks;
  int idle_unit_checks;
  int raw_checks;
  int tap_checks;
  int cmd_checks;
  int lane_checks;

  function automatic settings_t reset_settings();
    settings_t settings;
    for (int k = 1; k <= 32; k++)
      settings.table_entry[k] = (k == 1) ? 12'd4095 : 12'(4096 / k);
    for (int s = 0; s < 4; s++) begin
      settings.gain[s] = GAIN_SET_RESET[11:0];
      settings.shift[s] = GAIN_SET_RESET[20:16];
      settings.offset[s] = '0;
    end
    return settings;
  endfunction

  function automatic void write_setting(input logic [5:0] address, input logic [16:0] data);
    if (address < 32)
      pending.table_entry[int'(address) + 1] = data[11:0];
    else if (address < 36) begin
      pending.gain[address - 32] = data[11:0];
      pending.shift[address - 32] = data[16:12];
    end else if (address < SETTINGS)
      pending.offset[address - 36] = data[7:0];
  endfunction

  // Expected results still due are lost when the slice is in reset at this edge
  function automatic void flush(input longint from);
    longint keys[$];
    foreach (norm_expect[key])
      if (key >= from)
        keys.push_back(key);
    foreach (keys[index])
      norm_expect.delete(keys[index]);
    keys.delete();
    foreach (raw_expect[key])
      if (key >= from)
        keys.push_back(key);
    foreach (keys[index])
      raw_expect.delete(keys[index]);
    keys.delete();
    foreach (tap_expect[key])
      if (key >= from)
        keys.push_back(key);
    foreach (keys[index])
      tap_expect.delete(keys[index]);
  endfunction

  // The held tile at depth 2: its active settings, 8x4 sums and normalized groups
  function automatic void expect_results(input tile_t tile, input longint accepted);
    pbc_macropixel_t list[$];
    raw_t raw;
    norm_t norm;
    logic [7:0] pixel;
    longint due;
    int index;

    if (tile.sof) begin
      active = pending;
      sof_applied++;
    end

    raw = '0;
    for (int p = 0; p < 32; p++) begin
      pixel = tile.pixels[8*p +: 8];
      if (tile.mask[p]) begin
        raw.sum += 13'(pixel);
        raw.count += 6'd1;
        raw.sat |= (pixel == 8'hFF);
      end
    end
    raw_expect[accepted + RAW_DEPTH + 1] = raw;

    if (tile.mode > pbc_pkg::MODE_8X4)
      return;

    // The slice's columns stand as columns 0 to 3 of a whole tile, so the model's first macropixels are the slice's
    for (int s = 0; s < 4; s++) begin
      model.gain_set_active[s] = {11'b0, active.shift[s], 4'b0, active.gain[s]};
      model.offset_active[s] = active.offset[s];
    end
    for (int k = 1; k <= 32; k++)
      model.table_active[k] = active.table_entry[k];
    model.macropixels({768'b0, tile.pixels}, tile.sof, 0, 0, {1'b0, tile.offset_set, tile.gain_set, tile.mode},
                      {96'b0, tile.mask}, list);

    for (int group = 0; group < slots_of(tile.mode); group++) begin
      norm = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        case (tile.mode)
          pbc_pkg::MODE_2X2: index = group * UNITS + unit;
          pbc_pkg::MODE_4X4: index = unit < 2 ? unit : -1;
          default: index = unit == 0 ? 0 : -1;
        endcase
        if (index >= 0 && index < 8) begin
          norm.valid[unit] = 1'b1;
          norm.sat[unit] = list[index].sat;
          norm.value[12*unit +: 12] = list[index].value;
        end
      end
      due = accepted + NORM_DEPTH + 1 + group;
      if (norm_expect.exists(due))
        error($sformatf("stimulus puts two groups at edge %0d; the bench broke the throttling", due));
      norm_expect[due] = norm;
    end
  endfunction

  function automatic void check_outputs(input longint now, input bit in_reset);
    norm_t norm;
    raw_t raw;
    lanes_t lanes;

    cycles_judged++;

    // Normalization units
    norm = '0;
    if (norm_expect.exists(now)) begin
      norm = norm_expect[now];
      norm_expect.delete(now);
    end
    if (norm_valid !== norm.valid)
      error($sformatf("norm_valid %b, expected %b", norm_valid, norm.valid));
    for (int unit = 0; unit < UNITS; unit++) begin
      if (norm.valid[unit]) begin
        unit_checks++;
        if (norm_value[12*unit +: 12] !== norm.value[12*unit +: 12] || norm_sat[unit] !== norm.sat[unit])
          error($sformatf("unit %0d gives %0d sat %b, expected %0d sat %b", unit, norm_value[12*unit +: 12],
                          norm_sat[unit], norm.value[12*unit +: 12], norm.sat[unit]));
      end else
        idle_unit_checks++;
    end

    // 8x4 sums
    if (raw_expect.exists(now)) begin
      raw = raw_expect[now];
      raw_expect.delete(now);
      raw_checks++;
      if (raw_sum !== raw.sum || raw_count !== raw.count || raw_sat !== raw.sat)
        error($sformatf("raw sum %0d count %0d sat %b, expected %0d %0d %b", raw_sum, raw_count, raw_sat,
                        raw.sum, raw.count, raw.sat));
    end

    // Statistics tap
    if (tap_expect.exists(now)) begin
      tap_checks++;
      if (tap_data !== tap_expect[now])
        error($sformatf("tap_data %h, expected %h", tap_data, tap_expect[now]));
      tap_expect.delete(now);
    end

    // Input register
    if (input_known) begin
      cmd_checks++;
      if (cmd_word !== input_register[63:0])
        error($sformatf("cmd_word %h, expected %h", cmd_word, input_register[63:0]));
    end

    // Output lanes, 0 in reset
    lanes = in_reset ? '0 : feedthrough;
    lane_checks++;
    if (mp_lane_valid !== lanes.valid || mp_sat !== lanes.sat || mp_count !== lanes.count)
      error($sformatf("mp lanes %h sat %h count %h, expected %h %h %h", mp_lane_valid, mp_sat, mp_count,
                      lanes.valid, lanes.sat, lanes.count));
  endfunction

  function automatic void reference_edge(input longint now);
    bit in_reset;
    logic [31:0] tap;

    // Slice reset: asserted with the pin, released through two edges, or the pin itself in test mode
    if (rst_n !== 1'b1) begin
      sync_first = 1'b0;
      sync_second = 1'b0;
    end
    in_reset = (test_mode === 1'b1) ? (rst_n !== 1'b1) : !sync_second;
    if (in_reset) begin
      pair_valid = 1'b0;
      pending = reset_settings();
      active = reset_settings();
      flush(now);
    end

    check_outputs(now, in_reset);

    // Depth 2, then the pending writes of this edge, then depth 1
    if (!in_reset) begin
      if (was_in_reset)
        releases[test_mode]++;
      if (pair_valid)
        expect_results(pair, pair_accepted);
      if (cfg_write === 1'b1)
        write_setting(cfg_address, cfg_data);
      pair_valid = tile_valid === 1'b1;
      if (pair_valid) begin
        pair.pixels = input_register;
        pair.mask = tile_mask;
        pair.mode = tile_mode;
        pair.gain_set = tile_gain_set;
        pair.offset_set = tile_offset_set;
        pair.sof = tile_sof;
        pair.phase = tile_phase;
        pair_accepted = now - CONTROL_DEPTH - 1;
        for (int column = 0; column < 4; column++)
          tap[8*column +: 8] = input_register[8*(8*column + int'(tile_phase)) +: 8];
        tap_expect[pair_accepted + TAP_DEPTH + 1] = tap;
        tiles_accepted++;
        if (tile_mode <= pbc_pkg::MODE_8X16)
          tiles_by_mode[tile_mode]++;
        if (was_in_reset)
          first_cycle_tiles[test_mode]++;
        if (!input_known)
          error("a tile arrived before any beat was loaded");
      end
    end else if (tile_valid === 1'b1)
      offers_in_reset++;
    was_in_reset = in_reset;

    feedthrough = '0;
    if (!in_reset) begin
      feedthrough.valid = lane_valid;
      feedthrough.sat = lane_sat;
      feedthrough.count = lane_count;
    end
    if (tile_load === 1'b1) begin
      input_register = pix_data;
      input_known = 1'b1;
    end

    if (rst_n === 1'b1) begin
      sync_second = sync_first;
      sync_first = 1'b1;
    end
  endfunction

  // MONITOR
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      judging = 1'b1;
    if (judging)
      reference_edge(edge_index);
    if (errors != 0 && edge_index > first_error + 50)
      finish_run();
    if (edge_index > edge_limit) begin
      error($sformatf("watchdog: run still going at edge %0d", edge_index));
      finish_run();
    end
    edge_index++;
  end

  // RUN END
  function automatic void finish_run();
    $display("NOTE %0d units, %0d tiles accepted (2x2 %0d, 4x4 %0d, 8x4 %0d, 8x8 %0d, 8x16 %0d), %0d commands, %0d settings writes",
             UNITS, tiles_accepted, tiles_by_mode[0], tiles_by_mode[1], tiles_by_mode[2], tiles_by_mode[3],
             tiles_by_mode[4], commands_sent, settings_sent);
    $display("NOTE %0d settings loads at tile_sof, %0d tiles offered in reset", sof_applied, offers_in_reset);
    $display("NOTE releases with test_mode 0 and 1: %0d %0d, tiles in the first cycle after them: %0d %0d",
             releases[0], releases[1], first_cycle_tiles[0], first_cycle_tiles[1]);
    $display("NOTE %0d cycles judged: %0d valid and %0d idle unit outputs, %0d raw, %0d tap, %0d cmd_word, %0d lane checks",
             cycles_judged, unit_checks, idle_unit_checks, raw_checks, tap_checks, cmd_checks, lane_checks);
    if (norm_expect.size() != 0 || raw_expect.size() != 0 || tap_expect.size() != 0)
      error($sformatf("%0d results still due at the end", norm_expect.size() + raw_expect.size() + tap_expect.size()));
    if (unit_checks == 0 || raw_checks == 0 || tap_checks == 0)
      error("the run checked no results");
    if (test_name == "resets" && (first_cycle_tiles[0] == 0 || first_cycle_tiles[1] == 0 || offers_in_reset == 0))
      error("the run lacks a tile in the first cycle after a release in each mode, or a tile offered in reset");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // RESET
  // The pin is sampled low at length edges. The first tile whose controls meet the released slice is
  // accepted in the last reset cycle in test mode, and at the second edge after the rise otherwise.
  // Tiles offered before it must be dropped, because no port takes a transfer while the slice is in reset.
  task automatic reset_event(input bit mode, input int length, input bit offer_during, input bit offer_last,
                             input int delay, input bit keep_plans);
    tile_t first;
    int first_cycle;
    int start;

    first_cycle = mode ? length - 1 : length + 1;
    start = first_cycle + delay;
    first = slice_values::random_tile(-1);
    first.sof = $urandom_range(0, 1);
    if (!keep_plans)
      clear_plans();
    test_pin = mode;
    for (int cycle = 0; ; cycle++) begin
      reset_pin = cycle >= length;
      if (cycle == start)
        offer_tile(first);
      else if ((offer_during && cycle < first_cycle) || (offer_last && cycle == first_cycle - 1))
        offer_tile(slice_values::random_tile(-1));
      else
        idle_cycle();
      if (cycle >= start && cycle >= length - 1)
        break;
    end
    reset_pin = 1'b1;
    idle(slots_of(first.mode) - 1);
  endtask

  // TESTS
  task automatic send_subframe(input int tiles, input int gap_limit, input int mode);
    tile_t tile;
    for (int count = 0; count < tiles; count++) begin
      tile = slice_values::random_tile(mode);
      tile.sof = count == 0;
      send_tile(tile);
      if (gap_limit > 0 && $urandom_range(0, 2) == 0)
        idle($urandom_range(1, gap_limit));
      if ($urandom_range(0, 29) == 0)
        send_setting($urandom_range(0, SETTINGS - 1));
      if ($urandom_range(0, 39) == 0)
        send_other_command();
    end
  endtask

  // Every mode back to back and with gaps, and runs of one mode, so that some units idle while others work
  task automatic run_traffic();
    int pattern [5];
    tile_t tile;
    for (int subframe = 0; subframe < 16; subframe++) begin
      repeat ($urandom_range(0, 4))
        send_setting($urandom_range(0, SETTINGS - 1));
      if ($urandom_range(0, 1) == 0)
        send_other_command();
      case (subframe % 4)
        0: send_subframe($urandom_range(60, 120), 0, -1);
        1: send_subframe($urandom_range(60, 120), 2, -1);
        2: send_subframe($urandom_range(40, 80), 6, -1);
        default: begin
          for (int mode = 0; mode < 5; mode++)
            send_subframe(16, subframe % 8 == 3 ? 0 : 1, mode);
          pattern = '{3, 0, 1, 4, 2};
          for (int round = 0; round < 8; round++)
            foreach (pattern[index]) begin
              tile = slice_values::random_tile(pattern[(index + round) % 5]);
              send_tile(tile);
            end
        end
      endcase
    end
  endtask

  // Settings written around tile_sof: right before it, with a gap, after it in the same subframe, and
  // between two sof tiles
  task automatic run_settings();
    tile_t tile;
    for (int subframe = 0; subframe < 40; subframe++) begin
      case (subframe % 5)
        0: begin
          for (int address = 0; address < SETTINGS; address++)
            send_setting(address);
          send_subframe($urandom_range(6, 20), 1, -1);
        end
        1: begin
          repeat ($urandom_range(1, 6))
            send_setting($urandom_range(0, SETTINGS - 1));
          idle($urandom_range(1, 3));
          send_subframe($urandom_range(6, 20), 0, -1);
        end
        2: send_subframe($urandom_range(6, 20), 1, -1);
        3: begin
          repeat ($urandom_range(1, 6))
            send_setting($urandom_range(0, SETTINGS - 1));
          tile = slice_values::random_tile(-1);
          tile.sof = 1'b1;
          send_tile(tile);
          for (int count = 0; count < 12; count++) begin
            send_setting($urandom_range(32, SETTINGS - 1));
            send_tile(slice_values::random_tile(count % 3));
          end
        end
        default: begin
          tile = slice_values::random_tile(0);
          tile.sof = 1'b1;
          send_tile(tile);
          send_setting($urandom_range(32, SETTINGS - 1));
          send_setting($urandom_range(32, SETTINGS - 1));
          tile = slice_values::random_tile(-1);
          tile.sof = 1'b1;
          send_tile(tile);
          send_tile(slice_values::random_tile(-1));
        end
      endcase
    end
  endtask

  // Resets in mid-traffic in both test modes, at the minimum length and longer
  task automatic run_resets();
    tile_t tile;
    bit mode;
    int length;
    for (int event_index = 0; event_index < 32; event_index++) begin
      repeat ($urandom_range(0, 5))
        send_setting($urandom_range(0, SETTINGS - 1));
      send_subframe($urandom_range(4, 24), event_index % 3, -1);

      // Leave a tile part way through its slots
      tile = slice_values::random_tile(event_index % 4 == 0 ? 0 : -1);
      offer_tile(tile);
      idle($urandom_range(0, slots_of(tile.mode)));

      mode = event_index % 2;
      length = (event_index % 3 == 0) ? 2 : $urandom_range(2, 6);
      reset_event(mode, length, event_index % 4 == 1, event_index % 4 == 3, (event_index % 8 < 6) ? 0 : $urandom_range(1, 3),
                  event_index % 5 != 0);
      send_subframe($urandom_range(4, 24), 0, -1);
      idle($urandom_range(0, 12));
    end
  endtask

  // STIMULUS
  initial begin
    reset_pin = 1'b0;
    test_pin = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    tile_load = 1'b0;
    tile_valid = 1'b0;
    cfg_write = 1'b0;
    lane_valid = '0;
    lane_sat = '0;
    lane_count = '0;
    pix_data = '0;
    edge_index = 0;
    errors = 0;
    judging = 1'b0;
    was_in_reset = 1'b1;
    input_known = 1'b0;
    pair_valid = 1'b0;
    pending = reset_settings();
    active = reset_settings();
    feedthrough = '0;
    model = new(UNITS);

    test_name = "traffic";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    edge_limit = 100_000;
    void'($value$plusargs("edges=%d", edge_limit));
    void'($urandom(seed));
    $display("NOTE run %s, seed %0d, %0d units", test_name, seed, UNITS);

    // Power-up reset
    idle(4);
    reset_pin = 1'b1;
    idle(6);

    case (test_name)
      "traffic": run_traffic();
      "settings": run_settings();
      "resets": run_resets();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    idle(NORM_DEPTH + GROUPS + 4);
    finish_run();
  end

endmodule
