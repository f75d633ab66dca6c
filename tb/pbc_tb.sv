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

  // MONITOR STATE
  longint cycle;
  bit     judging;
  bit     accepted;
  bit     in_reset;
  int     throttle_left;
  int     stall_run;
  longint release_edges;
  int     release_delay;                      // edges from the rise of rst_n to leaving reset
  longint reset_edges;                        // edges sampled with rst_n low
  bit     waiting_ready;
  longint ready_deadline;
  bit     bist_running;
  longint bist_request;
  longint bist_end_edge;
  bit     bist_held;
  bit     bist_fail_expected;
  bit     bist_fail_early;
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
    if (((mp_count[63:0] ^ reply.value) & reply.mask) !== '0)
      error($sformatf("reply %h, expected %h (known bits %h)", mp_count[63:0], reply.value, reply.mask));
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
    if (bist_running) begin
      if (pix_ready && cycle > bist_request)
        error("pix_ready high during BIST");
      if (bist_fail && !bist_done && !bist_fail_early) begin
        bist_fail_early = 1;
        $display("NOTE bist_fail rose %0d cycles into the BIST run", cycle - bist_request);
      end
      if (bist_done) begin
        if (cycle == bist_request + 1)
          error("bist_done still high in the cycle after a BIST request");
        else begin
          if (cycle - bist_request > BIST_LIMIT)
            error($sformatf("BIST took %0d cycles", cycle - bist_request));
          $display("NOTE BIST run of %0d cycles", cycle - bist_request);
          bist_running = 0;
          bist_held = 1;
          bist_end_edge = cycle;
          if (bist_fail != bist_fail_expected)
            error($sformatf("bist_fail %0d at the end of BIST, expected %0d", bist_fail, bist_fail_expected));
          bist_fail_held = bist_fail;
          if (model != null)
            model.bist_end(cycle);
          waiting_ready = 1;
          ready_deadline = cycle + READY_AFTER_BIST;
          throttle_left = 0;
        end
      end
    end else if (bist_held) begin
      if (!bist_done || bist_fail != bist_fail_held)
        error($sformatf("bist_done %0d and bist_fail %0d after the end of BIST at cycle %0d", bist_done, bist_fail, bist_end_edge));
    end else if (bist_done || bist_fail)
      error("bist_done or bist_fail high with no BIST run");

    if (bist_start && !bist_running && release_edges > release_delay) begin
      bist_running = 1;
      bist_held = 0;
      bist_fail_early = 0;
      bist_request = cycle;
      waiting_ready = 0;
    end
  endfunction

  // MONITOR
  function void monitor_edge();
    cycle++;
    accepted = 0;
    if (!rst_n) begin
      if (!judging)
        $display("NOTE reset has acted at cycle %0d", cycle);
      judging = 1;
      if (!in_reset)
        reset_edges = 0;
      reset_edges++;
      in_reset = 1;
      release_edges = 0;
      bist_running = 0;
      bist_held = 0;
      throttle_left = 0;
      waiting_ready = 0;
      // From an unknown start a two-state simulation clears a register behind a synchronizer only at
      // the first edge in reset, where the silicon clears it at once, so the outputs are judged from
      // the second edge of the reset on.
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

  function void track_tile(input longint at_edge, input int gate, input int tile);
    if (gate == gate_active && tile == 63 && frame_started && subframe == 8 * (length_active + 1) - 1)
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

  task send_planned_tile(input bit sof);
    int tile;
    int phase;
    tile = sof ? 0 : next_tile;
    if (!sof)
      phase = subframe % 8;
    else if (!frame_started || subframe == 8 * (length_active + 1) - 1)
      phase = 0;
    else
      phase = (subframe + 1) % 8;
    send_tile(with_plan(random_tile(), tile, phase), sof);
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
    start = cycle;
    do
      idle(1);
    while (!bist_held && cycle - start < 2 * BIST_LIMIT);
    if (!bist_held)
      error("BIST did not finish");
  endtask

  task request_bist();
    vif.bist_start = 1;
    @(negedge vif.clk);
    vif.bist_start = 0;
  endtask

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
    int          memory;

    find_macros();
    map_and_table(30);
    write_register(REG_GAIN_SET + 1, 32'h0006_0180);
    send_gates(0, 2);

    // A tile and a command in flight when the request comes, and a second request during the run
    offer(with_plan(random_tile(), next_tile, subframe % 8), 0, 0);
    count_tile(0);
    request_register(REG_GAIN_SET + 1);
    pbc_tb_pkg::writes.delete();
    pbc_tb_pkg::port0_reads.delete();
    pbc_tb_pkg::port1_reads.delete();
    pbc_tb_pkg::ones_written.delete();
    pbc_tb_pkg::zeros_written.delete();
    pbc_tb_pkg::counting = 1;
    request_bist();
    idle(3000);
    request_bist();
    wait_bist_done();
    pbc_tb_pkg::counting = 0;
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

    // Second run with one stuck cell, requested while a map build runs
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
    request_bist();
    wait_bist_done();
    track_clear();
    read_register(REG_BIST_RESULT, data);
    if (data != 32'(1) << memory)
      error($sformatf("BIST_RESULT %h with a stuck cell in memory %0d", data, memory));
    pbc_tb_pkg::stuck_enable = 0;

    // The abandoned build left no map: traffic, then a new map
    send_gates(0, 1);
    short_frame(0);
    wait_build_done();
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
    ambiguity_reported = 0;
    command_noise = 0;
    stall_noise = 0;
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
