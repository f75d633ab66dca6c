`timescale 1ns/1ps
import pbc_model_pkg::*;

interface pbc_tb_drive;
  logic          clk;
  logic          rst_n;
  logic          pix_valid;
  logic [1023:0] pix_data;
  logic          pix_sof;
  logic          pix_cmd;
  logic          bist_start;
  logic          test_mode;
  logic          pix_ready;
endinterface

class tile_record;
  longint          accepted;
  int              gate;
  int              tile;
  int              mode;
  bit              sof;
  pbc_macropixel_t pixel[$];
endclass

typedef struct {
  longint      due;
  logic [63:0] value;
  logic [63:0] mask;
  int          choices;                      // replies allowed while the map build may be ending
  logic [63:0] choice_value [3];
  longint      choice_low [3];
  longint      choice_high [3];
  int          build_serial;
} reply_record_t;

class pbc_bench;

  virtual pbc_tb_drive vif;

  // RUN SETTINGS
  real    period_ns;
  string  test_name;
  int     seed;
  longint cycle_limit;

  // LIMITS FROM THE INTERFACE NOTE
  localparam int LATENCY_LIMIT = 12;
  localparam int REPLY_DELAY = 9;
  localparam int BIST_LIMIT = 10400;
  localparam int READY_AFTER_RELEASE = 10;    // two synchronizer edges and 8 cycles of fetch
  localparam int READY_AFTER_BIST = 16;
  localparam int STALL_LIMIT = 16;
  localparam int BUILD_DELAY = 5;
  localparam int BUILD_SHORTEST = 1030;
  localparam int BUILD_LONGEST = 1200;
  localparam int WINDOW_MARGIN = 4;
  localparam int TILES_PER_SUBFRAME = 2048;

  // REGISTER ADDRESSES
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_AMBIENT_GATE = 'h02;
  localparam int REG_FRAME_LENGTH = 'h03;
  localparam int REG_HOT_LIMIT = 'h04;
  localparam int REG_GAIN_SET = 'h08;
  localparam int REG_OFFSET_SET = 'h0C;
  localparam int REG_GAIN_TABLE = 'h20;
  localparam int REG_STATUS = 'h40;
  localparam int REG_BIST_RESULT = 'h41;
  localparam int REG_HOT_BIN = 'h42;
  localparam int REG_HISTOGRAM = 'h50;

  // OPCODES
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_MEMORY_WRITE = 4'd3;
  localparam logic [3:0] OP_MEMORY_READ = 4'd4;

  // SAMPLED AT EACH RISING EDGE
  logic          rst_n;
  logic          pix_valid;
  logic          pix_ready;
  logic [1023:0] pix_data;
  logic          pix_sof;
  logic          pix_cmd;
  logic          mp_valid;
  logic          mp_status;
  logic [383:0]  mp_count;
  logic [31:0]   mp_lane_valid;
  logic [31:0]   mp_sat;
  logic [15:0]   mp_tag;
  logic          bist_start;
  logic          bist_done;
  logic          bist_fail;

  function void sample_edge(input logic rst_n_pin, input logic pix_valid_pin, input logic pix_ready_pin,
                            input logic [1023:0] pix_data_pin, input logic pix_sof_pin, input logic pix_cmd_pin,
                            input logic mp_valid_pin, input logic mp_status_pin, input logic [383:0] mp_count_pin,
                            input logic [31:0] mp_lane_valid_pin, input logic [31:0] mp_sat_pin,
                            input logic [15:0] mp_tag_pin, input logic bist_start_pin, input logic bist_done_pin,
                            input logic bist_fail_pin);
    rst_n = rst_n_pin;
    pix_valid = pix_valid_pin;
    pix_ready = pix_ready_pin;
    pix_data = pix_data_pin;
    pix_sof = pix_sof_pin;
    pix_cmd = pix_cmd_pin;
    mp_valid = mp_valid_pin;
    mp_status = mp_status_pin;
    mp_count = mp_count_pin;
    mp_lane_valid = mp_lane_valid_pin;
    mp_sat = mp_sat_pin;
    mp_tag = mp_tag_pin;
    bist_start = bist_start_pin;
    bist_done = bist_done_pin;
    bist_fail = bist_fail_pin;
    monitor_edge();
  endfunction

  // EXPECTED OUTPUT
  pbc_model      model;
  tile_record    tiles_in_flight[$];
  reply_record_t replies_in_flight[$];
  logic [63:0]   reply_log[int];
  longint        command_edge[int];          // acceptance edge of the last command with each tag

  // MONITOR STATE
  longint cycle;
  bit     judging;
  bit     accepted;
  bit     in_reset;
  int     throttle_left;
  int     stall_run;
  longint release_edges;
  int     release_delay;                      // edges from the rise of rst_n to leaving reset
  longint reset_edges;                        // edges sampled with rst_n low in the run
  bit     waiting_ready;
  longint ready_deadline;
  bit     bist_running;
  bit     bist_start_taken;                   // bist_start sampled outside reset at the last edge
  longint bist_request;
  bit     bist_request_ready;                 // pix_ready in the request cycle
  longint bist_end_edge;
  int     bist_runs_ended;
  bit     bist_held;
  bit     bist_fail_expected;
  bit     bist_fail_held;
  int     errors;
  longint first_error;
  bit     ambiguity_reported;

  // FIGURES AND COUNTS
  int     max_latency;
  int     beats;
  int     tiles_accepted;
  int     commands_accepted;
  int     replies_checked;
  int     extra_stall_cycles;
  longint subframe_first;
  longint subframe_last;
  int     subframe_tiles;
  int     subframe_longest;
  int     subframes_measured;
  int     ready_after_release_max;
  int     closes_full;
  int     closes_gate_end;
  int     closes_deadline;
  int     closes_mode;
  int     closes_reply;
  int     macropixels_by_mode [5];
  int     all_masked_by_mode [5];

  // ERRORS
  // A run ends 200 cycles after its first error, which keeps failing runs short.
  function void error(input string text);
    if (errors == 0)
      first_error = cycle;
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 10)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function void note_model();
    if (model != null && model.ambiguous() && !ambiguity_reported) begin
      ambiguity_reported = 1;
      error($sformatf("stimulus entered a window the model leaves open: %s", model.last_ambiguity()));
    end
  endfunction

  function int macropixels_of(input int mode);
    case (mode)
      0: return 32;
      1: return 8;
      2: return 4;
      3: return 2;
      default: return 1;
    endcase
  endfunction

  function int units_of(input int mode);
    case (mode)
      0: return 8;
      1: return 2;
      2: return 1;
      default: return 0;
    endcase
  endfunction

  // ACCEPTED BEATS
  function void accept_tile();
    pbc_macropixel_t expected[$];
    tile_record      record;
    int              slots;
    int              own_slots;

    slots = model.tile_slots(pix_data, pix_sof);
    model.tile(pix_data, pix_sof, cycle, expected);
    note_model();
    tiles_accepted++;
    if (expected.size() == 0) begin
      error("the model returned no macropixels for a tile");
      return;
    end
    record = new();
    record.accepted = cycle;
    record.gate = int'(expected[0].gate);
    record.tile = int'(expected[0].tile);
    record.mode = int'(expected[0].mode);
    record.sof = pix_sof;
    record.pixel = expected;
    if (expected.size() != macropixels_of(record.mode))
      error($sformatf("the model gave %0d macropixels for a tile in mode %0d", expected.size(), record.mode));
    own_slots = (units_of(record.mode) + model.norm_units - 1) / model.norm_units;
    if (own_slots < 1)
      own_slots = 1;
    if (own_slots != slots)
      error($sformatf("the model gives %0d slots for a mode %0d tile, the interface note %0d", slots, record.mode, own_slots));
    tiles_in_flight.push_back(record);
    throttle_left = slots - 1;
    count_masked(record);

    // Subframe span
    if (pix_sof) begin
      close_subframe();
      subframe_first = cycle;
      subframe_tiles = 0;
    end
    subframe_last = cycle;
    subframe_tiles++;
  endfunction

  // Counts macropixels whose pixels are all disabled in the map that the bench expects in use.
  function void count_masked(input tile_record record);
    logic [127:0] mask;
    int           rows;
    int           columns;
    int           groups;
    bit           any;
    int           column;
    int           row;

    macropixels_by_mode[record.mode] += record.pixel.size();
    if (!map_valid)
      return;
    for (int slice = 0; slice < 4; slice++)
      mask[32*slice +: 32] = model.memory(slice, 64 * active_page + record.tile);
    if (mask == '1)
      return;
    case (record.mode)
      0: begin rows = 2; columns = 2; end
      1: begin rows = 4; columns = 4; end
      2: begin rows = 8; columns = 4; end
      3: begin rows = 8; columns = 8; end
      default: begin rows = 8; columns = 16; end
    endcase
    groups = 8 / rows;
    for (int index = 0; index < record.pixel.size(); index++) begin
      any = 0;
      for (int r = 0; r < rows && !any; r++)
        for (int c = 0; c < columns && !any; c++) begin
          row = rows * (index % groups) + r;
          column = columns * (index / groups) + c;
          any = mask[32 * (column / 4) + 8 * (column % 4) + row];
        end
      if (!any)
        all_masked_by_mode[record.mode]++;
    end
  endfunction

  function void close_subframe();
    int span;
    if (subframe_tiles == TILES_PER_SUBFRAME) begin
      span = int'(subframe_last - subframe_first) + 1;
      subframes_measured++;
      if (span > subframe_longest)
        subframe_longest = span;
    end
    subframe_tiles = 0;
  endfunction

  function void accept_command();
    reply_record_t reply;
    logic [63:0]   command;

    command = pix_data[63:0];
    commands_accepted++;
    reply.due = cycle + REPLY_DELAY;
    if (model == null) begin
      // Only the ID read comes before the model exists; its unit count is not known yet.
      reply.value = {32'h5042_0000, 7'b0, command[24:16], command[15:8], command[7:4], command[3:0]};
      reply.mask = {32'hFFFF_FF00, 32'hFFFF_FFFF};
    end else begin
      model.command(command, cycle, reply.value);
      reply.mask = model.last_reply_mask();
      reply.choices = model.reply_choices();
      for (int index = 0; index < reply.choices; index++)
        model.reply_choice(index, reply.choice_value[index], reply.choice_low[index], reply.choice_high[index],
                           reply.build_serial);
      note_model();
    end
    replies_in_flight.push_back(reply);
    throttle_left = 0;
  endfunction

  // OUTPUT CHECKS
  function void check_idle_outputs();
    if (mp_status !== 1'b0 || mp_count !== '0 || mp_lane_valid !== '0 || mp_sat !== '0 || mp_tag !== '0)
      error($sformatf("outputs not 0 without mp_valid (status %b lanes %h sat %h tag %h)",
                      mp_status, mp_lane_valid, mp_sat, mp_tag));
  endfunction

  function void check_reply();
    reply_record_t reply;
    int            tag;

    tag = int'(mp_count[15:8]);
    reply_log[tag] = mp_count[63:0];
    if (mp_count[383:64] !== '0 || mp_lane_valid !== '0 || mp_sat !== '0 || mp_tag !== '0)
      error("a reply beat carries other bits than mp_count[63:0]");
    if (replies_in_flight.size() == 0) begin
      error($sformatf("reply %h with no command in flight", mp_count[63:0]));
      return;
    end
    reply = replies_in_flight.pop_front();
    replies_checked++;
    if (reply.due != cycle)
      error($sformatf("reply %h at cycle %0d, due at %0d", mp_count[63:0], cycle, reply.due));
    if (reply.choices > 0)
      check_choices(reply);
    else if (((mp_count[63:0] ^ reply.value) & reply.mask) !== '0)
      error($sformatf("reply %h, expected %h (known bits %h)", mp_count[63:0], reply.value, reply.mask));
  endfunction

  // A read while the map build may be ending must give the reply of one of the ranges of its end
  // that the model still allows, and it narrows the range for every later reply.
  function void check_choices(input reply_record_t reply);
    bit     matched;
    longint low;
    longint high;
    string  text;

    matched = 0;
    text = "";
    for (int index = 0; index < reply.choices; index++) begin
      text = {text, $sformatf(" %h (end %0d to %0d)", reply.choice_value[index], reply.choice_low[index],
                              reply.choice_high[index])};
      if (((mp_count[63:0] ^ reply.choice_value[index]) & reply.mask) === '0) begin
        if (!matched || reply.choice_low[index] < low)
          low = reply.choice_low[index];
        if (!matched || reply.choice_high[index] > high)
          high = reply.choice_high[index];
        matched = 1;
      end
    end
    if (!matched)
      error($sformatf("reply %h while the map build may be ending, expected one of%s", mp_count[63:0], text));
    else if (model != null && !model.observe_end(reply.build_serial, low, high))
      error($sformatf("reply %h puts the end of the map build at %0d to %0d, against the earlier replies",
                      mp_count[63:0], low, high));
  endfunction

  function void check_beat();
    tile_record      record;
    pbc_macropixel_t expected;
    int              mode;
    int              first;
    int              gate;
    int              per_tile;
    int              lanes;
    int              count;
    int              lane;
    int              latency;
    logic [11:0]     value;
    longint          opened;

    beats++;
    mode = int'(mp_tag[13:11]);
    first = int'(mp_tag[5:0]);
    gate = int'(mp_tag[10:6]);
    if (mode > 4 || mp_tag[14]) begin
      error($sformatf("beat tag %h has mode %0d or bit 14 set", mp_tag, mode));
      return;
    end
    per_tile = macropixels_of(mode);

    // Lanes from 0 up, whole tiles only
    lanes = $countones(mp_lane_valid);
    if (lanes == 0 || (lanes < 32 && mp_lane_valid != (32'h1 << lanes) - 1) || lanes % per_tile != 0) begin
      error($sformatf("beat lanes %h do not hold whole mode %0d tiles from lane 0", mp_lane_valid, mode));
      return;
    end
    if (lanes < 32 && ((mp_count >> (12 * lanes)) != '0 || (mp_sat >> lanes) != '0))
      error($sformatf("beat with lanes %h has data in invalid lanes", mp_lane_valid));
    count = lanes / per_tile;

    for (int position = 0; position < count; position++) begin
      if (tiles_in_flight.size() == 0) begin
        error($sformatf("beat tag %h holds more tiles than were accepted", mp_tag));
        return;
      end
      record = tiles_in_flight.pop_front();
      latency = int'(cycle - record.accepted);
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        error($sformatf("gate %0d tile %0d reached the pins after %0d cycles", record.gate, record.tile, latency));
      if (record.gate != gate || record.tile != first + position || record.mode != mode
          || (position == 0 && record.sof != mp_tag[15])) begin
        error($sformatf("beat tag %h position %0d decodes as gate %0d tile %0d mode %0d, expected gate %0d tile %0d mode %0d sof %0d",
                        mp_tag, position, gate, first + position, mode, record.gate, record.tile, record.mode, record.sof));
        return;
      end
      if (position == 0)
        opened = record.accepted;
      for (int index = 0; index < per_tile; index++) begin
        lane = position * per_tile + index;
        expected = record.pixel[index];
        value = mp_count[12*lane +: 12];
        if (value !== expected.value || mp_sat[lane] !== expected.sat)
          error($sformatf("gate %0d tile %0d mode %0d macropixel %0d (lane %0d): value %0d sat %0d, expected %0d sat %0d",
                          record.gate, record.tile, mode, index, lane, value, mp_sat[lane], expected.value, expected.sat));
      end
    end
    check_close(mode, gate, first + count - 1, count, per_tile, opened);
  endfunction

  // A beat that is not full and does not end with tile 63 may only close at its first tile's
  // deadline, before a tile of another gate or mode, or before a reply. A tile that could reach
  // the pins with the beat (9 cycles after acceptance) must not be left out.
  function void check_close(input int mode, input int gate, input int last, input int count, input int per_tile,
                            input longint opened);
    tile_record next;
    bit         compatible;
    bit         known_break;
    bit         reply_next;

    if (count == 32 / per_tile) begin
      closes_full++;
      return;
    end
    if (last == 63) begin
      closes_gate_end++;
      return;
    end
    compatible = 0;
    known_break = 0;
    if (tiles_in_flight.size() != 0) begin
      next = tiles_in_flight[0];
      compatible = next.gate == gate && next.tile == last + 1 && next.mode == mode && !next.sof;
      if (compatible && next.accepted + 9 <= cycle)
        error($sformatf("beat of gate %0d tiles up to %0d left out tile %0d, accepted at %0d", gate, last, next.tile, next.accepted));
      known_break = !compatible && next.accepted + 8 <= cycle;
    end
    reply_next = replies_in_flight.size() != 0 && replies_in_flight[0].due == cycle + 1;
    if (cycle >= opened + LATENCY_LIMIT)
      closes_deadline++;
    else if (known_break)
      closes_mode++;
    else if (reply_next)
      closes_reply++;
    else
      error($sformatf("beat of gate %0d tiles up to %0d closed %0d cycles before its deadline without cause",
                      gate, last, opened + LATENCY_LIMIT - cycle));
  endfunction

  function void check_deadlines();
    if (replies_in_flight.size() != 0 && replies_in_flight[0].due < cycle) begin
      error($sformatf("no reply at cycle %0d for the command accepted at %0d",
                      replies_in_flight[0].due, replies_in_flight[0].due - REPLY_DELAY));
      void'(replies_in_flight.pop_front());
    end
    if (tiles_in_flight.size() != 0) begin
      tile_record oldest;
      oldest = tiles_in_flight[0];
      if (cycle - oldest.accepted > LATENCY_LIMIT) begin
        error($sformatf("gate %0d tile %0d accepted at %0d has not reached the pins", oldest.gate, oldest.tile, oldest.accepted));
        void'(tiles_in_flight.pop_front());
      end
    end
  endfunction

  // HANDSHAKE AND BIST CHECKS
  function void check_ready();
    if (throttle_left > 0) begin
      if (pix_ready)
        error("pix_ready high in the extra slots of a throttled tile");
      throttle_left--;
      return;
    end
    if (waiting_ready) begin
      if (pix_ready) begin
        waiting_ready = 0;
        stall_run = 0;
      end else if (cycle > ready_deadline) begin
        error("pix_ready did not rise after reset or BIST");
        waiting_ready = 0;
      end
      return;
    end
    if (bist_running)
      return;
    if (!pix_ready) begin
      extra_stall_cycles++;
      stall_run++;
      if (stall_run == STALL_LIMIT)
        error($sformatf("pix_ready low for %0d cycles without throttling, reset or BIST", STALL_LIMIT));
    end else
      stall_run = 0;
  endfunction

  function void check_bist();
    // The run abandons a map build from its first cycle, after the last beat of the request cycle.
    if (bist_running && cycle == bist_request + 1 && model != null)
      model.bist_abandon(cycle);

    if (bist_running) begin
      if (pix_ready)
        error($sformatf("pix_ready high during BIST, %0d cycles after bist_start", cycle - bist_request + 1));
      if (!bist_done) begin
        if (bist_fail)
          error($sformatf("bist_fail high before bist_done, %0d cycles after bist_start", cycle - bist_request + 1));
      end else if (cycle == bist_request + 1)
        error("bist_done still high two cycles after bist_start");
      else begin
        if (cycle - bist_request + 1 > BIST_LIMIT)
          error($sformatf("BIST took %0d cycles from bist_start", cycle - bist_request + 1));
        $display("NOTE BIST run of %0d cycles from bist_start", cycle - bist_request + 1);
        bist_running = 0;
        bist_held = 1;
        bist_end_edge = cycle;
        bist_runs_ended++;
        if (bist_fail != bist_fail_expected)
          error($sformatf("bist_fail %0d at the end of BIST, expected %0d", bist_fail, bist_fail_expected));
        bist_fail_held = bist_fail;
        if (model != null)
          model.bist_end(cycle);
        waiting_ready = 1;
        ready_deadline = cycle + READY_AFTER_BIST;
        throttle_left = 0;
      end
    end else if (bist_held) begin
      if (bist_start_taken && (!bist_done || bist_fail != bist_fail_held))
        error($sformatf("bist_done %0d and bist_fail %0d in the cycle after bist_start, held since the end of BIST at cycle %0d",
                        bist_done, bist_fail, bist_end_edge));
      else if (!bist_done || bist_fail != bist_fail_held)
        error($sformatf("bist_done %0d and bist_fail %0d after the end of BIST at cycle %0d", bist_done, bist_fail, bist_end_edge));
    end else if (bist_done || bist_fail)
      error("bist_done or bist_fail high with no BIST run");

    // bist_start passes one register, so the request is the value sampled at the edge before.
    // Only a request outside a run starts one, also in the cycle in which bist_done rises.
    if (bist_start_taken && !bist_running) begin
      bist_running = 1;
      bist_held = 0;
      bist_request = cycle;
      if (model != null)
        model.bist_request(cycle);
      bist_request_ready = pix_ready;
      waiting_ready = 0;
    end
    bist_start_taken = bist_start && release_edges > release_delay;
  endfunction

  // MONITOR
  function void monitor_edge();
    cycle++;
    accepted = 0;
    if (!rst_n) begin
      if (!judging)
        $display("NOTE reset has acted at cycle %0d", cycle);
      judging = 1;
      reset_edges++;
      in_reset = 1;
      release_edges = 0;
      bist_running = 0;
      bist_start_taken = 0;
      bist_held = 0;
      throttle_left = 0;
      waiting_ready = 0;
      // The run's first edge in reset is not judged, because in a two-state simulation the
      // synchronized reset can start at 0. It then never falls, so the registers behind it clear
      // only at that edge.
      if (reset_edges >= 2) begin
        if (pix_ready)
          error("pix_ready high in reset");
        if (mp_valid || bist_done || bist_fail)
          error("mp_valid, bist_done or bist_fail high in reset");
        check_idle_outputs();
      end
    end else if (judging) begin
      if ($isunknown({pix_ready, mp_valid, mp_status, mp_lane_valid, mp_sat, mp_tag, mp_count, bist_done, bist_fail}))
        error("an output is unknown");
      if (in_reset) begin
        in_reset = 0;
        waiting_ready = 1;
        ready_deadline = cycle + READY_AFTER_RELEASE - (2 - release_delay);
      end
      release_edges++;
      if (release_edges <= release_delay && pix_ready)
        error("pix_ready high before the block leaves reset");
      if (waiting_ready && pix_ready && release_edges > release_delay && !bist_held) begin
        if (release_edges - release_delay > ready_after_release_max)
          ready_after_release_max = int'(release_edges - release_delay);
      end

      if (!mp_valid)
        check_idle_outputs();
      else if (mp_status)
        check_reply();
      else
        check_beat();
      check_deadlines();

      check_ready();
      check_bist();
      if (pix_valid && pix_ready) begin
        accepted = 1;
        if (pix_cmd)
          accept_command();
        else if (model == null)
          error("tile accepted before the unit count was read");
        else
          accept_tile();
      end
    end
    watch_builder();
    if (errors != 0 && cycle > first_error + 200)
      finish_run();
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
  endfunction

  // STIMULUS STATE
  logic [7:0] next_tag;
  int         next_gate;
  int         next_tile;
  int         norm_units;

  // What the bench expects of the ambient gate and the map build, to keep pix_sof tiles
  // and reads of build results out of the build's uncertain end.
  int     gate_pending;
  int     gate_active;
  int     length_pending;
  int     length_active;
  int     subframe;
  bit     frame_started;
  longint build_trigger;
  bit     swap_waiting;
  int     active_page;
  bit     map_valid;

  // Ambient plan: the value each pixel shows in the row that the phase samples
  logic [7:0] plan [64][128];

  // Macro instances, found by a command write to each
  string macro_path [12];

  // RUN END
  function void finish_run();
    int slots;
    close_subframe();
    $display("NOTE %0d tiles, %0d commands, %0d beats, %0d replies checked, %0d cycles of pix_ready low without throttling",
             tiles_accepted, commands_accepted, beats, replies_checked, extra_stall_cycles);
    $display("NOTE pix_ready rose at most %0d cycles after the block left reset", ready_after_release_max);
    $display("NOTE beats closed full %0d, after tile 63 %0d, at the deadline %0d, before another mode or gate %0d, before a reply %0d",
             closes_full, closes_gate_end, closes_deadline, closes_mode, closes_reply);
    $display("NOTE macropixels in 2x2, 4x4, 8x4, 8x8, 8x16: %0d %0d %0d %0d %0d, all masked: %0d %0d %0d %0d %0d",
             macropixels_by_mode[0], macropixels_by_mode[1], macropixels_by_mode[2], macropixels_by_mode[3],
             macropixels_by_mode[4], all_masked_by_mode[0], all_masked_by_mode[1], all_masked_by_mode[2],
             all_masked_by_mode[3], all_masked_by_mode[4]);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      if (subframes_measured < 2)
        error($sformatf("only %0d whole subframes measured", subframes_measured));
      $display("FIGURE subframe_cycles %0d", subframe_longest);

      // Back-to-back 2x2 tiles leave pix_ready low only for the extra slots of each tile
      slots = (units_of(0) + norm_units - 1) / norm_units;
      if (subframe_longest != slots * (TILES_PER_SUBFRAME - 1) + 1)
        error($sformatf("a subframe of back-to-back 2x2 tiles took %0d cycles from its first tile to its last, expected %0d",
                        subframe_longest, slots * (TILES_PER_SUBFRAME - 1) + 1));
    end
    if (tiles_accepted == 0)
      error("no tile was accepted");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // BASIC DRIVING
  task idle(input int cycles);
    vif.pix_valid = 0;
    vif.pix_sof = 0;
    vif.pix_cmd = 0;
    repeat (cycles) @(negedge vif.clk);
  endtask

  // Offers one beat from a falling edge until it is accepted, and returns at the falling edge after.
  task offer(input logic [1023:0] data, input bit sof, input bit command);
    longint start;
    start = cycle;
    do begin
      // While pix_ready is low the beat may change or be withdrawn
      if (stall_noise && vif.pix_ready === 1'b0 && $urandom_range(0, 1) == 1) begin
        vif.pix_data = random_pixels();
        vif.pix_sof = 1'($urandom);
        vif.pix_cmd = 1'($urandom);
        vif.pix_valid = 1'($urandom);
      end else begin
        vif.pix_data = data;
        vif.pix_sof = sof;
        vif.pix_cmd = command;
        vif.pix_valid = 1;
      end
      @(negedge vif.clk);
      if (cycle - start > 3 * BIST_LIMIT) begin
        error("a beat waited too long for pix_ready");
        finish_run();
      end
    end while (!accepted);
    vif.pix_valid = 0;
    vif.pix_sof = 0;
    vif.pix_cmd = 0;
  endtask

  task wait_cycles_until(input longint at_edge);
    while (cycle < at_edge)
      idle(1);
  endtask

  // BUILD TRACKING
  function bit build_running(input longint at_edge);
    return build_trigger >= 0 && at_edge <= build_trigger + BUILD_DELAY + BUILD_LONGEST + WINDOW_MARGIN;
  endfunction

  function bit build_may_end(input longint at_edge);
    return build_trigger >= 0
        && at_edge >= build_trigger + BUILD_DELAY + BUILD_SHORTEST - WINDOW_MARGIN
        && at_edge <= build_trigger + BUILD_DELAY + BUILD_LONGEST + WINDOW_MARGIN;
  endfunction

  task wait_build_done();
    if (build_trigger >= 0)
      wait_cycles_until(build_trigger + BUILD_DELAY + BUILD_LONGEST + WINDOW_MARGIN + 1);
  endtask

  function void track_reset();
    gate_pending = 0;
    gate_active = 0;
    length_pending = 0;
    length_active = 0;
    active_page = 0;
    track_clear();
  endfunction

  function void track_clear();
    subframe = 0;
    frame_started = 0;
    build_trigger = -1;
    swap_waiting = 0;
    map_valid = 0;
    next_gate = 0;
    next_tile = 0;
  endfunction

  function void track_sof(input longint at_edge);
    bit new_frame;
    if (build_trigger >= 0 && !build_running(at_edge)) begin
      swap_waiting = 1;
      build_trigger = -1;
    end
    new_frame = !frame_started || subframe == 8 * (length_active + 1) - 1;
    if (new_frame) begin
      length_active = length_pending;
      subframe = 0;
      frame_started = 1;
    end else
      subframe++;
    if (gate_pending != gate_active && !build_running(at_edge))
      gate_active = gate_pending;
    if (swap_waiting) begin
      active_page = 1 - active_page;
      map_valid = 1;
      swap_waiting = 0;
    end
  endfunction

  // A frame end starts no build while the last one has not yet been swapped in.
  function void track_tile(input longint at_edge, input int gate, input int tile);
    if (gate == gate_active && tile == 63 && frame_started && subframe == 8 * (length_active + 1) - 1
        && build_trigger < 0)
      build_trigger = at_edge;
  endfunction

  // TILES
  task send_tile(input logic [1023:0] data, input bit sof);
    if (sof)
      while (build_may_end(cycle + 1))
        idle(1);
    offer(data, sof, 0);
    count_tile(sof);
  endtask

  function void count_tile(input bit sof);
    if (sof) begin
      next_gate = 0;
      next_tile = 0;
      track_sof(cycle);
    end
    track_tile(cycle, next_gate, next_tile);
    next_tile++;
    if (next_tile == 64) begin
      next_tile = 0;
      next_gate = (next_gate + 1) % 32;
    end
  endfunction

  function logic [1023:0] random_pixels();
    logic [1023:0] data;
    for (int word = 0; word < 32; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  // A tile of mixed character: uniform, dim, bright, saturated spots, all saturated or dark.
  function logic [1023:0] random_tile();
    logic [1023:0] data;
    int            style;
    data = random_pixels();
    style = $urandom_range(0, 99);
    if (style >= 95)
      data = '0;
    else if (style >= 90)
      data = '1;
    else if (style >= 72) begin
      data &= {128{8'h3F}};
      for (int spot = $urandom_range(1, 12); spot > 0; spot--)
        data[8 * $urandom_range(0, 127) +: 8] = 8'hFF;
    end else if (style >= 60)
      data |= {128{8'hC0}};
    else if (style >= 40)
      data &= {128{8'h0F}};
    return data;
  endfunction

  // Row 'phase' of the tile carries the plan for the pixels it covers.
  function logic [1023:0] with_plan(input logic [1023:0] data, input int tile, input int phase);
    int row;
    row = 8 * (tile / 8) + phase;
    for (int column = 0; column < 16; column++)
      data[8 * (8 * column + phase) +: 8] = plan[row][16 * (tile % 8) + column];
    return data;
  endfunction

  function logic [1023:0] planned_tile(input bit sof);
    int tile;
    int phase;
    tile = sof ? 0 : next_tile;
    if (!sof)
      phase = subframe % 8;
    else if (!frame_started || subframe == 8 * (length_active + 1) - 1)
      phase = 0;
    else
      phase = (subframe + 1) % 8;
    return with_plan(random_tile(), tile, phase);
  endfunction

  task send_planned_tile(input bit sof);
    send_tile(planned_tile(sof), sof);
  endtask

  // Tiles from the current position up to and including tile 63 of 'last_gate'.
  task send_gates(input bit start, input int last_gate);
    send_planned_tile(start);
    while (!(next_tile == 0 && next_gate == (last_gate + 1) % 32))
      send_planned_tile(0);
  endtask

  task send_subframe();
    send_gates(1, 31);
  endtask

  // COMMANDS
  function logic [63:0] command_word(input logic [3:0] opcode, input logic [3:0] memory,
                                     input int address, input logic [31:0] data, input logic [7:0] tag);
    return {data, 7'b0, 9'(address), tag, memory, opcode};
  endfunction

  bit command_noise;
  bit stall_noise;

  // With command_noise the ignored parts of the beat (bits above 63, reserved bits, pix_sof) are random.
  task send_command(input logic [63:0] command, output logic [7:0] tag);
    logic [1023:0] beat;
    bit            sof;
    beat = '0;
    sof = 0;
    if (command_noise) begin
      beat = random_pixels();
      command[31:25] = 7'($urandom);
      sof = 1'($urandom);
    end
    beat[63:0] = command;
    beat[15:8] = next_tag;
    tag = next_tag;
    next_tag++;
    reply_log.delete(int'(tag));
    offer(beat, sof, 1);
    command_edge[int'(tag)] = cycle;
  endtask

  task write_register(input int address, input logic [31:0] data);
    logic [7:0] tag;
    send_command(command_word(OP_WRITE, 4'd0, address, data, 8'd0), tag);
    if (address == REG_AMBIENT_GATE)
      gate_pending = int'(data[4:0]);
    if (address == REG_FRAME_LENGTH)
      length_pending = int'(data[7:0]);
  endtask

  task write_memory(input int memory, input int word, input logic [31:0] data);
    logic [7:0] tag;
    send_command(command_word(OP_MEMORY_WRITE, 4'(memory), word, data, 8'd0), tag);
  endtask

  task request_register(input int address);
    logic [7:0] tag;
    send_command(command_word(OP_READ, 4'd0, address, '0, 8'd0), tag);
  endtask

  task request_memory(input int memory, input int word);
    logic [7:0] tag;
    send_command(command_word(OP_MEMORY_READ, 4'(memory), word, '0, 8'd0), tag);
  endtask

  task reply_of(input logic [7:0] tag, output logic [31:0] data);
    repeat (REPLY_DELAY) @(negedge vif.clk);
    if (!reply_log.exists(int'(tag))) begin
      error($sformatf("no reply with tag %0d", tag));
      data = '0;
    end else
      data = reply_log[int'(tag)][63:32];
  endtask

  task read_register(input int address, output logic [31:0] data);
    logic [7:0] tag;
    send_command(command_word(OP_READ, 4'd0, address, '0, 8'd0), tag);
    reply_of(tag, data);
  endtask

  task read_memory(input int memory, input int word, output logic [31:0] data);
    logic [7:0] tag;
    send_command(command_word(OP_MEMORY_READ, 4'(memory), word, '0, 8'd0), tag);
    reply_of(tag, data);
  endtask

  // BIN TABLE AND MAPS
  logic [7:0] bin_table [2048];

  function logic [7:0] random_entry(input int weight_2x2);
    logic [7:0] entry;
    entry = 8'($urandom);
    if ($urandom_range(0, 99) < 90)
      entry[2:0] = ($urandom_range(0, 99) < weight_2x2) ? 3'd0 : 3'($urandom_range(1, 4));
    return entry;
  endfunction

  task write_bin_word(input int entry_index);
    int         first;
    int         memory;
    logic [31:0] data;
    first = entry_index - entry_index % 4;
    memory = (first % 16) / 4;
    data = {bin_table[first + 3], bin_table[first + 2], bin_table[first + 1], bin_table[first]};
    write_memory(memory, 128 + first / 16, data);
  endtask

  task write_bin_table();
    for (int first = 0; first < 2048; first += 4)
      write_bin_word(first);
  endtask

  function logic [31:0] random_map_word();
    int style;
    style = $urandom_range(0, 99);
    if (style < 30)
      return '1;
    if (style < 40)
      return '0;
    if (style < 65)
      return $urandom | $urandom;
    if (style < 85)
      return $urandom;
    return $urandom & $urandom;
  endfunction

  task write_active_map(input int first_tile, input int tiles);
    for (int tile = first_tile; tile < first_tile + tiles; tile++)
      for (int slice = 0; slice < 4; slice++)
        write_memory(slice, 64 * active_page + tile, random_map_word());
  endtask

  // AMBIENT PLANS
  // Background counts stay in bins 0 to 4; hot pixels go in bins 6 to 8.
  function void plan_background();
    for (int row = 0; row < 64; row++)
      for (int column = 0; column < 128; column++)
        plan[row][column] = 8'($urandom_range(0, 15));
  endfunction

  int hot_row [$];
  int hot_column [$];
  logic [7:0] hot_value [$];

  function void hot_block(input int row, input int column, input int rows, input int columns,
                          input int low, input int high);
    for (int r = row; r < row + rows; r++)
      for (int c = column; c < column + columns; c++) begin
        hot_row.push_back(r);
        hot_column.push_back(c);
        hot_value.push_back(8'($urandom_range(low, high)));
      end
  endfunction

  // Hot pixels that stay from frame to frame: a 2x2 and a 4x4 block, scattered pixels, a
  // saturated 8x4 block, and for 'big' a whole hot tile.
  function void choose_hot(input bit big);
    hot_row.delete();
    hot_column.delete();
    hot_value.delete();
    hot_block(2 * $urandom_range(0, 31), 2 * $urandom_range(0, 63), 2, 2, 64, 254);
    hot_block(4 * $urandom_range(0, 15), 4 * $urandom_range(0, 31), 4, 4, 64, 254);
    for (int count = 0; count < 2; count++)
      hot_block($urandom_range(0, 63), $urandom_range(0, 127), 1, 1, 32, 254);
    hot_block(8 * $urandom_range(0, 7), 4 * $urandom_range(0, 31), 8, 4, 255, 255);
    if (big)
      hot_block(8 * $urandom_range(0, 7), 16 * $urandom_range(0, 7), 8, 16, 100, 200);
  endfunction

  // Each frame also gets a new hot pixel in every slice of tiles 0 to 3 and 61 to 63, whose
  // map words are in flight at a subframe boundary, so consecutive maps differ there.
  function void plan_frame();
    int tile;
    plan_background();
    foreach (hot_row[index])
      plan[hot_row[index]][hot_column[index]] = hot_value[index];
    for (int index = 0; index < 7; index++) begin
      tile = (index < 4) ? index : 57 + index;
      for (int slice = 0; slice < 4; slice++)
        plan[8 * (tile / 8) + $urandom_range(0, 7)][16 * (tile % 8) + 4 * slice + $urandom_range(0, 3)] = 8'($urandom_range(128, 254));
    end
  endfunction

  // START OF EVERY RUN
  task apply_reset(input int edges);
    vif.rst_n = 0;
    flush();
    repeat (edges) @(posedge vif.clk);
    @(negedge vif.clk);
    #(period_ns * $urandom_range(1, 40) / 100.0);
    vif.rst_n = 1;
    @(negedge vif.clk);
  endtask

  function void flush();
    tiles_in_flight.delete();
    replies_in_flight.delete();
    throttle_left = 0;
    if (model != null)
      model.reset();
    track_reset();
  endfunction

  task identify();
    logic [7:0]  tag;
    logic [31:0] id;
    send_command(command_word(OP_READ, 4'd0, REG_ID, '0, 8'd0), tag);
    reply_of(tag, id);
    norm_units = int'(id[7:0]);
    $display("NOTE ID %h, %0d normalization units", id, norm_units);
    if (id[31:16] != 16'h5042 || norm_units < 2 || norm_units > 8) begin
      error($sformatf("ID register reads %h", id));
      norm_units = 8;
    end
    model = new(norm_units);
  endtask

  // WORKLOAD
  // Three subframes of 2x2 tiles back to back, with a gain change at each boundary.
  task run_workload();
    write_register(REG_GAIN_SET + 0, 32'h0007_0140);
    write_register(REG_OFFSET_SET + 0, 32'd2);
    plan_background();
    for (int index = 0; index < 3; index++) begin
      send_tile(random_pixels(), 1);
      for (int tile = 1; tile < TILES_PER_SUBFRAME; tile++)
        send_tile(random_pixels(), 0);
      write_register(REG_GAIN_SET + 0, {11'b0, 5'($urandom_range(6, 8)), 4'b0, 12'($urandom_range(200, 400))});
      request_register(REG_STATUS);
    end
    idle(20);
  endtask

  // SHORT FRAMES
  // Subframes end after the ambient gate, which starts the build early. The frame's last
  // subframe is whole, so the build ends within it and the pix_sof of the swap comes in its
  // place after tile 63 of gate 31.
  function bit next_is_last();
    if (!frame_started || subframe == 8 * (length_active + 1) - 1)
      return 0;
    return subframe + 1 == 8 * (length_active + 1) - 1;
  endfunction

  task finish_gate();
    while (next_tile != 0)
      send_planned_tile(0);
  endtask

  task short_frame(input int last_gate);
    finish_gate();
    do
      send_gates(1, next_is_last() ? 31 : last_gate);
    while (subframe != 8 * (length_active + 1) - 1);
  endtask

  // MODES
  task run_modes();
    stall_noise = 1;
    choose_hot(0);
    plan_frame();
    short_frame(0);
    foreach (bin_table[index])
      bin_table[index] = random_entry(30);
    write_bin_table();
    wait_build_done();

    // Subframe 1: default settings, random maps written after the swap. The first 16 tiles
    // after the short subframe come first, since they may take words fetched for gate 1.
    send_planned_tile(1);
    repeat (15)
      send_planned_tile(0);
    write_active_map(0, 64);
    write_register(REG_CONTROL, 32'd1);
    send_gates(0, 31);

    // Subframe 2: random settings, shifts up to 20
    for (int set = 0; set < 4; set++) begin
      write_register(REG_GAIN_SET + set, {11'b0, 5'($urandom_range(4 * set, 4 * set + 8)), 4'b0, 12'($urandom_range(1, 4095))});
      write_register(REG_OFFSET_SET + set, 32'($urandom_range(0, 40)));
    end
    for (int k = 1; k <= 32; k++)
      write_register(REG_GAIN_TABLE + k - 1, 32'($urandom_range(3000, 4095) / k));
    send_subframe();

    // Subframe 3: extreme settings and a few entries changed inside the subframe
    write_register(REG_GAIN_SET + 0, 32'h0000_0FFF);
    write_register(REG_GAIN_SET + 1, 32'h0007_0000);
    write_register(REG_GAIN_SET + 2, 32'h001F_0100);
    write_register(REG_GAIN_SET + 3, 32'h0003_0800);
    write_register(REG_OFFSET_SET + 0, 32'd0);
    write_register(REG_OFFSET_SET + 1, 32'd255);
    write_register(REG_OFFSET_SET + 2, 32'd128);
    write_register(REG_OFFSET_SET + 3, 32'd7);
    for (int k = 1; k <= 32; k++)
      write_register(REG_GAIN_TABLE + k - 1, ($urandom_range(0, 3) == 0 && k < 32) ? 32'd0 : 32'd4095);
    send_planned_tile(1);
    for (int step = 0; step < 8; step++) begin
      repeat (200)
        send_planned_tile(0);
      for (int change = 0; change < 4; change++) begin
        int entry_index;
        entry_index = $urandom_range(0, 2047);
        bin_table[entry_index] = random_entry(20);
        write_bin_word(entry_index);
      end
    end
    send_gates(0, 31);

    // Subframe 4: reset settings, and sparse maps in which slice s of tile t has (t + 11s) mod 33
    // enabled pixels, so that every gain table entry is taken in every mode
    for (int set = 0; set < 4; set++) begin
      write_register(REG_GAIN_SET + set, register_reset_value(REG_GAIN_SET + set));
      write_register(REG_OFFSET_SET + set, 32'd0);
    end
    for (int k = 1; k <= 32; k++)
      write_register(REG_GAIN_TABLE + k - 1, register_reset_value(REG_GAIN_TABLE + k - 1));
    for (int tile = 0; tile < 64; tile++)
      for (int slice = 0; slice < 4; slice++)
        write_memory(slice, 64 * active_page + tile, sparse_word((tile + 11 * slice) % 33));
    send_subframe();

    // Subframe 5: the same maps with random table entries, unit gain and shifts of 8 to 11
    for (int set = 0; set < 4; set++)
      write_register(REG_GAIN_SET + set, {11'b0, 5'(8 + set), 4'b0, 12'd256});
    for (int k = 1; k <= 32; k++)
      write_register(REG_GAIN_TABLE + k - 1, 32'($urandom_range(1, 4095)));
    send_subframe();
    idle(20);
  endtask

  // Map word with exactly 'enabled' pixels enabled, at random places
  function logic [31:0] sparse_word(input int enabled);
    logic [31:0] word;
    int          place;
    word = '0;
    for (int count = 0; count < enabled; count++) begin
      do
        place = $urandom_range(0, 31);
      while (word[place]);
      word[place] = 1'b1;
    end
    return word;
  endfunction

  // MAP FOR TRAFFIC
  // A short frame builds a first map, the bin table is written meanwhile, and the first 16
  // tiles after the swap pass before the table is marked valid.
  task map_and_table(input int weight_2x2);
    choose_hot(0);
    plan_frame();
    short_frame(0);
    foreach (bin_table[index])
      bin_table[index] = random_entry(weight_2x2);
    write_bin_table();
    wait_build_done();
    send_planned_tile(1);
    repeat (15)
      send_planned_tile(0);
    write_register(REG_CONTROL, 32'd1);
  endtask

  // PACKETS
  function logic [31:0] register_reset_value(input int address);
    if (address == REG_ID)
      return 32'h5042_0000 | 32'(norm_units);
    if (address == REG_HOT_LIMIT)
      return 32'd82;
    if (address >= REG_GAIN_SET && address < REG_GAIN_SET + 4)
      return 32'h0007_0100;
    if (address >= REG_GAIN_TABLE && address < REG_GAIN_TABLE + 32)
      return (address == REG_GAIN_TABLE) ? 32'd4095 : 32'(4096 / (address - REG_GAIN_TABLE + 1));
    return '0;
  endfunction

  // Reads every register address in batches of back-to-back commands.
  task check_reset_values();
    logic [7:0] tags [64];
    for (int base = 0; base < 256; base += 64) begin
      for (int index = 0; index < 64; index++)
        send_command(command_word(OP_READ, 4'd0, base + index, '0, 8'd0), tags[index]);
      idle(REPLY_DELAY + 1);
      for (int index = 0; index < 64; index++)
        if (!reply_log.exists(int'(tags[index])))
          error($sformatf("no reply for the read of register %h", base + index));
        else if (reply_log[int'(tags[index])][63:32] != register_reset_value(base + index))
          error($sformatf("register %h reads %h after reset, expected %h", base + index,
                          reply_log[int'(tags[index])][63:32], register_reset_value(base + index)));
    end
  endtask

  task opcode_sweep();
    logic [7:0]  tag;
    logic [31:0] data;
    int          address;
    int          word;
    int          writable [$];

    command_noise = 1;

    // No operation and unknown opcodes, with random fields
    for (int opcode = 0; opcode < 16; opcode++)
      repeat (3)
        send_command(command_word(4'(opcode), 4'($urandom), $urandom_range(0, 511), $urandom, 8'd0), tag);
    for (int memory = 12; memory < 16; memory++) begin
      send_command(command_word(OP_MEMORY_WRITE, 4'(memory), $urandom_range(0, 511), $urandom, 8'd0), tag);
      send_command(command_word(OP_MEMORY_READ, 4'(memory), $urandom_range(0, 511), '0, 8'd0), tag);
    end

    // Read-only and unlisted registers ignore writes
    for (int index = 0; index < 24; index++) begin
      case (index % 12)
        0: address = REG_ID;
        1: address = REG_STATUS;
        2: address = REG_BIST_RESULT;
        3: address = REG_HOT_BIN;
        4: address = REG_HISTOGRAM + $urandom_range(0, 16);
        5: address = $urandom_range(5, 7);
        6: address = $urandom_range('h10, 'h1F);
        7: address = $urandom_range('h41, 'h4F);
        8: address = $urandom_range('h61, 'hFF);
        9: address = $urandom_range('h43, 'h4F);
        10: address = 'h80;
        default: address = $urandom_range(0, 255);
      endcase
      send_command(command_word(OP_WRITE, 4'($urandom), address, $urandom, 8'd0), tag);
      send_command(command_word(OP_READ, 4'($urandom), address, '0, 8'd0), tag);
    end

    // Field widths of every writable register, each read right after its write and again once
    // all are written, then the reset values again
    writable = {REG_CONTROL, REG_AMBIENT_GATE, REG_FRAME_LENGTH, REG_HOT_LIMIT};
    for (int index = 0; index < 4; index++) begin
      writable.push_back(REG_GAIN_SET + index);
      writable.push_back(REG_OFFSET_SET + index);
    end
    for (int index = 0; index < 32; index++)
      writable.push_back(REG_GAIN_TABLE + index);
    foreach (writable[index]) begin
      send_command(command_word(OP_WRITE, 4'd0, writable[index], 32'hFFFF_FFFF, 8'd0), tag);
      send_command(command_word(OP_READ, 4'd0, writable[index], '0, 8'd0), tag);
    end
    foreach (writable[index])
      send_command(command_word(OP_READ, 4'd0, writable[index], '0, 8'd0), tag);
    foreach (writable[index]) begin
      send_command(command_word(OP_WRITE, 4'd0, writable[index], $urandom, 8'd0), tag);
      send_command(command_word(OP_READ, 4'd0, writable[index], '0, 8'd0), tag);
    end
    foreach (writable[index])
      send_command(command_word(OP_READ, 4'd0, writable[index], '0, 8'd0), tag);
    command_noise = 0;
    foreach (writable[index])
      write_register(writable[index], register_reset_value(writable[index]));

    // Every macro: first, last and random words, each read right after its write
    for (int memory = 0; memory < 12; memory++) begin
      for (int index = 0; index < 6; index++) begin
        case (index)
          0: word = 0;
          1: word = (memory < 4) ? 255 : 511;
          default: word = (memory < 4) ? $urandom_range(0, 255) : $urandom_range(0, 511);
        endcase
        write_memory(memory, word, $urandom);
        request_memory(memory, word);
      end
      // Bit 24 of the address is not part of a map macro's word address
      if (memory < 4) begin
        word = $urandom_range(0, 255);
        send_command(command_word(OP_MEMORY_WRITE, 4'(memory), 256 + word, $urandom, 8'd0), tag);
        request_memory(memory, word);
        request_memory(memory, 256 + word);
      end
    end
    idle(REPLY_DELAY + 1);
  endtask

  // Tiles up to tile 63 of 'last_gate', with commands between them: writes of map words and
  // bin-table entries that are being fetched, reads and no-operations.
  task traffic_with_commands(input int last_gate, input int percent);
    int kind;
    int entry_index;
    send_planned_tile(0);
    while (!(next_tile == 0 && next_gate == (last_gate + 1) % 32)) begin
      if ($urandom_range(0, 99) < percent) begin
        kind = $urandom_range(0, 3);
        case (kind)
          0: write_active_map(next_tile, (next_tile < 60) ? $urandom_range(1, 4) : 1);
          1: begin
            entry_index = 64 * next_gate + next_tile + $urandom_range(0, 15);
            if (entry_index < 2048) begin
              bin_table[entry_index] = random_entry(30);
              write_bin_word(entry_index);
            end
          end
          2: request_register($urandom_range(0, 'h60));
          default: begin
            logic [7:0] tag;
            send_command(command_word(OP_NOP, 4'd0, 0, $urandom, 8'd0), tag);
          end
        endcase
      end
      send_planned_tile(0);
    end
  endtask

  task run_packets();
    int entry_index;
    check_reset_values();
    opcode_sweep();
    map_and_table(30);
    write_active_map(0, 64);

    // Two gates in which the bin-table word of every four tiles is written after its first tile,
    // so that the other three take their new entries from the word already fetched
    for (int index = 0; index < 128; index++) begin
      if (next_tile % 4 == 1) begin
        entry_index = 64 * next_gate + next_tile;
        for (int offset = 0; offset < 3; offset++)
          bin_table[entry_index + offset] = random_entry(30);
        write_bin_word(entry_index);
      end
      send_planned_tile(0);
    end
    traffic_with_commands(31, 3);

    // Last tile, one gain write, then the pix_sof tile
    write_register(REG_GAIN_SET + 0, {11'b0, 5'd6, 4'b0, 12'($urandom_range(300, 600))});
    send_planned_tile(1);
    traffic_with_commands(31, 2);

    // Last tile, one write of the entries of tiles 0 to 3, then the pix_sof tile
    for (int entry_index = 0; entry_index < 4; entry_index++)
      bin_table[entry_index] = random_entry(0);
    write_bin_word(0);
    send_planned_tile(1);
    traffic_with_commands(31, 2);

    // Last tile, then gain, offset, table and the entries of tiles 0 to 15, then the pix_sof tile
    for (int set = 0; set < 4; set++) begin
      write_register(REG_GAIN_SET + set, {11'b0, 5'($urandom_range(5, 9)), 4'b0, 12'($urandom_range(100, 2000))});
      write_register(REG_OFFSET_SET + set, 32'($urandom_range(0, 20)));
    end
    write_register(REG_GAIN_TABLE + 31, 32'($urandom_range(100, 200)));
    write_register(REG_GAIN_TABLE + $urandom_range(0, 30), 32'($urandom_range(100, 4095)));
    for (int entry_index = 0; entry_index < 16; entry_index++)
      bin_table[entry_index] = random_entry(20);
    for (int entry_index = 0; entry_index < 16; entry_index += 4)
      write_bin_word(entry_index);
    send_planned_tile(1);
    traffic_with_commands(31, 2);
    idle(20);
  endtask

  // ACCUMULATOR READS
  // Random words of the phases written so far in this frame.
  task read_accumulators(input int phases, input int count);
    for (int index = 0; index < count; index++)
      request_memory(4 + $urandom_range(0, 7), 64 * $urandom_range(0, phases - 1) + $urandom_range(0, 63));
  endtask

  task read_histogram();
    logic [7:0]  tags [17];
    logic [7:0]  tag;
    int          total;
    for (int bin = 0; bin <= 16; bin++)
      send_command(command_word(OP_READ, 4'd0, REG_HISTOGRAM + bin, '0, 8'd0), tags[bin]);
    send_command(command_word(OP_READ, 4'd0, REG_HOT_BIN, '0, 8'd0), tag);
    idle(REPLY_DELAY + 1);
    total = 0;
    for (int bin = 0; bin <= 16; bin++)
      if (reply_log.exists(int'(tags[bin])))
        total += int'(reply_log[int'(tags[bin])][45:32]);
    if (total != 8192)
      error($sformatf("the histogram counts %0d pixels", total));
    if (reply_log.exists(int'(tag)))
      $display("NOTE hot bin %0d", reply_log[int'(tag)][36:32]);
  endtask

  // FRAMES
  // With 'lower' the ambient gate is lowered to 0 while the build of the first frame is pending.
  task run_frames(input int gate, input int hot_limit, input bit big, input bit lower);
    logic [31:0] status;
    write_register(REG_HOT_LIMIT, hot_limit);
    write_register(REG_AMBIENT_GATE, gate);
    foreach (bin_table[index])
      bin_table[index] = random_entry(40);
    write_bin_table();
    write_register(REG_CONTROL, 32'd1);
    choose_hot(big);
    plan_frame();

    // First frame, with accumulator reads between subframes
    for (int index = 0; index < 8; index++) begin
      send_subframe();
      if (index < 7)
        read_accumulators(index + 1, 8);
    end

    // Next frame: the new map and its statistics. Unless the gate is lowered while the build
    // is pending, the pix_sof waits until the build has ended, so the words fetched for the
    // next subframe must be fetched again.
    if (lower)
      write_register(REG_AMBIENT_GATE, 0);
    else
      wait_build_done();
    plan_frame();
    for (int index = 0; index < 3; index++) begin
      send_subframe();
      if (lower && index < 2) begin
        read_register(REG_STATUS, status);
        if (status[12:8] != ((index == 0) ? 5'(gate) : 5'd0))
          error($sformatf("ambient gate %0d in effect in subframe %0d after lowering", status[12:8], index));
      end
      if (index == 0) begin
        wait_build_done();
        read_histogram();
        request_register(REG_STATUS);
        read_accumulators(1, 8);
      end
    end
    idle(20);
  endtask

  // SATURATION
  typedef struct {
    int memory;
    int word;
  } location_t;

  task run_saturation();
    location_t   preset [$];
    location_t   spot;
    logic [31:0] data;
    logic [7:0]  tag;
    int          limit_row [$];
    int          limit_column [$];
    int          limit_kind [$];
    int          special;
    int          column;
    bit          masked;

    // Only the saturation rules mask here: no pixel is hot with HOT_LIMIT 0.
    write_register(REG_HOT_LIMIT, 0);

    // Frame 1: saturated pixels among dim ones
    plan_background();
    repeat (40)
      plan[$urandom_range(0, 63)][$urandom_range(0, 127)] = 8'hFF;
    short_frame(0);
    wait_build_done();

    // Frame 2: accumulators preset near full scale before each phase's ambient gate
    plan_background();
    repeat (40)
      plan[$urandom_range(0, 63)][$urandom_range(0, 127)] = 8'hFF;
    for (int phase = 0; phase < 8; phase++) begin
      preset.delete();
      for (int index = 0; index < 12; index++) begin
        spot.memory = 4 + $urandom_range(0, 7);
        spot.word = 64 * phase + $urandom_range(0, 63);
        data = {16'(65535 - $urandom_range(0, 400)), 16'(65535 - $urandom_range(0, 400))};
        if (index == 0)
          data = 32'hFFFF_FFFF;
        write_memory(spot.memory, spot.word, data);
        preset.push_back(spot);
      end
      send_gates(1, (phase == 7) ? 31 : 0);
      if (phase < 7)
        foreach (preset[index])
          request_memory(preset[index].memory, preset[index].word);
    end
    wait_build_done();

    // Frame 3 at the longest frame: 2,048 subframes, all but the last of one tile. Every map
    // word of a slice is made equal, so the early pix_sof tiles see the same words as any prefetch.
    send_command(command_word(OP_WRITE, 4'd0, REG_FRAME_LENGTH, 32'h0000_01FF, 8'd0), tag);
    request_register(REG_FRAME_LENGTH);
    write_register(REG_FRAME_LENGTH, 32'd255);

    // Tile 0 pixels: every sample 255 (masked), one sample 254 (enabled), preset near full
    // scale (saturates, masked), and the rest dim.
    plan_background();
    special = 8 * $urandom_range(10, 240);
    for (int row = 0; row < 8; row++)
      for (column = 0; column < 16; column++) begin
        limit_row.push_back(row);
        limit_column.push_back(column);
        limit_kind.push_back($urandom_range(0, 3));
        if (limit_kind[$] == 0 || limit_kind[$] == 1)
          plan[row][column] = 8'hFF;
        if (limit_kind[$] == 2)
          plan[row][column] = 8'd10;
      end
    for (int row = 0; row < 8; row++)
      for (int memory = 0; memory < 8; memory++) begin
        data = '0;
        for (int half = 0; half < 2; half++)
          if (limit_kind[16 * row + 2 * memory + half] == 2)
            data[16*half +: 16] = 16'd64000;
        if (data != '0)
          write_memory(4 + memory, 64 * row, data);
      end

    send_planned_tile(1);
    request_register(REG_STATUS);
    for (int slice = 0; slice < 4; slice++) begin
      data = random_map_word();
      for (int tile = 0; tile < 64; tile++)
        write_memory(slice, 64 * active_page + tile, data);
    end
    for (int index = 1; index < 2047; index++) begin
      // One sample of 254 for each pixel of kind 1, in the subframe of its row's phase
      if (index == special || index == special + 8)
        for (int entry = 0; entry < limit_kind.size(); entry++)
          if (limit_kind[entry] == 1)
            plan[limit_row[entry]][limit_column[entry]] = (index == special) ? 8'd254 : 8'd255;
      send_planned_tile(1);
      if (index == 1000)
        for (int memory = 4; memory < 12; memory++)
          request_memory(memory, 64 * (subframe % 8));
    end
    send_gates(1, 31);
    wait_build_done();

    // Frame 4: the map of the long frame
    send_gates(1, 0);
    for (int slice = 0; slice < 4; slice++) begin
      read_memory(slice, 64 * active_page, data);
      for (int entry = 0; entry < limit_kind.size(); entry++)
        if (limit_column[entry] / 4 == slice) begin
          masked = !data[8 * (limit_column[entry] % 4) + limit_row[entry]];
          if (masked != (limit_kind[entry] == 0 || limit_kind[entry] == 2))
            error($sformatf("pixel (%0d, %0d) of kind %0d is %s after the longest frame", limit_row[entry],
                            limit_column[entry], limit_kind[entry], masked ? "masked" : "enabled"));
        end
    end
    idle(20);
  endtask

  // FIRST FRAME AFTER RESET
  logic [7:0] first_sample [64][128];

  task run_first_frame();
    int          gate;
    logic [7:0]  tags [128];
    logic [31:0] data;
    int          word;
    int          row;
    int          column;
    logic [15:0] expected;

    gate = $urandom_range(1, 3);
    write_register(REG_FRAME_LENGTH, 32'd1);
    write_register(REG_AMBIENT_GATE, gate);
    write_register(REG_HOT_LIMIT, 32'd30);

    for (int index = 0; index < 16; index++) begin
      if (index == 0 || index == 8) begin
        plan_background();
        repeat (200)
          plan[$urandom_range(0, 63)][$urandom_range(0, 127)] = 8'($urandom_range(0, 255));
        if (index == 0)
          repeat (60)
            plan[$urandom_range(0, 63)][$urandom_range(0, 127)] = 8'hFF;
        else
          for (int r = 0; r < 64; r++)
            for (int c = 0; c < 128; c++)
              if (first_sample[r][c] == 8'hFF)
                plan[r][c] = ($urandom_range(0, 2) == 0) ? 8'hFE : 8'hFF;
        if (index == 0)
          first_sample = plan;
      end
      send_gates(1, (index == 15) ? 31 : gate);

      // Both samples of the phase are in, so every word of it is read back
      if (index >= 8 && index < 15)
        for (int base = 0; base < 512; base += 128) begin
          for (int offset = 0; offset < 128; offset++) begin
            word = base + offset;
            send_command(command_word(OP_MEMORY_READ, 4'(4 + word / 64), 64 * (index - 8) + word % 64, '0, 8'd0), tags[offset]);
          end
          idle(REPLY_DELAY + 1);
          for (int offset = 0; offset < 128; offset++) begin
            word = base + offset;
            if (!reply_log.exists(int'(tags[offset])))
              continue;
            data = reply_log[int'(tags[offset])][63:32];
            for (int half = 0; half < 2; half++) begin
              row = 8 * ((word % 64) / 8) + (index - 8);
              column = 16 * ((word % 64) % 8) + 2 * (word / 64) + half;
              expected = 16'(first_sample[row][column]) + 16'(plan[row][column]);
              if (data[16*half +: 16] != expected)
                error($sformatf("accumulator of pixel (%0d, %0d) reads %0d, the two samples sum to %0d",
                                row, column, data[16*half +: 16], expected));
            end
          end
        end
    end
    wait_build_done();

    // Next frame under the new map
    plan_background();
    send_gates(1, gate);
    read_histogram();
    idle(20);
  endtask

  // BIST
  task find_macros();
    logic [31:0] data;
    int          word;
    for (int memory = 0; memory < 12; memory++) begin
      word = (memory < 4) ? 200 : 400;
      data = 32'hA5A5_0000 | 32'(memory);
      pbc_tb_pkg::last_write_path = "";
      write_memory(memory, word, data);
      idle(REPLY_DELAY + 1);
      if (pbc_tb_pkg::last_write_word != word || pbc_tb_pkg::last_write_data != data)
        error($sformatf("the write of word %0d of memory %0d did not reach a macro model", word, memory));
      macro_path[memory] = pbc_tb_pkg::last_write_path;
      for (int other = 0; other < memory; other++)
        if (macro_path[other] == macro_path[memory])
          error($sformatf("memories %0d and %0d write the same macro", other, memory));
    end
  endtask

  task wait_bist_done();
    longint start;
    int     ended;
    start = cycle;
    ended = bist_runs_ended;
    do
      idle(1);
    while (bist_runs_ended == ended && cycle - start < 2 * BIST_LIMIT);
    if (bist_runs_ended == ended)
      error("BIST did not finish");
  endtask

  task request_bist();
    vif.bist_start = 1;
    @(negedge vif.clk);
    vif.bist_start = 0;
  endtask

  // Raises bist_start for the next edge alone and returns that edge
  task pulse_bist(output longint at_edge);
    vif.bist_start = 1;
    @(negedge vif.clk);
    at_edge = cycle;
    vif.bist_start = 0;
  endtask

  // The monitor checks bist_done and pix_ready from two cycles after bist_start on. Where nothing
  // else holds pix_ready low, it must still be high in the cycle after bist_start.
  function void check_ready_after_request(input longint at_edge, input string what);
    if (!bist_running || bist_request != at_edge + 1)
      error($sformatf("%s: the bench took no request from bist_start at cycle %0d", what, at_edge));
    else if (!bist_request_ready)
      error($sformatf("%s: pix_ready low in the cycle after bist_start", what));
  endfunction

  task bist_cleared();
    track_clear();
    flush_counters();
  endtask

  function void flush_counters();
    next_gate = 0;
    next_tile = 0;
  endfunction

  // March C- writes every word 5 times and reads it 5 times in each of its two passes:
  // port 0 alone, then port 1 reading and port 0 writing. Every bit is written both ways.
  // A few functional reads of the draining pipeline may fall in the count.
  function void check_march();
    int          words;
    int          writes;
    int          port0_reads;
    int          port1_reads;
    logic [31:0] ones;
    logic [31:0] zeros;
    string       path;
    for (int memory = 0; memory < 12; memory++) begin
      words = (memory < 4) ? 256 : 512;
      path = macro_path[memory];
      writes = pbc_tb_pkg::writes.exists(path) ? pbc_tb_pkg::writes[path] : 0;
      port0_reads = pbc_tb_pkg::port0_reads.exists(path) ? pbc_tb_pkg::port0_reads[path] : 0;
      port1_reads = pbc_tb_pkg::port1_reads.exists(path) ? pbc_tb_pkg::port1_reads[path] : 0;
      ones = pbc_tb_pkg::ones_written.exists(path) ? pbc_tb_pkg::ones_written[path] : '0;
      zeros = pbc_tb_pkg::zeros_written.exists(path) ? pbc_tb_pkg::zeros_written[path] : '0;
      if (memory == 0 || memory == 4)
        $display("NOTE BIST accesses of memory %0d: %0d writes, %0d port 0 reads, %0d port 1 reads",
                 memory, writes, port0_reads, port1_reads);
      if (writes != 10 * words || port0_reads < 5 * words || port0_reads > 5 * words + 4
          || port1_reads < 5 * words || port1_reads > 5 * words + 4)
        error($sformatf("BIST gave memory %0d %0d writes, %0d port 0 reads and %0d port 1 reads",
                        memory, writes, port0_reads, port1_reads));
      if (ones != '1 || zeros != '1)
        error($sformatf("BIST wrote memory %0d with ones in %h and zeros in %h only", memory, ones, zeros));
    end
  endfunction

  task run_bist();
    logic [31:0] data;
    logic [7:0]  tag;
    longint      at_edge;
    int          memory;

    find_macros();
    map_and_table(30);
    write_register(REG_GAIN_SET + 1, 32'h0006_0180);
    send_gates(0, 2);
    pbc_tb_pkg::writes.delete();
    pbc_tb_pkg::port0_reads.delete();
    pbc_tb_pkg::port1_reads.delete();
    pbc_tb_pkg::ones_written.delete();
    pbc_tb_pkg::zeros_written.delete();
    pbc_tb_pkg::counting = 1;

    // Request with a command accepted in the same cycle and a tile in the next, which the block
    // still takes and completes. The tile offered after that waits until it is withdrawn.
    while (vif.pix_ready !== 1'b1)
      idle(1);
    vif.bist_start = 1;
    send_command(command_word(OP_READ, 4'd0, REG_GAIN_SET + 1, '0, 8'd0), tag);
    at_edge = cycle;
    vif.bist_start = 0;
    vif.pix_data = with_plan(random_tile(), next_tile, subframe % 8);
    vif.pix_sof = 0;
    vif.pix_cmd = 0;
    vif.pix_valid = 1;
    @(negedge vif.clk);
    if (accepted)
      count_tile(0);
    else
      error("the tile offered in the cycle after bist_start was not accepted");
    check_ready_after_request(at_edge, "command in the request cycle");
    vif.pix_data = random_tile();
    repeat (4)
      @(negedge vif.clk);
    vif.pix_valid = 0;

    // bist_start held across the rise of bist_done, which requests the next run at once
    idle(3000);
    vif.bist_start = 1;
    wait_bist_done();
    pbc_tb_pkg::counting = 0;
    idle(2);
    vif.bist_start = 0;
    if (!bist_running || bist_request != bist_end_edge)
      error("bist_start held across the end of a run did not request another in the cycle in which bist_done rose");
    wait_bist_done();
    track_clear();
    check_march();

    // Traffic right after the run: no map, no bin table, counters from gate 0 tile 0
    send_planned_tile(0);
    request_register(REG_BIST_RESULT);
    request_register(REG_CONTROL);
    request_register(REG_GAIN_SET + 1);
    send_gates(0, 1);
    short_frame(0);
    wait_build_done();
    send_gates(1, 1);

    // Run with one stuck cell, requested while a map build runs
    finish_gate();
    do
      send_gates(1, 0);
    while (subframe != 8 * (length_active + 1) - 1);
    repeat (200)
      send_planned_tile(0);
    memory = $urandom_range(0, 11);
    pbc_tb_pkg::stuck_path = macro_path[memory];
    pbc_tb_pkg::stuck_word = (memory < 4) ? $urandom_range(0, 255) : $urandom_range(0, 511);
    pbc_tb_pkg::stuck_bit = $urandom_range(0, 31);
    pbc_tb_pkg::stuck_value = 1'($urandom);
    pbc_tb_pkg::stuck_enable = 1;
    $display("NOTE stuck cell: memory %0d word %0d bit %0d at %0d, macro %s", memory, pbc_tb_pkg::stuck_word,
             pbc_tb_pkg::stuck_bit, pbc_tb_pkg::stuck_value, pbc_tb_pkg::stuck_path);
    model.set_bist_result(12'(1) << memory);
    bist_fail_expected = 1;
    pulse_bist(at_edge);
    if (build_trigger < 0 || at_edge + 1 > build_trigger + BUILD_DELAY + BUILD_SHORTEST - WINDOW_MARGIN)
      error($sformatf("bist_start at cycle %0d came after the map build may have ended", at_edge));

    // A single bist_start inside the run has no effect
    idle(3000);
    request_bist();
    wait_bist_done();
    track_clear();
    read_register(REG_BIST_RESULT, data);
    if (data != 32'(1) << memory)
      error($sformatf("BIST_RESULT %h with a stuck cell in memory %0d", data, memory));
    pbc_tb_pkg::stuck_enable = 0;
    bist_fail_expected = 0;

    // The abandoned build left no map: traffic, then a new map
    send_gates(0, 1);
    short_frame(0);
    wait_build_done();
    send_gates(1, 1);

    // Request with the pipeline empty and no build running. A reset ends the run.
    idle(LATENCY_LIMIT + 4);
    pulse_bist(at_edge);
    idle(2);
    check_ready_after_request(at_edge, "request with the pipeline empty");
    idle(20);
    apply_reset(2);

    // bist_start at the edge on which the block leaves reset is ignored, so pix_ready rises
    while (release_edges < release_delay - 1)
      @(negedge vif.clk);
    pulse_bist(at_edge);
    if (release_edges != release_delay)
      error($sformatf("bist_start came %0d edges after the rise of rst_n", release_edges));
    idle(READY_AFTER_RELEASE);

    // One edge later it requests a run, which holds pix_ready low until a reset ends it
    apply_reset(2);
    while (release_edges < release_delay)
      @(negedge vif.clk);
    pulse_bist(at_edge);
    if (release_edges != release_delay + 1)
      error($sformatf("bist_start came %0d edges after the rise of rst_n", release_edges));
    idle(100);
    apply_reset(2);
    send_gates(1, 1);
    idle(20);
  endtask

  // RESETS
  // Offers a tile, asserts rst_n inside the cycle for 'edges' rising edges, and keeps the tile
  // offered until it is accepted after the release.
  task reset_during_offer(input int edges, input bit with_bist);
    logic [1023:0] data;
    data = random_tile();
    vif.pix_data = data;
    vif.pix_sof = 1;
    vif.pix_cmd = 0;
    vif.pix_valid = 1;
    #(period_ns * $urandom_range(5, 45) / 100.0);
    vif.rst_n = 0;
    flush();
    if (with_bist)
      vif.bist_start = 1;
    repeat (edges) @(posedge vif.clk);
    @(negedge vif.clk);
    #(period_ns * $urandom_range(5, 45) / 100.0);
    vif.rst_n = 1;
    vif.bist_start = 0;
    do
      @(negedge vif.clk);
    while (!accepted);
    vif.pix_valid = 0;
    count_tile(1);
  endtask

  task mixed_traffic(input int tiles, input int percent);
    for (int index = 0; index < tiles; index++) begin
      if ($urandom_range(0, 99) < percent)
        request_register($urandom_range(0, 'h60));
      send_tile(random_tile(), next_tile == 0 && (index == 0 || $urandom_range(0, 3) == 0));
    end
  endtask

  task run_resets();
    logic [7:0] tag;

    // In mid-traffic, with settings changed before: a tile and a command in flight
    write_register(REG_GAIN_SET + 0, 32'h0006_0200);
    write_register(REG_HOT_LIMIT, 32'd7);
    mixed_traffic(300, 5);
    request_register(REG_HOT_LIMIT);
    send_tile(random_tile(), 0);
    reset_during_offer(2, 0);
    request_register(REG_GAIN_SET + 0);
    request_register(REG_HOT_LIMIT);
    mixed_traffic(100, 5);

    // Minimum length alone, from idle
    idle(5);
    @(negedge vif.clk);
    #(period_ns * 0.3);
    vif.rst_n = 0;
    flush();
    repeat (2) @(posedge vif.clk);
    @(negedge vif.clk);
    #(period_ns * 0.2);
    vif.rst_n = 1;
    mixed_traffic(100, 5);

    // bist_start held until the first edge after the release, where the block is still in reset
    // and must ignore it
    idle(5);
    vif.rst_n = 0;
    vif.bist_start = 1;
    flush();
    repeat (2) @(posedge vif.clk);
    @(negedge vif.clk);
    #(period_ns * 0.2);
    vif.rst_n = 1;
    @(negedge vif.clk);
    vif.bist_start = 0;
    mixed_traffic(100, 5);

    // In test mode the reset comes straight from the pin, so the block leaves reset as rst_n
    // rises and takes the same bist_start as a request. A reset back in functional mode ends the run.
    idle(5);
    vif.rst_n = 0;
    vif.bist_start = 1;
    vif.test_mode = 1;
    release_delay = 0;
    flush();
    repeat (2) @(posedge vif.clk);
    @(negedge vif.clk);
    #(period_ns * 0.2);
    vif.rst_n = 1;
    @(negedge vif.clk);
    vif.bist_start = 0;
    idle(40);
    vif.rst_n = 0;
    vif.test_mode = 0;
    release_delay = 2;
    flush();
    repeat (2) @(posedge vif.clk);
    @(negedge vif.clk);
    #(period_ns * 0.2);
    vif.rst_n = 1;
    mixed_traffic(100, 5);

    // Together with bist_start, which reset ignores
    send_tile(random_tile(), 0);
    reset_during_offer(2, 1);
    mixed_traffic(100, 5);

    // During a BIST run
    request_bist();
    idle(2000);
    reset_during_offer(2, 0);
    mixed_traffic(100, 5);

    // During a map build: the map stays invalid
    plan_background();
    short_frame(0);
    idle(300);
    reset_during_offer(3, 0);
    mixed_traffic(200, 2);

    // A BIST request right after reset, with a tile offered
    reset_during_offer(2, 0);
    request_bist();
    wait_bist_done();
    track_clear();
    mixed_traffic(100, 5);
    idle(20);
  endtask

  // GAPS
  task send_with_gaps(input int last_gate, input int percent, input int longest);
    send_planned_tile(1);
    while (!(next_tile == 0 && next_gate == (last_gate + 1) % 32)) begin
      if (next_tile == 2 || $urandom_range(0, 99) < percent)
        idle($urandom_range(1, longest));
      send_planned_tile(0);
    end
  endtask

  task run_gaps();
    stall_noise = 1;
    map_and_table(30);
    write_active_map(0, 64);
    send_gates(0, 31);

    // All 8x8, single idle cycles, always one after tile 1 of a gate
    foreach (bin_table[index])
      bin_table[index] = {1'b0, 2'($urandom), 2'($urandom), 3'd3};
    write_bin_table();
    send_with_gaps(31, 30, 1);

    // One mode per gate, gaps of up to 4 cycles
    foreach (bin_table[index])
      bin_table[index] = {1'b0, 2'($urandom), 2'($urandom), 3'((index / 64) % 5)};
    write_bin_table();
    send_with_gaps(31, 20, 4);

    // Mixed modes, gaps of up to 3 cycles
    foreach (bin_table[index])
      bin_table[index] = random_entry(20);
    write_bin_table();
    send_with_gaps(31, 25, 3);
    idle(20);
  endtask

  // MAP RULES
  task read_hot_words(input string when);
    logic [31:0] data;
    int          tile;
    int          slice;
    foreach (hot_row[index]) begin
      if (index % 7 != 0 && index < hot_row.size() - 1)
        continue;
      tile = 8 * (hot_row[index] / 8) + hot_column[index] / 16;
      slice = (hot_column[index] % 16) / 4;
      read_memory(slice, 64 * active_page + tile, data);
      if (data[8 * (hot_column[index] % 4) + hot_row[index] % 8])
        error($sformatf("hot pixel (%0d, %0d) is enabled in the map of %s", hot_row[index], hot_column[index], when));
    end
  endtask

  // The rest of the frame in subframes that end after the ambient gate, except the last, whose
  // final five tiles are spread over the window in which the build may end. The build then ends
  // with the words of the subframe's last tiles or of the next subframe in flight. The entries
  // of tiles 0 to 15 of the gate after the ambient gate are made equal to gate 0's, since an
  // early pix_sof tile and 15 after it may take them.
  task trickle_frame_end();
    int gate;
    gate = gate_active;
    for (int tile = 0; tile < 16; tile++)
      bin_table[64 * (gate + 1) + tile] = bin_table[tile];
    for (int first = 0; first < 16; first += 4)
      write_bin_word(64 * (gate + 1) + first);
    finish_gate();
    while (!next_is_last())
      send_gates(1, gate);
    send_gates(1, gate);
    while (!(next_gate == 31 && next_tile == 59))
      send_planned_tile(0);
    wait_cycles_until(build_trigger + BUILD_DELAY + BUILD_SHORTEST - 10);
    for (int index = 0; index < 5; index++) begin
      send_planned_tile(0);
      idle((BUILD_LONGEST - BUILD_SHORTEST + 20) / 5);
    end
    wait_build_done();
  endtask

  task run_map_rules();
    logic [31:0] status;

    // A partly written bin table, not yet valid
    foreach (bin_table[index])
      bin_table[index] = random_entry(30);
    for (int first = 0; first < 256; first += 4)
      write_bin_word(first);
    write_register(REG_AMBIENT_GATE, 12);
    choose_hot(0);

    // Frame 1 at ambient gate 12, whose build ends just before the next pix_sof
    plan_frame();
    for (int index = 0; index < 8; index++) begin
      send_subframe();
      if (index < 6)
        for (int first = 256 + 300 * index; first < 256 + 300 * (index + 1) && first < 2048; first += 4)
          write_bin_word(first);
    end
    write_register(REG_CONTROL, 32'd1);
    write_register(REG_AMBIENT_GATE, 28);

    // Frame 2 at ambient gate 28, whose build runs into the next subframe
    plan_frame();
    for (int index = 0; index < 8; index++) begin
      send_subframe();
      if (index == 0)
        read_hot_words("frame 1");
    end
    write_register(REG_AMBIENT_GATE, 20);

    // Frame 3: gate 28 stays while the build runs, gate 20 follows
    plan_frame();
    send_planned_tile(1);
    read_register(REG_STATUS, status);
    if (status[12:8] != 5'd28)
      error($sformatf("ambient gate %0d in effect while the build runs", status[12:8]));
    send_gates(0, 31);
    send_planned_tile(1);
    read_register(REG_STATUS, status);
    if (status[12:8] != 5'd20)
      error($sformatf("ambient gate %0d in effect after the build", status[12:8]));
    send_gates(0, 31);
    read_hot_words("frame 2");
    for (int index = 2; index < 8; index++)
      send_subframe();

    // Frame 4 under the third map, after the build that ran past the end of frame 3
    wait_build_done();
    plan_frame();
    send_subframe();
    read_hot_words("frame 3");

    // The rest of frame 4 with its build ending at the subframe boundary, then frame 5
    trickle_frame_end();
    plan_frame();
    send_gates(1, 1);
    read_hot_words("frame 4");
    idle(20);
  endtask

  // ABANDONED MAP BUILDS
  // The A0 macro model counts the builder's reads and the M models its map writes, so the passes of
  // a build are timed at the macro pins. The events are the first read, the last read of the histogram
  // pass, the first and the last read of the map pass, and the last map write.
  localparam int WATCH_EVENTS = 5;
  localparam int READ_SEEN = 2;               // edges from a read's issue to the model's count
  localparam int COUNT_CYCLES = 5;            // after the histogram pass, before the histogram sums
  localparam int RESULTS_CYCLES = 18;         // histogram stream, ending with the edge that takes the results
  localparam int WATCH_SPAN = 4000;

  bit     watching;
  longint watch_trigger;
  longint watch_until;
  int     watch_reads_base;
  int     watch_writes_base;
  int     watch_reads;
  int     watch_writes;
  longint watch_event [WATCH_EVENTS];
  int     watch_count [longint];              // reads seen at each edge, by its offset from the trigger

  // Offsets from the trigger of a build that ran to its end, and of that end
  longint calibration [WATCH_EVENTS];
  longint calibration_end;
  int     calibration_count [longint];

  function int accumulator_reads();
    if (!pbc_tb_pkg::port1_reads.exists(macro_path[4]))
      return 0;
    return pbc_tb_pkg::port1_reads[macro_path[4]];
  endfunction

  function int map_writes();
    int total;
    total = 0;
    for (int memory = 0; memory < 4; memory++)
      if (pbc_tb_pkg::writes.exists(macro_path[memory]))
        total += pbc_tb_pkg::writes[macro_path[memory]];
    return total;
  endfunction

  function void start_watch();
    watching = 1;
    watch_trigger = build_trigger;
    watch_until = -1;
    watch_reads_base = accumulator_reads();
    watch_writes_base = map_writes();
    watch_reads = 0;
    watch_writes = 0;
    foreach (watch_event[index])
      watch_event[index] = -1;
    watch_count.delete();
  endfunction

  function void watch_builder();
    int reads;
    int writes;
    if (!watching)
      return;
    reads = accumulator_reads() - watch_reads_base;
    if (cycle - watch_trigger <= WATCH_SPAN)
      watch_count[cycle - watch_trigger] = reads;
    if (watch_until >= 0 && cycle >= watch_until)
      return;
    writes = map_writes() - watch_writes_base;
    if (watch_reads < 1 && reads >= 1)
      watch_event[0] = cycle;
    if (watch_reads < 512 && reads >= 512)
      watch_event[1] = cycle;
    if (watch_reads < 513 && reads >= 513)
      watch_event[2] = cycle;
    if (watch_reads < 1024 && reads >= 1024)
      watch_event[3] = cycle;
    if (writes != watch_writes)
      watch_event[4] = cycle;
    watch_reads = reads;
    watch_writes = writes;
  endfunction

  task wait_event(input int index);
    while (watch_event[index] < 0 && cycle <= watch_trigger + BUILD_DELAY + BUILD_LONGEST)
      idle(1);
    if (watch_event[index] < 0)
      error($sformatf("the map build triggered at %0d never reached event %0d at the macros", watch_trigger, index));
  endtask

  // Stage of the builder in the cycle that ends with the edge 'offset' cycles after the trigger, from
  // the calibration build. Position counts the cycles of the stage from 1, and the last stage has no length.
  function string stage_at(input longint offset, output int position, output int length);
    string  names [8];
    longint first [8];
    int     stage;

    names = '{"IDLE with the build pending", "HISTOGRAM", "COUNT", "SUMS", "MAP", "FINISH", "RESULTS",
              "IDLE after the build ended"};
    first[0] = 1;
    first[1] = calibration[0] - READ_SEEN;
    first[2] = calibration[1] - READ_SEEN + 1;
    first[3] = calibration[1] - READ_SEEN + COUNT_CYCLES + 1;
    first[4] = calibration[2] - READ_SEEN;
    first[5] = calibration[3] - READ_SEEN + 1;
    first[6] = calibration_end - RESULTS_CYCLES + 1;
    first[7] = calibration_end + 1;
    position = 0;
    length = 0;
    if (offset < first[0])
      return "IDLE before the trigger";
    stage = 0;
    while (stage < 7 && offset >= first[stage + 1])
      stage++;
    position = int'(offset - first[stage]) + 1;
    if (stage < 7)
      length = int'(first[stage + 1] - first[stage]);
    return names[stage];
  endfunction

  // Reads a few registers of the build's results as the run goes
  task read_some(input int count);
    for (int index = 0; index < count; index++)
      case ($urandom_range(0, 2))
        0: request_register(REG_STATUS);
        1: request_register(REG_HOT_BIN);
        default: request_register(REG_HISTOGRAM + $urandom_range(0, 16));
      endcase
  endtask

  task read_results();
    request_register(REG_HOT_BIN);
    request_register(REG_STATUS);
    for (int bin = 0; bin <= 16; bin++)
      request_register(REG_HISTOGRAM + bin);
    idle(REPLY_DELAY + 1);
  endtask

  // Every pixel takes one sample a frame, from 0 to 'high'. HOT_LIMIT 0 masks none of them, so the
  // words of an early pix_sof tile equal those fetched for it.
  function void plan_levels(input int high);
    for (int row = 0; row < 64; row++)
      for (int column = 0; column < 128; column++)
        plan[row][column] = 8'($urandom_range(0, high));
  endfunction

  // A frame of 8 subframes, each of gate 0 alone, whose last tile triggers the build
  task send_frame(input int high);
    plan_levels(high);
    repeat (8)
      send_gates(1, 0);
    idle(3);
    start_watch();
  endtask

  task abandon_setup();
    find_macros();
    write_register(REG_HOT_LIMIT, 0);
    pbc_tb_pkg::counting = 1;
  endtask

  // A build that runs to its end, with STATUS read in every cycle around it to find its end edge
  task calibrate();
    send_frame(31);
    wait_event(3);
    find_calibration_end();
  endtask

  task find_calibration_end();
    int     serial;
    longint low;
    longint high;

    for (int poll = 0; poll < 200; poll++) begin
      void'(model.build_end_range(serial, low, high));
      if (low == high)
        break;
      request_register(REG_STATUS);
    end
    idle(REPLY_DELAY + 1);
    void'(model.build_end_range(serial, low, high));
    if (low != high)
      error($sformatf("STATUS reads left the end of the calibration build between %0d and %0d", low, high));
    foreach (calibration[index]) begin
      calibration[index] = watch_event[index] - watch_trigger;
      if (watch_event[index] < 0)
        error($sformatf("the calibration build showed no event %0d at the macros", index));
    end
    calibration_end = low - watch_trigger;
    calibration_count = watch_count;
    watching = 0;
    $display("NOTE calibration build: reads %0d to %0d and %0d to %0d, last map write %0d, end %0d cycles after the trigger",
             calibration[0], calibration[1], calibration[2], calibration[3], calibration[4], calibration_end);
  endtask

  // The build is abandoned at edge 'at_edge'. STATUS is read in the five cycles before it, and bist_start
  // comes with the fourth read, so the last read is the beat accepted in the request cycle.
  task abandon_at(input longint at_edge);
    if (cycle > at_edge - 6)
      error($sformatf("the abandon at cycle %0d comes too late to aim", at_edge));
    watch_until = at_edge;
    wait_cycles_until(at_edge - 6);
    for (int ahead = 5; ahead >= 1; ahead--) begin
      if (ahead == 2)
        vif.bist_start = 1;
      request_register(REG_STATUS);
      vif.bist_start = 0;
      if (cycle != at_edge - ahead)
        error($sformatf("STATUS read for cycle %0d accepted at %0d", at_edge - ahead, cycle));
    end
  endtask

  // The build must have run as the calibration build up to the abandon, which must reach 'stage' in the
  // cycle given by 'position' (0 any, -1 its last).
  function void check_aim(input longint at_edge, input string stage, input int position);
    string  reached;
    int     reached_position;
    int     length;
    longint expected;

    foreach (calibration[index]) begin
      expected = watch_trigger + calibration[index];
      if (expected < at_edge && watch_event[index] != expected)
        error($sformatf("event %0d of the build came at cycle %0d, the calibration build's at %0d", index,
                        watch_event[index], expected));
    end
    reached = stage_at(at_edge - watch_trigger, reached_position, length);
    $display("NOTE abandon at cycle %0d, %0d cycles after the trigger: %s, cycle %0d%s", at_edge,
             at_edge - watch_trigger, reached, reached_position, (length > 0) ? $sformatf(" of %0d", length) : "");
    if (reached != stage || (position > 0 && reached_position != position)
        || (position < 0 && reached_position != length))
      error($sformatf("the abandon was meant for %s, cycle %0d", stage, position));
  endfunction

  // The abandoned build's histogram and hot bin must differ from those in place before it.
  function void check_results_differ();
    bit differ;
    differ = 0;
    foreach (model.histogram[bin])
      if (model.histogram[bin] != model.build_histogram[bin])
        differ = 1;
    if (!differ || model.hot_bin == model.build_hot_bin)
      error($sformatf("the build's histogram or hot bin %0d equals the one in place, hot bin %0d",
                      model.build_hot_bin, model.hot_bin));
  endfunction

  // After the run the model must know which results the block holds.
  task results_after_run(input bit ended);
    int     serial;
    longint low;
    longint high;
    string  which;

    wait_bist_done();
    track_clear();
    if (model.build_end_range(serial, low, high))
      error($sformatf("after the run the build may have ended at %0d to %0d, so its results are unknown", low, high));
    if (ended)
      which = "that ended before the abandon";
    else
      which = "before the abandoned one";
    $display("NOTE after the run HISTOGRAM and HOT_BIN must hold the results of the build %s (hot bin %0d)",
             which, model.hot_bin);
    if ((model.hot_bin == model.build_hot_bin) != ended)
      error("the model expects the other build's results");
    read_results();
  endtask

  // A build after the abandon, which runs to its end
  task next_build(input int high);
    send_frame(high);
    watching = 0;
    read_some(4);
    wait_build_done();
    read_results();
  endtask

  task abandon_stage(input string stage, input longint offset, input int position);
    longint at_edge;
    send_frame(254);
    check_results_differ();
    at_edge = watch_trigger + offset;
    abandon_at(at_edge);
    check_aim(at_edge, stage, position);
    results_after_run(0);
    next_build(63);
  endtask

  task run_abandon(input string aim);
    longint middle;
    int     sums;

    abandon_setup();
    calibrate();
    sums = int'(calibration[2] - calibration[1]) - COUNT_CYCLES - 1;
    case (aim)
      "histogram": abandon_stage("HISTOGRAM", (calibration[0] + calibration[1]) / 2 - READ_SEEN, 0);
      "count": abandon_stage("COUNT", calibration[1] - READ_SEEN + 3, 3);
      "sums": abandon_stage("SUMS", calibration[1] - READ_SEEN + COUNT_CYCLES + 1 + sums / 2, 0);
      "map": abandon_stage("MAP", (calibration[2] + calibration[3]) / 2 - READ_SEEN, 0);
      "finish": abandon_stage("FINISH", calibration_end - RESULTS_CYCLES - 1, 0);
      "results_first": abandon_stage("RESULTS", calibration_end - RESULTS_CYCLES + 1, 1);
      "results": abandon_stage("RESULTS", calibration_end - RESULTS_CYCLES / 2, 0);
      "results_last": abandon_stage("RESULTS", calibration_end, -1);
      default: error($sformatf("unknown abandon aim %s", aim));
    endcase
    idle(20);
  endtask

  // BIST in IDLE after a build has ended, then a build triggered by the beat of the request cycle
  task run_abandon_idle();
    longint at_edge;

    abandon_setup();
    calibrate();
    at_edge = watch_trigger + calibration_end + 40;
    abandon_at(at_edge);
    check_aim(at_edge, "IDLE after the build ended", 40);
    results_after_run(1);

    plan_levels(254);
    repeat (7)
      send_gates(1, 0);
    send_planned_tile(1);
    while (next_tile != 63)
      send_planned_tile(0);
    while (vif.pix_ready !== 1'b1)
      idle(1);
    vif.bist_start = 1;
    request_register(REG_STATUS);
    vif.bist_start = 0;
    at_edge = cycle + 2;
    send_planned_tile(0);
    if (cycle != at_edge - 1 || build_trigger != cycle)
      error($sformatf("the last ambient tile was accepted at cycle %0d, meant as the trigger at %0d", cycle, at_edge - 1));
    start_watch();
    watch_until = at_edge;
    check_results_differ();
    check_aim(at_edge, "IDLE with the build pending", 1);
    results_after_run(0);
    next_build(63);
    idle(20);
  endtask

  // The abandon reaches the builder in the cycle after the end, then bist_start comes in the cycle of
  // the end, so that the run starts two cycles after it.
  task run_abandon_end();
    longint at_edge;

    abandon_setup();
    calibrate();
    for (int part = 1; part <= 2; part++) begin
      send_frame(part == 1 ? 254 : 100);
      check_results_differ();
      at_edge = watch_trigger + calibration_end + part;
      abandon_at(at_edge);
      check_aim(at_edge, "IDLE after the build ended", part);
      results_after_run(1);
    end
    next_build(63);
    idle(20);
  endtask

  // Reset in the middle of RESULTS
  task run_abandon_reset();
    longint at_edge;

    abandon_setup();
    calibrate();
    send_frame(254);
    check_results_differ();
    at_edge = watch_trigger + calibration_end - RESULTS_CYCLES / 2;
    watch_until = at_edge;
    read_some(4);
    wait_cycles_until(at_edge - 1);
    check_aim(at_edge, "RESULTS", 0);
    apply_reset(2);
    read_results();
    write_register(REG_HOT_LIMIT, 0);
    next_build(63);
    idle(20);
  endtask

  // HISTOGRAM, HOT_BIN and STATUS read in both passes and in every cycle around the end of two builds
  task run_abandon_reads();
    int     serial;
    longint low;
    longint high;

    abandon_setup();
    for (int frame = 0; frame < 2; frame++) begin
      send_frame(frame == 0 ? 31 : 254);
      wait_event(0);
      read_some(20);
      wait_event(2);
      read_some(20);
      wait_event(3);
      for (int index = 0; index < 80; index++)
        if (index % 2 == 0)
          request_register(REG_STATUS);
        else if (index % 38 == 37)
          request_register(REG_HOT_BIN);
        else
          request_register(REG_HISTOGRAM + (index / 2) % 17);
      idle(REPLY_DELAY + 1);
      void'(model.build_end_range(serial, low, high));
      $display("NOTE build %0d ended %0d to %0d cycles after its trigger", frame + 1, low - watch_trigger,
               high - watch_trigger);
      if (high - low > 1)
        error($sformatf("the reads left the end of the build between %0d and %0d", low, high));
      watching = 0;
      wait_build_done();
    end
    read_results();
    idle(20);
  endtask

  // STRETCHED MAP BUILDS
  // Memory commands accepted while a build runs make its reads wait, one cycle each in the histogram
  // pass and up to two in the map pass, where the map writes also wait for the bin-table reads of the
  // tiles. The traffic of a build is keyed to its first reads at the A0 model, so that a build with the
  // same traffic repeats the calibration build cycle for cycle up to an abandon.
  localparam int COMMAND_STRETCH = 2;         // cycles a build may lose to each memory command
  localparam int STRETCH_BURST = 24;          // memory commands back to back in each pass
  localparam int STRETCH_LEAD = 40;           // cycles from the first read of a pass to its burst
  localparam int STRETCH_MAP_SPAN = 360;      // cycles of traffic after the first read of the map pass
  localparam int WAIT_RUN = 8;                // shortest wait to aim an abandon into
  localparam longint DRIVE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint drive_stop;                         // last edge at which a beat may be accepted
  longint drive_bist;                         // edge that samples bist_start high, or -1
  int     stretch_commands;
  int     stretch_beats;
  int     stretch_reads;
  logic [3:0] table_memory;                   // last bin-table word written
  int     table_word;
  logic [3:0] page_memory;                    // last word of the active page written
  int     page_word;
  int     kept_macro [$];                     // accumulators rewritten with their own value
  int     kept_word [$];

  // Words of every A macro that the plan holds at 0
  function int zero_word(input int index);
    case (index % 4)
      0: return 64 * 1 + 5;
      1: return 64 * 3 + 20;
      2: return 64 * 6 + 41;
      default: return 64 * 7 + 62;
    endcase
  endfunction

  function bit is_zero_word(input int word);
    for (int index = 0; index < 4; index++)
      if (zero_word(index) == word)
        return 1;
    return 0;
  endfunction

  // Both pixels of each zero word, in all eight A macros, show 0 in every subframe
  function void plant_zero_words();
    int phase;
    int tile;
    for (int index = 0; index < 4; index++) begin
      phase = zero_word(index) / 64;
      tile = zero_word(index) % 64;
      for (int column = 0; column < 16; column++)
        plan[8 * (tile / 8) + phase][16 * (tile % 8) + column] = 8'd0;
    end
  endfunction

  // BEATS ON A SCHEDULE
  // Each beat waits for pix_ready, but none is accepted after edge 'drive_stop', and bist_start is
  // raised for edge 'drive_bist' whatever the beat is doing.
  task drive_wait();
    vif.bist_start = (cycle + 1 == drive_bist);
    @(negedge vif.clk);
    vif.bist_start = 0;
  endtask

  task drive_beat(input logic [1023:0] data, input bit command, output bit taken);
    longint start;
    start = cycle;
    taken = 0;
    while (!taken && cycle < drive_stop) begin
      vif.pix_data = data;
      vif.pix_sof = 0;
      vif.pix_cmd = command;
      vif.pix_valid = 1;
      drive_wait();
      taken = accepted;
      if (cycle - start > 3 * BIST_LIMIT) begin
        error("a beat waited too long for pix_ready");
        finish_run();
      end
    end
    vif.pix_valid = 0;
    vif.pix_cmd = 0;
  endtask

  task drive_command(input logic [63:0] command, output bit taken);
    logic [1023:0] beat;
    beat = '0;
    beat[63:0] = command;
    beat[15:8] = next_tag;
    drive_beat(beat, 1, taken);
    if (taken) begin
      reply_log.delete(int'(next_tag));
      next_tag++;
    end
  endtask

  task drive_finish();
    while (drive_bist >= 0 && cycle < drive_bist)
      drive_wait();
  endtask

  // TRAFFIC OF A STRETCHED BUILD
  function longint stretch_limit();
    return watch_trigger + BUILD_DELAY + BUILD_LONGEST + COMMAND_STRETCH * stretch_commands + WINDOW_MARGIN;
  endfunction

  function bit stretch_over();
    if (cycle >= drive_stop)
      return 1;
    if (cycle > stretch_limit()) begin
      error($sformatf("the map build triggered at %0d is still reading at cycle %0d, after %0d memory commands",
                      watch_trigger, cycle, stretch_commands));
      return 1;
    end
    return 0;
  endfunction

  function bit event_passed(input int index, input int lead);
    return watch_event[index] >= 0 && cycle >= watch_event[index] + lead;
  endfunction

  task wait_stretch_event(input int index);
    while (watch_event[index] < 0 && cycle <= stretch_limit())
      idle(1);
    if (watch_event[index] < 0)
      error($sformatf("the map build triggered at %0d never reached event %0d at the macros", watch_trigger, index));
  endtask

  // Tiles of the gates after the ambient gate, in the subframe whose last ambient tile triggered the build
  task stretch_tile();
    bit taken;
    if (next_gate == 0) begin
      error("the traffic of a stretched build reached the ambient gate");
      drive_stop = cycle;
      return;
    end
    drive_beat(random_tile(), 0, taken);
    if (taken)
      count_tile(0);
  endtask

  // Accumulator reads of zero words, accumulator writes of the value a word holds, bin-table writes and
  // reads, and writes and reads of the active page, in turn
  task stretch_memory();
    logic [63:0] command;
    logic [3:0]  memory;
    int          word;
    int          round;
    bit          taken;

    round = stretch_commands / 6;
    case (stretch_commands % 6)
      0: command = command_word(OP_MEMORY_READ, 4'(4 + round % 8), zero_word(round), '0, 8'd0);
      1: begin
        memory = 4'(4 + (round + 3) % 8);
        word = (37 * round + 11) % 512;
        if (is_zero_word(word))
          word++;
        command = command_word(OP_MEMORY_WRITE, memory, word, model.memory(int'(memory), word), 8'd0);
      end
      2: command = command_word(OP_MEMORY_WRITE, 4'(4 + (round + 5) % 8), zero_word(round + 1), '0, 8'd0);
      3: begin
        table_memory = 4'(round % 4);
        table_word = 128 + (7 * round) % 128;
        command = command_word(OP_MEMORY_WRITE, table_memory, table_word, {16'(round), ~16'(round)}, 8'd0);
      end
      4: command = command_word(OP_MEMORY_READ, table_memory, table_word, '0, 8'd0);
      default: begin
        if (round % 2 == 0) begin
          page_memory = 4'((round / 2) % 4);
          page_word = 64 * model.active_page + (5 * round) % 64;
          command = command_word(OP_MEMORY_WRITE, page_memory, page_word, ~(32'h1 << (round % 32)), 8'd0);
        end else
          command = command_word(OP_MEMORY_READ, page_memory, page_word, '0, 8'd0);
      end
    endcase
    drive_command(command, taken);
    if (!taken)
      return;
    stretch_commands++;
    if (command[3:0] == OP_MEMORY_WRITE && command[7:4] >= 4 && command[63:32] != '0) begin
      kept_macro.push_back(int'(command[7:4]));
      kept_word.push_back(int'(command[24:16]));
    end
  endtask

  task stretch_read();
    bit taken;
    case (stretch_reads % 3)
      0: drive_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), taken);
      1: drive_command(command_word(OP_READ, 4'd0, REG_HOT_BIN, '0, 8'd0), taken);
      default: drive_command(command_word(OP_READ, 4'd0, REG_HISTOGRAM + (5 * stretch_reads) % 17, '0, 8'd0), taken);
    endcase
    if (taken)
      stretch_reads++;
  endtask

  // Three memory commands and a register read in every eight beats, the rest tiles
  task stretch_mixed();
    case (stretch_beats % 8)
      1, 3, 7: stretch_memory();
      5: stretch_read();
      default: stretch_tile();
    endcase
    stretch_beats++;
  endtask

  task stretch_traffic();
    stretch_commands = 0;
    stretch_beats = 0;
    stretch_reads = 0;
    kept_macro.delete();
    kept_word.delete();

    // Histogram pass
    while (!event_passed(0, STRETCH_LEAD) && !stretch_over())
      stretch_tile();
    for (int index = 0; index < STRETCH_BURST && !stretch_over(); index++)
      stretch_memory();
    while (watch_event[1] < 0 && !stretch_over())
      stretch_mixed();

    // Map pass
    while (!event_passed(2, STRETCH_LEAD) && !stretch_over())
      stretch_tile();
    for (int index = 0; index < STRETCH_BURST && !stretch_over(); index++)
      stretch_memory();
    while (!event_passed(2, STRETCH_MAP_SPAN) && !stretch_over())
      stretch_mixed();
    drive_finish();
  endtask

  // A frame as send_frame sends it, with the zero words
  task stretch_frame(input int high);
    plan_levels(high);
    plant_zero_words();
    repeat (8)
      send_gates(1, 0);
    idle(3);
    start_watch();
  endtask

  // Accumulators that a command rewrote during the build hold 0 or the written value after it. They are
  // cleared once the build has ended, so that the next frame adds to known words.
  task clear_kept_words();
    foreach (kept_macro[index])
      write_memory(kept_macro[index], kept_word[index], '0);
    kept_macro.delete();
    kept_word.delete();
  endtask

  // Wait cycles of each pass: cycles of the pass, from its first read to its last, beyond its 512 reads
  function void pass_waits(input longint events [WATCH_EVENTS], output int histogram_waits, output int map_waits);
    histogram_waits = int'(events[1] - events[0]) + 1 - 512;
    map_waits = int'(events[3] - events[2]) + 1 - 512;
  endfunction

  task calibrate_stretch();
    int histogram_waits;
    int map_waits;

    stretch_frame(31);
    drive_stop = DRIVE_NEVER;
    drive_bist = -1;
    stretch_traffic();
    wait_stretch_event(3);
    find_calibration_end();
    pass_waits(calibration, histogram_waits, map_waits);
    $display("NOTE calibration build stretched by %0d memory commands: %0d wait cycles in the histogram pass, %0d in the map pass",
             stretch_commands, histogram_waits, map_waits);
    if (histogram_waits <= 0 || map_waits <= 0)
      error("the calibration build did not wait in both passes");
    if (calibration_end <= BUILD_DELAY + BUILD_LONGEST)
      error($sformatf("the calibration build ended %0d cycles after its trigger, inside the window of a build without commands",
                      calibration_end));
    clear_kept_words();
  endtask

  // Wait of the calibration build's reads: cycle 'offset' waits when the A0 model shows no read
  // READ_SEEN edges later. Returns the length of the wait that holds 'offset' and its cycle in it.
  function bit read_waits(ref int counts [longint], input longint offset);
    return counts.exists(offset + READ_SEEN) && counts.exists(offset + READ_SEEN - 1)
        && counts[offset + READ_SEEN] == counts[offset + READ_SEEN - 1];
  endfunction

  function int wait_around(input longint offset, output int position);
    longint first;
    longint last;
    first = offset;
    last = offset;
    while (read_waits(calibration_count, first - 1))
      first--;
    while (read_waits(calibration_count, last + 1))
      last++;
    position = int'(offset - first) + 1;
    return int'(last - first) + 1;
  endfunction

  // The middle of the first wait of at least WAIT_RUN cycles in 'stage'
  function longint wait_aim(input string stage);
    int position;
    int length;
    int run;
    for (longint offset = 1; offset < calibration_end; offset++) begin
      if (stage_at(offset, position, length) != stage || !read_waits(calibration_count, offset))
        continue;
      run = wait_around(offset, position);
      if (run >= WAIT_RUN)
        return offset + run / 2;
    end
    error($sformatf("the calibration build has no wait of %0d cycles in %s", WAIT_RUN, stage));
    return calibration_end / 2;
  endfunction

  // Up to the abandon the build must read as the calibration build did. For an aim at a wait, its
  // reads must wait in the abandon cycle, in both builds.
  function void check_replay(input longint at_edge, input bit waiting);
    longint offset;
    int     position;
    int     length;

    offset = at_edge - watch_trigger;
    if (!calibration_count.exists(offset + READ_SEEN - 1))
      error($sformatf("the calibration build has no reads recorded at cycle %0d", at_edge + READ_SEEN - 1));
    for (longint edge_offset = 1; edge_offset < offset + READ_SEEN; edge_offset++)
      if (calibration_count.exists(edge_offset)
          && (!watch_count.exists(edge_offset) || watch_count[edge_offset] != calibration_count[edge_offset])) begin
        error($sformatf("the build's reads at cycle %0d differ from the calibration build's", watch_trigger + edge_offset));
        break;
      end
    if (!waiting)
      return;
    if (!read_waits(calibration_count, offset) || !read_waits(watch_count, offset)) begin
      error($sformatf("the reads did not wait at the abandon at cycle %0d", at_edge));
      return;
    end
    length = wait_around(offset, position);
    $display("NOTE the reads wait in the abandon cycle, cycle %0d of a wait of %0d", position, length);
  endfunction

  // BIST aimed into a wait of the histogram or the map pass, while the traffic runs
  task stretch_abandon_wait(input string stage);
    longint offset;
    longint at_edge;

    offset = wait_aim(stage);
    stretch_frame(254);
    check_results_differ();
    at_edge = watch_trigger + offset;
    watch_until = at_edge;
    drive_stop = at_edge - 1;
    drive_bist = at_edge - 2;
    stretch_traffic();
    idle(READ_SEEN + 1);
    check_aim(at_edge, stage, 0);
    check_replay(at_edge, 1);
    results_after_run(0);
  endtask

  // BIST aimed at a cycle after the traffic, from 'offset' cycles after the trigger
  task stretch_abandon_late(input int high, input longint offset, input string stage, input int position, input bit ended);
    longint at_edge;

    stretch_frame(high);
    check_results_differ();
    at_edge = watch_trigger + offset;
    drive_stop = DRIVE_NEVER;
    drive_bist = -1;
    stretch_traffic();
    abandon_at(at_edge);
    idle(READ_SEEN + 1);
    check_aim(at_edge, stage, position);
    check_replay(at_edge, 0);
    results_after_run(ended);
  endtask

  task run_stretch_abandon(input string aim);
    abandon_setup();
    calibrate_stretch();
    case (aim)
      "histogram": stretch_abandon_wait("HISTOGRAM");
      "map": stretch_abandon_wait("MAP");
      "results": stretch_abandon_late(254, calibration_end - RESULTS_CYCLES / 2, "RESULTS", RESULTS_CYCLES / 2, 0);
      "end": begin
        stretch_abandon_late(254, calibration_end, "RESULTS", -1, 0);
        stretch_abandon_late(100, calibration_end + 1, "IDLE after the build ended", 1, 1);
      end
      default: error($sformatf("unknown abandon aim %s", aim));
    endcase
    next_build(63);
    idle(20);
  endtask

  // A stretched build that runs to its end, with HISTOGRAM, HOT_BIN and STATUS read during both passes
  // and in every cycle around the end
  task run_stretch_reads();
    int     serial;
    longint low;
    longint high;
    int     histogram_waits;
    int     map_waits;

    abandon_setup();
    send_frame(31);
    watching = 0;
    wait_build_done();
    read_results();

    stretch_frame(254);
    drive_stop = DRIVE_NEVER;
    drive_bist = -1;
    stretch_traffic();
    wait_stretch_event(3);
    for (int index = 0; index < 80; index++)
      if (index % 2 == 0)
        request_register(REG_STATUS);
      else if (index % 38 == 37)
        request_register(REG_HOT_BIN);
      else
        request_register(REG_HISTOGRAM + (index / 2) % 17);
    idle(REPLY_DELAY + 1);
    void'(model.build_end_range(serial, low, high));
    pass_waits(watch_event, histogram_waits, map_waits);
    $display("NOTE build stretched by %0d memory commands: %0d wait cycles in the histogram pass, %0d in the map pass, end %0d to %0d cycles after its trigger",
             stretch_commands, histogram_waits, map_waits, low - watch_trigger, high - watch_trigger);
    if (histogram_waits <= 0 || map_waits <= 0)
      error("the build did not wait in both passes");
    if (high - low > 1)
      error($sformatf("the reads left the end of the build between %0d and %0d", low, high));
    if (low - watch_trigger <= BUILD_DELAY + BUILD_LONGEST)
      error("the build ended inside the window of a build without commands");
    watching = 0;
    idle(20);
    read_results();
    idle(20);
  endtask

  // BUILD ABANDONED
  // STATUS[7] is set by a BIST run that abandons a build and cleared by reset and by a build that
  // takes its results. Every check of the bit below has its expected value written out, besides the
  // model's reply.
  logic [4:0]  held_hot_bin;                  // HOT_BIN and HISTOGRAM as last read
  logic [13:0] held_histogram [17];
  logic [4:0]  kept_hot_bin;                  // results that an abandon must leave in place
  logic [13:0] kept_histogram [17];
  logic [4:0]  frame_hot_bin;                 // results of the last build triggered
  logic [13:0] frame_histogram [17];

  function void expect_abandoned(input logic [7:0] tag, input bit expected, input string what);
    logic [63:0] reply;
    if (!reply_log.exists(int'(tag))) begin
      error($sformatf("%s: no reply to the STATUS read with tag %0d", what, tag));
      return;
    end
    reply = reply_log[int'(tag)];
    if (reply[3:0] != OP_READ || reply[23:16] != 8'(REG_STATUS))
      error($sformatf("%s: the reply with tag %0d is %h, not that of a STATUS read", what, tag, reply));
    else if (reply[32 + 7] !== expected)
      error($sformatf("%s: STATUS %h read at cycle %0d has bit 7 at %0d, expected %0d", what, reply[63:32],
                      command_edge[int'(tag)], reply[32 + 7], expected));
  endfunction

  task read_abandoned(input bit expected, input string what);
    logic [7:0] tag;
    send_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), tag);
    idle(REPLY_DELAY);
    expect_abandoned(tag, expected, what);
  endtask

  // Reads with tags from 'first' on, each expected at 'earlier' up to the cycle before 'clear_edge'
  // and at 0 from there.
  function void expect_reads(input logic [7:0] first, input int count, input bit earlier, input longint clear_edge,
                             input string what);
    logic [7:0] tag;
    for (int index = 0; index < count; index++) begin
      tag = first + 8'(index);
      expect_abandoned(tag, (command_edge[int'(tag)] >= clear_edge) ? 1'b0 : earlier, what);
    end
  endfunction

  // STATUS read in each cycle from 'first_edge' to 'last_edge'
  task read_status_span(input longint first_edge, input longint last_edge, output logic [7:0] first);
    logic [7:0] tag;
    if (cycle > first_edge - 1)
      error($sformatf("the STATUS reads from cycle %0d come too late to aim", first_edge));
    wait_cycles_until(first_edge - 1);
    first = next_tag;
    for (longint at_edge = first_edge; at_edge <= last_edge; at_edge++) begin
      send_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), tag);
      if (cycle != at_edge)
        error($sformatf("STATUS read for cycle %0d accepted at %0d", at_edge, cycle));
    end
  endtask

  task read_held();
    logic [7:0] tags [17];
    logic [7:0] tag;
    send_command(command_word(OP_READ, 4'd0, REG_HOT_BIN, '0, 8'd0), tag);
    for (int bin = 0; bin <= 16; bin++)
      send_command(command_word(OP_READ, 4'd0, REG_HISTOGRAM + bin, '0, 8'd0), tags[bin]);
    idle(REPLY_DELAY + 1);
    held_hot_bin = reply_log.exists(int'(tag)) ? reply_log[int'(tag)][36:32] : 'x;
    foreach (held_histogram[bin])
      held_histogram[bin] = reply_log.exists(int'(tags[bin])) ? reply_log[int'(tags[bin])][45:32] : 'x;
  endtask

  function void keep_held();
    kept_hot_bin = held_hot_bin;
    kept_histogram = held_histogram;
  endfunction

  function void keep_frame();
    frame_hot_bin = model.build_hot_bin;
    frame_histogram = model.build_histogram;
  endfunction

  function void expect_held(input logic [4:0] hot_bin, input logic [13:0] histogram [17], input string what);
    if (held_hot_bin !== hot_bin)
      error($sformatf("%s: HOT_BIN reads %0d, expected %0d", what, held_hot_bin, hot_bin));
    foreach (histogram[bin])
      if (held_histogram[bin] !== histogram[bin]) begin
        error($sformatf("%s: HISTOGRAM%0d reads %0d, expected %0d", what, bin, held_histogram[bin], histogram[bin]));
        break;
      end
  endfunction

  function void expect_reset_results(input string what);
    logic [13:0] zeros [17];
    foreach (zeros[bin])
      zeros[bin] = '0;
    expect_held(5'd0, zeros, what);
  endfunction

  // The first beat after a run reads STATUS, then the results are read.
  task status_after_run(input bit expected, input string what);
    int     serial;
    longint low;
    longint high;

    wait_bist_done();
    track_clear();
    if (model.build_end_range(serial, low, high))
      error($sformatf("after the run the build may have ended at %0d to %0d, so its results are unknown", low, high));
    read_abandoned(expected, what);
    read_held();
  endtask

  // Calibration, then the results that each abandon must leave in place
  task abandoned_setup();
    abandon_setup();
    calibrate();
    read_held();
    keep_held();
    read_abandoned(0, "after the calibration build");
  endtask

  // The build of a frame at levels up to 'high' is abandoned 'offset' cycles after its trigger. The
  // STATUS reads up to the request cycle show the bit as it was before the run.
  task abandon_build(input int high, input longint offset, input string stage, input int position, input bit earlier);
    longint     at_edge;
    logic [7:0] first;

    send_frame(high);
    check_results_differ();
    at_edge = watch_trigger + offset;
    first = next_tag;
    abandon_at(at_edge);
    check_aim(at_edge, stage, position);
    status_after_run(1, $sformatf("first read after the run that abandoned the build in %s", stage));
    expect_reads(first, 5, earlier, DRIVE_NEVER, "read up to the request cycle of the abandon");
    expect_held(kept_hot_bin, kept_histogram, "after the abandon");
    watching = 0;
  endtask

  // A build that runs to its end and clears the bit, with STATUS read in each cycle from four before
  // its end to three after it. The reads before the end show the bit set and the build busy.
  task clear_build(input int high);
    longint      end_edge;
    logic [7:0]  first;
    logic [63:0] reply;

    send_frame(high);
    keep_frame();
    watching = 0;
    read_abandoned(1, "read while the build runs");
    end_edge = watch_trigger + calibration_end;
    read_status_span(end_edge - 4, end_edge + 3, first);
    idle(REPLY_DELAY + 1);
    expect_reads(first, 8, 1, end_edge, "read around the end of the build");
    for (int index = 0; index < 8; index++)
      if (reply_log.exists(int'(first + 8'(index)))) begin
        reply = reply_log[int'(first + 8'(index))];
        if (reply[32 + 3] != (index < 4))
          error($sformatf("STATUS %h read at cycle %0d shows build busy at %0d", reply[63:32],
                          end_edge - 4 + index, reply[32 + 3]));
      end
    read_held();
    expect_held(frame_hot_bin, frame_histogram, "after the build that cleared the bit");
    keep_held();
  endtask

  // A frame at levels up to 'high' whose last ambient tile is accepted 'ahead' cycles before the request
  // cycle k+1. From 0 to 5 its build starts during the run that bist_start in cycle k requests and sets
  // the bit 7 edges after that tile; at 6 the abandon meets the build's first HISTOGRAM cycle. STATUS is
  // read in the cycles up to k+1 that the throttle of that tile leaves free.
  task abandon_early(input int high, input int ahead);
    longint     at_edge;
    logic [7:0] first;
    logic [7:0] tag;
    bit         taken;
    int         reads;

    plan_levels(high);
    repeat (7)
      send_gates(1, 0);
    send_planned_tile(1);
    while (next_tile != 63)
      send_planned_tile(0);
    while (vif.pix_ready !== 1'b1)
      idle(1);
    first = next_tag;
    if (ahead == 0) begin
      vif.bist_start = 1;
      send_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), tag);
      vif.bist_start = 0;
      at_edge = cycle + 2;
      send_planned_tile(0);
    end else begin
      vif.bist_start = (ahead == 1);
      send_planned_tile(0);
      vif.bist_start = 0;
      at_edge = cycle + ahead + 1;
      drive_stop = at_edge - 1;
      drive_bist = (ahead == 1) ? -1 : at_edge - 2;
      while (cycle < drive_stop) begin
        drive_command(command_word(OP_READ, 4'd0, REG_STATUS, '0, 8'd0), taken);
        if (taken)
          command_edge[int'(next_tag - 8'd1)] = cycle;
      end
      drive_finish();
    end
    reads = int'(8'(next_tag - first));
    if (!bist_running || bist_request != at_edge - 1)
      error($sformatf("the bench took no request for cycle %0d from bist_start", at_edge - 1));
    if (build_trigger != at_edge - 1 - ahead)
      error($sformatf("the last ambient tile was accepted at cycle %0d, meant for %0d", build_trigger, at_edge - 1 - ahead));
    start_watch();
    watch_until = at_edge;
    check_results_differ();
    if (ahead < 6)
      check_aim(at_edge, "IDLE with the build pending", ahead + 1);
    else
      check_aim(at_edge, "HISTOGRAM", 1);
    status_after_run(1, $sformatf("first read after the run that abandoned the build triggered %0d cycles before its request cycle", ahead));
    $display("NOTE %0d STATUS reads up to the request cycle", reads);
    expect_reads(first, reads, 0, DRIVE_NEVER, "read up to the request cycle of an early abandon");
    expect_held(kept_hot_bin, kept_histogram, "after an early abandon");
    watching = 0;
  endtask

  // Early in the build: its first HISTOGRAM cycle, whose trigger came in cycle k-5, then builds triggered
  // in each cycle from k-4 to k+1. A build that runs to its end clears the bit before each.
  task run_abandoned_early();
    abandoned_setup();
    for (int ahead = 6; ahead >= 0; ahead--) begin
      if (ahead < 6)
        clear_build((ahead % 2 == 0) ? 100 : 63);
      abandon_early(254, ahead);
    end
    idle(20);
  endtask

  // In the last cycle that can be abandoned: bist_start in cycle k, the build would end in cycle k+2
  task run_abandoned_last();
    abandoned_setup();
    abandon_build(254, calibration_end, "RESULTS", -1, 0);
    idle(20);
  endtask

  // Two builds that run to their end clear the bit, each after an abandon. The second has HOT_BIN read
  // in the cycle before its end and in the cycle of its end, and STATUS around them.
  task run_abandoned_cleared();
    longint     end_edge;
    logic [7:0] first;

    abandoned_setup();
    abandon_build(254, (calibration[2] + calibration[3]) / 2 - READ_SEEN, "MAP", 0, 0);
    clear_build(100);
    read_abandoned(0, "read after the build that cleared the bit");

    abandon_build(254, (calibration[0] + calibration[1]) / 2 - READ_SEEN, "HISTOGRAM", 0, 0);
    send_frame(63);
    keep_frame();
    watching = 0;
    if (frame_hot_bin == kept_hot_bin)
      error($sformatf("the build's hot bin %0d equals the one in place", frame_hot_bin));
    end_edge = watch_trigger + calibration_end;
    wait_cycles_until(end_edge - 3);
    first = next_tag;
    request_register(REG_STATUS);
    request_register(REG_HOT_BIN);
    request_register(REG_HOT_BIN);
    request_register(REG_STATUS);
    if (cycle != end_edge + 1)
      error($sformatf("the reads around the end at cycle %0d ended at cycle %0d", end_edge, cycle));
    idle(REPLY_DELAY + 1);
    expect_abandoned(first, 1, "read in the cycle two before the end of the build");
    expect_abandoned(first + 8'd3, 0, "read in the cycle after the end of the build");
    if (!reply_log.exists(int'(first + 8'd1)) || reply_log[int'(first + 8'd1)][36:32] != kept_hot_bin)
      error($sformatf("HOT_BIN read in the cycle before the end of the build is not the previous %0d", kept_hot_bin));
    if (!reply_log.exists(int'(first + 8'd2)) || reply_log[int'(first + 8'd2)][36:32] != frame_hot_bin)
      error($sformatf("HOT_BIN read in the cycle of the end of the build is not the new %0d", frame_hot_bin));
    read_held();
    expect_held(frame_hot_bin, frame_histogram, "after the second build that cleared the bit");
    read_abandoned(0, "read after the second build that cleared the bit");
    idle(20);
  endtask

  // After an abandon, bist_start in cycle k where the build ends in cycle k+1: the build is complete and
  // clears the bit at its end, which the STATUS read in cycle k+1 already shows.
  task run_abandoned_then_k1();
    longint     at_edge;
    longint     end_edge;
    logic [7:0] first;

    abandoned_setup();
    abandon_build(254, calibration[1] - READ_SEEN + COUNT_CYCLES + 1 + 4, "SUMS", 5, 0);
    send_frame(100);
    keep_frame();
    check_results_differ();
    end_edge = watch_trigger + calibration_end;
    at_edge = end_edge + 1;
    first = next_tag;
    abandon_at(at_edge);
    check_aim(at_edge, "IDLE after the build ended", 1);
    status_after_run(0, "first read after the run requested in the cycle before the end of the build");
    expect_reads(first, 5, 1, end_edge, "read up to the request cycle, which is the end of the build");
    expect_held(frame_hot_bin, frame_histogram, "after the build that ended in the request cycle");
    watching = 0;
    idle(20);
  endtask

  // Reset after an abandon, and reset in mid-traffic while a build runs with the bit set. The first beat
  // after each reset reads STATUS.
  task run_abandoned_reset();
    abandoned_setup();
    abandon_build(254, (calibration[0] + calibration[1]) / 2 - READ_SEEN, "HISTOGRAM", 0, 0);
    apply_reset(2);
    read_abandoned(0, "first read after the reset");
    read_held();
    expect_reset_results("after the reset");
    keep_held();

    write_register(REG_HOT_LIMIT, 0);
    abandon_build(254, (calibration[2] + calibration[3]) / 2 - READ_SEEN, "MAP", 0, 0);
    send_frame(100);
    watching = 0;
    while (cycle < watch_trigger + 300)
      send_planned_tile(0);
    read_abandoned(1, "read while the build runs with tiles");
    while (cycle < watch_trigger + 700)
      send_planned_tile(0);
    apply_reset(2);
    read_abandoned(0, "first read after the reset in the build");
    read_held();
    expect_reset_results("after the reset in the build");
    write_register(REG_HOT_LIMIT, 0);
    next_build(63);
    read_abandoned(0, "read after the build that follows the reset");
    idle(20);
  endtask

  // A second run with no build running or pending, and then two runs back to back, keep the bit set.
  // After a build has cleared it, a run with no build keeps it cleared.
  task run_abandoned_bist_idle();
    logic [7:0] first;

    abandoned_setup();
    abandon_build(254, (calibration[2] + calibration[3]) / 2 - READ_SEEN, "MAP", 0, 0);
    idle(40);
    first = next_tag;
    abandon_at(cycle + 8);
    status_after_run(1, "first read after a run with no build");
    expect_reads(first, 5, 1, DRIVE_NEVER, "read up to the request cycle of the run with no build");
    expect_held(kept_hot_bin, kept_histogram, "after a run with no build");

    // bist_start held across the end of a run requests the next one in the cycle in which bist_done rises
    request_bist();
    idle(3000);
    vif.bist_start = 1;
    wait_bist_done();
    idle(2);
    vif.bist_start = 0;
    if (!bist_running || bist_request != bist_end_edge)
      error("bist_start held across the end of a run did not request another in the cycle in which bist_done rose");
    status_after_run(1, "first read after two runs back to back with no build");
    expect_held(kept_hot_bin, kept_histogram, "after two runs back to back with no build");

    // Once a build has cleared the bit, a run with no build leaves it at 0
    clear_build(100);
    idle(40);
    first = next_tag;
    abandon_at(cycle + 8);
    status_after_run(0, "first read after a run with no build, with the bit cleared");
    expect_reads(first, 5, 0, DRIVE_NEVER, "read up to the request cycle of the run with the bit cleared");
    expect_held(kept_hot_bin, kept_histogram, "after a run with no build, with the bit cleared");
    idle(20);
  endtask

  // MAP PAGES
  // Frames of eight whole subframes of 4x4 tiles at one tile per cycle, with ambient gate 15. The last
  // ambient tile of a frame is tile 1023 of its last subframe, so the build ends while the tiles of
  // gates 16 to 31 or the cycles after them pass. A build with the same traffic after its trigger ends
  // as the calibration build did, which lets a beat be placed in the cycle after the end.
  localparam int PAGE_GATE = 15;
  localparam int PAGE_HOT_LIMIT = 40;
  localparam int BOUNDARY_TILES = 40;         // tiles without pix_sof after a subframe's last tile
  localparam int READY_SPAN = 24;             // cycles after the end in which pix_ready is reported
  localparam int REFETCH_CYCLES = 4;          // pix_ready 0 from the first cycle of the swap pending

  longint page_end_offset;                    // from the last ambient tile to the end of the calibration build
  longint page_end;                           // end cycle of the build under test
  bit     ready_seen [longint];               // pix_ready by cycle, around that end

  task page_setup();
    find_macros();
    pbc_tb_pkg::counting = 1;
    write_register(REG_AMBIENT_GATE, PAGE_GATE);
    write_register(REG_FRAME_LENGTH, 0);
    write_register(REG_HOT_LIMIT, PAGE_HOT_LIMIT);
    foreach (bin_table[index])
      bin_table[index] = 8'h01;
    write_bin_table();
    write_register(REG_CONTROL, 32'd1);
  endtask

  // Words 0 to 127 of every map macro, random or all 'data'
  task write_pages(input bit random_words, input logic [31:0] data);
    for (int word = 0; word < 128; word++)
      for (int slice = 0; slice < 4; slice++)
        write_memory(slice, word, random_words ? $urandom : data);
  endtask

  // Ambient counts of 0 to 15, and 'high' in about one pixel of eight
  function void plan_spots(input int high);
    for (int row = 0; row < 64; row++)
      for (int column = 0; column < 128; column++)
        plan[row][column] = ($urandom_range(0, 7) == 0) ? 8'(high) : 8'($urandom_range(0, 15));
  endfunction

  // A frame up to 'left' tiles before the end of its last subframe
  task page_frame(input int left);
    repeat (7)
      send_subframe();
    send_planned_tile(1);
    for (int index = 1; index < TILES_PER_SUBFRAME - left; index++)
      send_planned_tile(0);
    if (build_trigger < 0)
      error("the frame's last ambient tile triggered no map build");
  endtask

  function string offset_text(input longint at_edge);
    if (at_edge == page_end)
      return "e";
    if (at_edge > page_end)
      return $sformatf("e+%0d", at_edge - page_end);
    return $sformatf("e-%0d", page_end - at_edge);
  endfunction

  // HOT_BIN read in every cycle until the replies give the end of the build
  task find_end(output longint end_edge);
    int     serial;
    longint low;
    longint high;
    for (int poll = 0; poll < BUILD_LONGEST; poll++) begin
      void'(model.build_end_range(serial, low, high));
      if (low == high)
        break;
      request_register(REG_HOT_BIN);
    end
    idle(REPLY_DELAY + 1);
    void'(model.build_end_range(serial, low, high));
    if (low != high)
      error($sformatf("HOT_BIN reads left the end of the build between %0d and %0d", low, high));
    end_edge = low;
  endtask

  // A frame whose build runs to its end, with the traffic of the frame under test up to that end
  task page_calibrate(input int left);
    longint end_edge;
    plan_spots(100);
    page_frame(left);
    check_results_differ();
    find_end(end_edge);
    page_end_offset = end_edge - build_trigger;
    $display("NOTE calibration build: end in cycle %0d, %0d cycles after the last ambient tile", end_edge,
             page_end_offset);
    wait_build_done();
  endtask

  // The model takes the calibrated end, which the reads around it must then confirm.
  task pin_end();
    int     serial;
    longint low;
    longint high;
    page_end = build_trigger + page_end_offset;
    void'(model.build_end_range(serial, low, high));
    if (!model.observe_end(serial, page_end, page_end))
      error($sformatf("the calibrated end in cycle %0d lies outside the model's range %0d to %0d", page_end, low, high));
    $display("NOTE build under test: end in cycle %0d, %0d cycles after the last ambient tile in cycle %0d", page_end,
             page_end_offset, build_trigger);
  endtask

  // Records pix_ready up to READY_SPAN cycles after the end, and reports it then. With 'refetch' the
  // next tile expected at the end is the first of a subframe, so pix_ready must be 0 in exactly the
  // REFETCH_CYCLES cycles from e+1.
  task watch_ready(input string what, input bit refetch);
    ready_seen.delete();
    fork
      begin
        while (cycle < page_end + READY_SPAN + 1) begin
          @(negedge vif.clk);
          ready_seen[cycle] = pix_ready;
        end
        report_ready(what);
        if (refetch)
          for (longint at_edge = page_end - 3; at_edge <= page_end + READY_SPAN; at_edge++)
            if (ready_seen.exists(at_edge)
                && ready_seen[at_edge] == (at_edge > page_end && at_edge <= page_end + REFETCH_CYCLES)) begin
              error($sformatf("pix_ready %0d in cycle %s, expected 0 in e+1 to e+%0d alone", ready_seen[at_edge],
                              offset_text(at_edge), REFETCH_CYCLES));
              break;
            end
      end
    join_none
  endtask

  function void report_ready(input string what);
    string  text;
    longint first;
    text = "";
    first = -1;
    for (longint at_edge = page_end - 3; at_edge <= page_end + READY_SPAN + 1; at_edge++)
      if (ready_seen.exists(at_edge) && !ready_seen[at_edge]) begin
        if (first < 0)
          first = at_edge;
      end else if (first >= 0) begin
        text = {text, $sformatf(" %s to %s", offset_text(first), offset_text(at_edge - 1))};
        first = -1;
      end
    $display("NOTE %s: pix_ready 0 in cycles%s", what, (text == "") ? " none" : text);
  endfunction

  // HOT_BIN read in every cycle from the last tile on, as in the calibration frame. With 'status' the
  // last two reads, in cycles e-1 and e, are STATUS reads. Returns the tag of the read in cycle e-2.
  task reads_to_end(input bit status, output logic [7:0] first);
    while (cycle < page_end - 3)
      request_register(REG_HOT_BIN);
    first = next_tag;
    request_register(REG_HOT_BIN);
    request_register(status ? REG_STATUS : REG_HOT_BIN);
    request_register(status ? REG_STATUS : REG_HOT_BIN);
    if (cycle != page_end)
      error($sformatf("the read meant for the end cycle %0d was accepted in cycle %0d", page_end, cycle));
  endtask

  function logic [127:0] page_mask(input int tile, input bit valid, input int page);
    logic [127:0] mask;
    for (int slice = 0; slice < 4; slice++)
      mask[32*slice +: 32] = valid ? model.memory(slice, 64 * page + tile) : '1;
    return mask;
  endfunction

  // A tile can only show which page it took where the two give it different enables.
  function void check_pages_differ(input int tile, input bit old_valid, input int old_page, input int new_page,
                                   input string what);
    if (page_mask(tile, old_valid, old_page) === page_mask(tile, 1, new_page))
      error($sformatf("%s: both pages give tile %0d the same enables", what, tile));
  endfunction

  // The tiles left of the last subframe and the next subframe's first tile, offered from the cycle after
  // the end on, then the rest of that subframe. With 'steady' every tile after the first of the new
  // subframe must be accepted in the cycle after the one before it.
  task page_boundary(input int left, input bit steady);
    longint start;
    for (int index = 0; index < left; index++) begin
      send_planned_tile(0);
      $display("NOTE tile %0d of the last subframe accepted in cycle %s", TILES_PER_SUBFRAME - left + index,
               offset_text(cycle));
    end
    offer(planned_tile(1), 1, 0);
    count_tile(1);
    $display("NOTE first tile of the next subframe accepted in cycle %s", offset_text(cycle));
    check_pages_differ(0, 1, 1 - model.active_page, model.active_page, "first tile after the swap");
    for (int index = 1; index < TILES_PER_SUBFRAME; index++) begin
      start = cycle;
      send_planned_tile(0);
      if (steady && cycle != start + 1)
        error($sformatf("pix_ready 0 in cycles %s to %s, %0d tiles into the subframe after the swap",
                        offset_text(start + 1), offset_text(cycle - 1), index));
    end
  endtask

  // A calibration frame, then a frame whose build ends in cycle e, found from the calibration. 'status'
  // reads STATUS in cycles e-1 and e, the others offer the next subframe's first tile from cycle e+1 on,
  // after 'left' tiles of the last subframe. 'steady' also holds pix_ready to 1 through that subframe.
  task run_swap(input string aim);
    logic [7:0]  first;
    logic [4:0]  old_hot_bin;
    logic [63:0] reply;
    int          left;
    bit          status;

    status = aim == "status";
    left = (aim == "one_left") ? 1 : (aim == "two_left") ? 2 : 0;
    page_setup();
    page_calibrate(left);
    plan_spots(255);
    page_frame(left);
    check_results_differ();
    old_hot_bin = model.hot_bin;
    pin_end();
    watch_ready((left == 0) ? "next tile the first of a subframe"
                            : $sformatf("next tile %0d before the subframe's end", left), left == 0);
    reads_to_end(status, first);
    if (status) begin
      idle(REPLY_DELAY + 1);
      for (int index = 0; index < 3; index++) begin
        if (!reply_log.exists(int'(first + 8'(index)))) begin
          error($sformatf("no reply to the read in cycle %s", offset_text(page_end - 2 + index)));
          continue;
        end
        reply = reply_log[int'(first + 8'(index))];
        if (index == 0 && reply[36:32] != old_hot_bin)
          error($sformatf("HOT_BIN %0d read in cycle e-2, expected the earlier %0d", reply[36:32], old_hot_bin));
        if (index > 0 && (reply[32 + 2] != (index == 2) || reply[32 + 3] != (index == 1)))
          error($sformatf("STATUS %h read in cycle %s, expected swap pending %0d and build busy %0d", reply[63:32],
                          offset_text(page_end - 2 + index), index == 2, index == 1));
      end
      read_held();
      if (held_hot_bin != model.hot_bin || held_hot_bin == old_hot_bin)
        error($sformatf("HOT_BIN %0d after the build, expected %0d", held_hot_bin, model.hot_bin));
    end
    page_boundary(left, aim != "sof" && !status);
    idle(20);
  endtask

  // After a subframe's last tile the build ends in idle cycles, then tiles without pix_sof wrap to gate 0
  // tile 0 of the same subframe and must keep the active page. With 'write' word 0 of the active page is
  // written in every slice just before them.
  task boundary_tiles(input bit write, input string what);
    logic [31:0] status;
    longint      written;
    idle(BUILD_LONGEST);
    read_register(REG_STATUS, status);
    if (!status[2] || status[3])
      error($sformatf("%s: STATUS %h after the idle cycles, expected the swap pending and no build", what, status));
    if (write)
      for (int slice = 0; slice < 4; slice++)
        write_memory(slice, 64 * model.active_page, random_map_word());
    written = cycle;
    check_pages_differ(0, model.map_valid, model.active_page, 1 - model.active_page, what);
    send_planned_tile(0);
    $display("NOTE %s: first tile accepted %0d cycles after the last command", what, cycle - written);
    repeat (BOUNDARY_TILES - 1)
      send_planned_tile(0);
  endtask

  // 'invalid' has no map valid before the swap, 'old_page' a map from the frame before, 'write' that
  // map with word 0 rewritten.
  task run_boundary(input string aim);
    page_setup();
    write_pages(1, '0);
    plan_spots(255);
    if (aim != "invalid") begin
      page_frame(0);
      wait_build_done();
      plan_spots(255);
    end
    page_frame(0);
    boundary_tiles(aim == "write", $sformatf("tiles without pix_sof, %s", aim));
    idle(20);
  endtask

  // The hot pixels lie outside tiles 0 to 23, whose words the misplaced pix_sof tiles below may take
  // from the fetches ahead of them.
  function void plan_hot_column();
    plan_levels(15);
    for (int tile = 40; tile < 44; tile++)
      for (int row = 0; row < 8; row++)
        plan[8 * (tile / 8) + row][16 * (tile % 8)] = 8'd200;
  endfunction

  // The last subframe of a frame runs on without pix_sof through the ambient gate again, with the swap
  // pending, and must start no build. Misplaced pix_sof tiles follow, then the active page is read back.
  task run_wrap_last_subframe();
    logic [31:0] status;
    logic [7:0]  tags [256];
    logic [31:0] data;
    logic [31:0] expected;
    int          writes_first;
    longint      wrap_end;
    int          page;
    int          disabled;
    int          row;
    int          column;

    page_setup();
    write_pages(0, 32'h0F0F_0F0F);
    plan_hot_column();
    page_frame(0);
    for (int index = 0; index < 1032; index++) begin
      send_planned_tile(0);
      if (index == 64 * PAGE_GATE + 63)
        wrap_end = cycle;
    end
    if (next_gate != 16 || next_tile != 8)
      error($sformatf("the wrapped subframe stopped at gate %0d tile %0d", next_gate, next_tile));
    read_register(REG_STATUS, status);
    if (!status[2] || status[3])
      error($sformatf("STATUS %h after the wrapped frame end, expected the swap pending and no build", status));
    writes_first = map_writes();

    // Misplaced pix_sof, then STATUS until no build is busy
    send_planned_tile(1);
    repeat (3)
      send_planned_tile(0);
    for (int poll = 0; poll < 200; poll++) begin
      read_register(REG_STATUS, status);
      if (!status[3])
        break;
    end
    if (status[3])
      error("a map build was still busy 2,000 cycles after the misplaced pix_sof");
    send_planned_tile(1);
    repeat (63)
      send_planned_tile(0);

    // The active page must hold the first build's map: the 32 hot pixels disabled
    read_register(REG_STATUS, status);
    if (status[2:0] != 3'b011 && status[2:0] != 3'b001)
      error($sformatf("STATUS %h at the end, expected the map valid and no swap pending", status));
    page = int'(status[1]);
    for (int index = 0; index < 256; index++)
      send_command(command_word(OP_MEMORY_READ, 4'(index % 4), 64 * page + index / 4, '0, 8'd0), tags[index]);
    idle(REPLY_DELAY + 1);
    disabled = 0;
    for (int index = 0; index < 256; index++) begin
      if (!reply_log.exists(int'(tags[index]))) begin
        error($sformatf("no reply to the read of M%0d word %0d", index % 4, 64 * page + index / 4));
        continue;
      end
      data = reply_log[int'(tags[index])][63:32];
      expected = '1;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        row = 8 * ((index / 4) / 8) + bit_index % 8;
        column = 16 * ((index / 4) % 8) + 4 * (index % 4) + bit_index / 8;
        if (plan[row][column] == 8'd200)
          expected[bit_index] = 1'b0;
      end
      disabled += 32 - $countones(data);
      if (data !== expected)
        error($sformatf("M%0d word %0d of the active page %0d reads %h, the first build's map is %h", index % 4,
                        64 * page + index / 4, page, data, expected));
    end
    $display("NOTE active page %0d: %0d pixels disabled", page, disabled);
    if (disabled > PAGE_HOT_LIMIT)
      error($sformatf("the active page disables %0d pixels, more than HOT_LIMIT %0d", disabled, PAGE_HOT_LIMIT));

    // No map write at all, up to the latest end of a build that the wrapped frame end might have started
    wait_cycles_until(wrap_end + BUILD_DELAY + BUILD_LONGEST + WINDOW_MARGIN);
    if (map_writes() != writes_first)
      error($sformatf("%0d map writes after the first build had ended", map_writes() - writes_first));
    idle(20);
  endtask

  // ENTRY POINT
  task run();
    vif.rst_n = 1;
    vif.pix_valid = 0;
    vif.pix_data = '0;
    vif.pix_sof = 0;
    vif.pix_cmd = 0;
    vif.bist_start = 0;
    vif.test_mode = 0;
    release_delay = 2;
    cycle = 0;
    judging = 0;
    accepted = 0;
    in_reset = 0;
    errors = 0;
    model = null;
    next_tag = 8'd1;
    max_latency = 0;
    subframe_longest = 0;
    subframes_measured = 0;
    subframe_tiles = 0;
    ready_after_release_max = 0;
    bist_fail_expected = 0;
    bist_start_taken = 0;
    bist_runs_ended = 0;
    ambiguity_reported = 0;
    command_noise = 0;
    stall_noise = 0;
    watching = 0;
    pbc_tb_pkg::stuck_enable = 0;
    track_reset();

    period_ns = 9.042;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycle_limit = 500_000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($urandom(seed));
    $display("NOTE run %s, seed %0d", test_name, seed);

    #(period_ns / 4.0);
    apply_reset(4);
    identify();
    case (test_name)
      "workload": run_workload();
      "modes": run_modes();
      "packets": run_packets();
      "frame_gate0": run_frames(0, 50, 0, 0);
      "frame_gate14": run_frames(14, 82, 0, 0);
      "frame_gate31": run_frames(31, 400, 1, 1);
      "saturation": run_saturation();
      "first_frame": run_first_frame();
      "bist": run_bist();
      "resets": run_resets();
      "gaps": run_gaps();
      "map_rules": run_map_rules();
      "abandon_idle": run_abandon_idle();
      "abandon_histogram": run_abandon("histogram");
      "abandon_count": run_abandon("count");
      "abandon_sums": run_abandon("sums");
      "abandon_map": run_abandon("map");
      "abandon_finish": run_abandon("finish");
      "abandon_results_first": run_abandon("results_first");
      "abandon_results": run_abandon("results");
      "abandon_results_last": run_abandon("results_last");
      "abandon_end": run_abandon_end();
      "abandon_reset": run_abandon_reset();
      "abandon_reads": run_abandon_reads();
      "stretch_histogram": run_stretch_abandon("histogram");
      "stretch_map": run_stretch_abandon("map");
      "stretch_results": run_stretch_abandon("results");
      "stretch_end": run_stretch_abandon("end");
      "stretch_reads": run_stretch_reads();
      "abandoned_early": run_abandoned_early();
      "abandoned_last": run_abandoned_last();
      "abandoned_cleared": run_abandoned_cleared();
      "abandoned_then_k1": run_abandoned_then_k1();
      "abandoned_reset": run_abandoned_reset();
      "abandoned_bist_idle": run_abandoned_bist_idle();
      "swap_status": run_swap("status");
      "swap_sof": run_swap("sof");
      "swap_ready": run_swap("ready");
      "swap_ready_one_left": run_swap("one_left");
      "swap_ready_two_left": run_swap("two_left");
      "boundary_no_sof": run_boundary("invalid");
      "boundary_old_page": run_boundary("old_page");
      "boundary_write": run_boundary("write");
      "wrap_last_subframe": run_wrap_last_subframe();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    idle(LATENCY_LIMIT + 4);
    finish_run();
  endtask
endclass

module pbc_tb;

  pbc_tb_drive drive ();
  pbc_bench    bench;
  real         period_ns;

  logic          mp_valid;
  logic          mp_status;
  logic [383:0]  mp_count;
  logic [31:0]   mp_lane_valid;
  logic [31:0]   mp_sat;
  logic [15:0]   mp_tag;
  logic [23:0]   scan_out;
  logic          bist_done;
  logic          bist_fail;

  pbc dut (
    .clk           (drive.clk),
    .rst_n         (drive.rst_n),
    .pix_valid     (drive.pix_valid),
    .pix_ready     (drive.pix_ready),
    .pix_data      (drive.pix_data),
    .pix_sof       (drive.pix_sof),
    .pix_cmd       (drive.pix_cmd),
    .mp_valid      (mp_valid),
    .mp_status     (mp_status),
    .mp_count      (mp_count),
    .mp_lane_valid (mp_lane_valid),
    .mp_sat        (mp_sat),
    .mp_tag        (mp_tag),
    .scan_en       (1'b0),
    .test_mode     (drive.test_mode),
    .scan_in       (24'b0),
    .scan_out      (scan_out),
    .bist_start    (drive.bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CLOCK
  initial begin
    period_ns = 9.042;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive.clk = 0;
    forever #(period_ns / 2.0) drive.clk = !drive.clk;
  end

  // MONITOR
  always @(posedge drive.clk)
    if (bench != null)
      bench.sample_edge(drive.rst_n, drive.pix_valid, drive.pix_ready, drive.pix_data, drive.pix_sof, drive.pix_cmd,
                        mp_valid, mp_status, mp_count, mp_lane_valid, mp_sat, mp_tag, drive.bist_start,
                        bist_done, bist_fail);

  // STIMULUS
  initial begin
    bench = new();
    bench.vif = drive;
    bench.run();
  end

endmodule
