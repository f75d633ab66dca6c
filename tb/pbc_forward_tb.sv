`timescale 1ns/1ps
import pbc_model_pkg::*;

module pbc_forward_tb;

  // LIMITS FROM THE INTERFACE NOTE
  localparam int REPLY_DELAY = 9;
  localparam int LATENCY_LIMIT = 12;
  localparam int FORWARD_SLOTS = 3;

  // REGISTERS AND OPCODES
  localparam int REG_ID = 'h00;
  localparam int REG_AMBIENT_GATE = 'h02;
  localparam int REG_FRAME_LENGTH = 'h03;
  localparam int REG_GAIN_SET = 'h08;
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_MEMORY_WRITE = 4'd3;
  localparam logic [3:0] OP_MEMORY_READ = 4'd4;
  localparam int FIRST_ACCUMULATOR = 4;       // memory field of A0

  // A frame of 2,048 subframes keeps every map build out of the run.
  localparam logic [31:0] LONGEST_FRAME = 32'd255;

  // PORTS
  logic          clk;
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
  logic [23:0]   scan_out;
  logic          bist_done;
  logic          bist_fail;

  pbc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_cmd       (pix_cmd),
    .mp_valid      (mp_valid),
    .mp_status     (mp_status),
    .mp_count      (mp_count),
    .mp_lane_valid (mp_lane_valid),
    .mp_sat        (mp_sat),
    .mp_tag        (mp_tag),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'b0),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 9.042;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // EXPECTED OUTPUT
  typedef struct {
    longint          accepted;
    pbc_macropixel_t pixel;
  } expected_pixel_t;

  typedef struct {
    longint      due;
    logic [63:0] value;
    logic [63:0] mask;
  } expected_reply_t;

  pbc_model        model;
  expected_pixel_t pixels_in_flight[$];
  expected_reply_t replies_in_flight[$];
  logic [63:0]     reply_log[int];

  // MONITOR STATE
  longint cycle;
  longint cycle_limit;
  bit     judging;
  bit     accepted;
  int     reset_edges;
  int     errors;
  longint first_error;
  bit     ambiguity_reported;
  int     tiles_accepted;
  int     commands_accepted;
  int     replies_checked;
  int     beats;
  int     max_latency;

  // FORWARD BOOKKEEPING
  // The driver names the accumulator word of each ambient tile it offers, and the monitor
  // counts, per macro, the newest command write to that word in the three slots before.
  int     offer_word;
  bit     offer_replace;
  longint last_write [8][512];
  int     forwards [2][8][FORWARD_SLOTS + 1];   // [replace][macro][distance]
  int     shadowed;

  // ERRORS
  // A run ends 200 cycles after its first error.
  function automatic void error(input string text);
    if (errors == 0)
      first_error = cycle;
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 10)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note_model();
    if (model != null && model.ambiguous() && !ambiguity_reported) begin
      ambiguity_reported = 1;
      error($sformatf("stimulus entered a window the model leaves open: %s", model.last_ambiguity()));
    end
  endfunction

  function automatic int macropixels_of(input int mode);
    case (mode)
      0: return 32;
      1: return 8;
      2: return 4;
      3: return 2;
      default: return 1;
    endcase
  endfunction

  // ACCEPTED BEATS
  function automatic void accept_tile();
    pbc_macropixel_t expected[$];
    expected_pixel_t record;
    int              distance;
    int              newest;

    model.tile(pix_data, pix_sof, cycle, expected);
    note_model();
    tiles_accepted++;
    if (expected.size() == 0)
      error("the model returned no macropixels for a tile");
    foreach (expected[index]) begin
      record.accepted = cycle;
      record.pixel = expected[index];
      pixels_in_flight.push_back(record);
    end

    if (offer_word >= 0)
      for (int macro = 0; macro < 8; macro++) begin
        distance = int'(cycle - last_write[macro][offer_word]);
        if (distance >= 1 && distance <= FORWARD_SLOTS)
          forwards[offer_replace][macro][distance]++;
      end
  endfunction

  function automatic void accept_command();
    expected_reply_t reply;
    logic [63:0]     command;
    int              macro;
    int              word;

    command = pix_data[63:0];
    commands_accepted++;
    reply.due = cycle + REPLY_DELAY;
    if (model == null) begin
      // Only the ID read comes before the model exists, and its unit count is not known yet.
      reply.value = {32'h5042_0000, 7'b0, command[24:16], command[15:8], command[7:4], command[3:0]};
      reply.mask = {32'hFFFF_FF00, 32'hFFFF_FFFF};
    end else begin
      model.command(command, cycle, reply.value);
      reply.mask = model.last_reply_mask();
      note_model();
    end
    replies_in_flight.push_back(reply);

    if (command[3:0] == OP_MEMORY_WRITE && command[7:4] >= FIRST_ACCUMULATOR && command[7:4] < FIRST_ACCUMULATOR + 8) begin
      macro = int'(command[7:4]) - FIRST_ACCUMULATOR;
      word = int'(command[24:16]);
      if (cycle - last_write[macro][word] <= FORWARD_SLOTS)
        shadowed++;
      last_write[macro][word] = cycle;
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void check_idle_outputs();
    if (mp_status !== 1'b0 || mp_count !== '0 || mp_lane_valid !== '0 || mp_sat !== '0 || mp_tag !== '0)
      error($sformatf("outputs not 0 without mp_valid (status %b lanes %h sat %h tag %h)",
                      mp_status, mp_lane_valid, mp_sat, mp_tag));
  endfunction

  function automatic void check_reply();
    expected_reply_t reply;

    reply_log[int'(mp_count[15:8])] = mp_count[63:0];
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

  function automatic void check_beat();
    expected_pixel_t expected;
    int              mode;
    int              first;
    int              gate;
    int              per_tile;
    int              lanes;
    int              latency;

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

    for (int lane = 0; lane < lanes; lane++) begin
      if (pixels_in_flight.size() == 0) begin
        error($sformatf("beat tag %h holds more macropixels than were accepted", mp_tag));
        return;
      end
      expected = pixels_in_flight.pop_front();
      latency = int'(cycle - expected.accepted);
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        error($sformatf("gate %0d tile %0d reached the pins after %0d cycles", expected.pixel.gate, expected.pixel.tile, latency));
      if (int'(expected.pixel.gate) != gate || int'(expected.pixel.tile) != first + lane / per_tile
          || int'(expected.pixel.mode) != mode || int'(expected.pixel.index) != lane % per_tile
          || (lane == 0 && expected.pixel.sof != mp_tag[15])) begin
        error($sformatf("beat tag %h lane %0d, expected gate %0d tile %0d mode %0d macropixel %0d sof %0d",
                        mp_tag, lane, expected.pixel.gate, expected.pixel.tile, expected.pixel.mode,
                        expected.pixel.index, expected.pixel.sof));
        return;
      end
      if (mp_count[12*lane +: 12] !== expected.pixel.value || mp_sat[lane] !== expected.pixel.sat)
        error($sformatf("gate %0d tile %0d macropixel %0d (lane %0d): value %0d sat %0d, expected %0d sat %0d",
                        gate, first + lane / per_tile, lane % per_tile, lane, mp_count[12*lane +: 12], mp_sat[lane],
                        expected.pixel.value, expected.pixel.sat));
    end
  endfunction

  function automatic void check_deadlines();
    longint late;

    if (replies_in_flight.size() != 0 && replies_in_flight[0].due < cycle) begin
      error($sformatf("no reply at cycle %0d for the command accepted at %0d",
                      replies_in_flight[0].due, replies_in_flight[0].due - REPLY_DELAY));
      void'(replies_in_flight.pop_front());
    end
    if (pixels_in_flight.size() != 0 && cycle - pixels_in_flight[0].accepted > LATENCY_LIMIT) begin
      late = pixels_in_flight[0].accepted;
      error($sformatf("gate %0d tile %0d accepted at %0d has not reached the pins",
                      pixels_in_flight[0].pixel.gate, pixels_in_flight[0].pixel.tile, late));
      while (pixels_in_flight.size() != 0 && pixels_in_flight[0].accepted == late)
        void'(pixels_in_flight.pop_front());
    end
  endfunction

  // MONITOR
  function automatic void monitor_edge();
    cycle++;
    accepted = 0;
    if (!rst_n) begin
      if (!judging)
        $display("NOTE reset has acted at cycle %0d", cycle);
      judging = 1;
      reset_edges++;
      // A two-state start clears the registers behind the synchronizer at the first edge in reset.
      if (reset_edges >= 2) begin
        if (pix_ready || mp_valid || bist_done || bist_fail)
          error("pix_ready, mp_valid, bist_done or bist_fail high in reset");
        check_idle_outputs();
      end
    end else if (judging) begin
      if ($isunknown({pix_ready, mp_valid, mp_status, mp_lane_valid, mp_sat, mp_tag, mp_count, bist_done, bist_fail}))
        error("an output is unknown");
      if (bist_done || bist_fail)
        error("bist_done or bist_fail high with no BIST run");
      if (!mp_valid)
        check_idle_outputs();
      else if (mp_status)
        check_reply();
      else
        check_beat();
      check_deadlines();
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

  always @(posedge clk)
    monitor_edge();

  // RUN END
  function automatic void finish_run();
    $display("NOTE %0d tiles, %0d commands, %0d beats, %0d replies checked, latency at most %0d cycles",
             tiles_accepted, commands_accepted, beats, replies_checked, max_latency);
    for (int replace = 1; replace >= 0; replace--)
      for (int macro = 0; macro < 8; macro++)
        $display("NOTE %s gates, A%0d forwards 1, 2, 3 slots after the write: %0d %0d %0d",
                 replace ? "replacing" : "adding", macro, forwards[replace][macro][1], forwards[replace][macro][2],
                 forwards[replace][macro][3]);
    $display("NOTE %0d command writes followed an earlier write of the same word within %0d slots", shadowed, FORWARD_SLOTS);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // BASIC DRIVING
  task automatic idle(input int cycles);
    pix_valid = 0;
    pix_sof = 0;
    pix_cmd = 0;
    repeat (cycles) @(negedge clk);
  endtask

  // Offers one beat from a falling edge until it is accepted, and returns at the falling edge after.
  task automatic offer(input logic [1023:0] data, input bit sof, input bit command);
    pix_data = data;
    pix_sof = sof;
    pix_cmd = command;
    pix_valid = 1;
    do
      @(negedge clk);
    while (!accepted);
    pix_valid = 0;
    pix_sof = 0;
    pix_cmd = 0;
  endtask

  // A beat offered while pix_ready is high is accepted at the next edge, so the slots
  // between a write and its tile are exactly what the driver sends.
  task automatic wait_ready();
    while (pix_ready !== 1'b1)
      idle(1);
  endtask

  // COMMANDS
  logic [7:0] next_tag;

  function automatic logic [63:0] command_word(input logic [3:0] opcode, input int memory, input int address,
                                               input logic [31:0] data);
    return {data, 7'b0, 9'(address), 8'd0, 4'(memory), opcode};
  endfunction

  task automatic send_command(input logic [63:0] command, output logic [7:0] tag);
    logic [1023:0] beat;
    beat = '0;
    beat[63:0] = command;
    beat[15:8] = next_tag;
    tag = next_tag;
    next_tag++;
    reply_log.delete(int'(tag));
    offer(beat, 0, 1);
  endtask

  task automatic command(input logic [3:0] opcode, input int memory, input int address, input logic [31:0] data);
    logic [7:0] tag;
    send_command(command_word(opcode, memory, address, data), tag);
  endtask

  task automatic write_accumulator(input int macro, input int word, input logic [31:0] data);
    command(OP_MEMORY_WRITE, FIRST_ACCUMULATOR + macro, word, data);
  endtask

  task automatic read_accumulator(input int macro, input int word);
    command(OP_MEMORY_READ, FIRST_ACCUMULATOR + macro, word, '0);
  endtask

  task automatic identify();
    logic [7:0]  tag;
    logic [31:0] id;
    int          units;

    send_command(command_word(OP_READ, 0, REG_ID, '0), tag);
    repeat (REPLY_DELAY) @(negedge clk);
    id = reply_log.exists(int'(tag)) ? reply_log[int'(tag)][63:32] : '0;
    units = int'(id[7:0]);
    $display("NOTE ID %h, %0d normalization units", id, units);
    if (id[31:16] != 16'h5042 || units < 2 || units > 8) begin
      error($sformatf("ID register reads %h", id));
      units = 8;
    end
    model = new(units);
  endtask

  // TILE POSITION
  int ambient_gate;
  int subframe;                               // -1 before the first pix_sof
  int next_gate;
  int next_tile;
  bit start_next;                             // the next tile is sent with pix_sof
  bit phase_done [8];

  // Position of the tile 'ahead' tiles after the next one.
  function automatic void position(input int ahead, output int gate, output int tile, output int phase);
    int index;
    index = (start_next ? 0 : 64 * next_gate + next_tile) + ahead;
    gate = index / 64;
    tile = index % 64;
    phase = (start_next ? subframe + 1 : subframe) % 8;
  endfunction

  function automatic logic [1023:0] random_pixels();
    logic [1023:0] data;
    for (int word = 0; word < 32; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  task automatic send_next_tile();
    int gate;
    int tile;
    int phase;
    bit sof;

    position(0, gate, tile, phase);
    sof = start_next;
    offer_word = (gate == ambient_gate) ? 64 * phase + tile : -1;
    offer_replace = !phase_done[phase];
    offer(random_pixels(), sof, 0);
    offer_word = -1;
    if (sof)
      subframe++;
    start_next = 0;
    if (gate == ambient_gate && tile == 63)
      phase_done[phase] = 1;
    next_gate = (tile == 63) ? gate + 1 : gate;
    next_tile = (tile + 1) % 64;
  endtask

  // FORWARD CASES
  // single: one write, then distance - 1 slots of the gap kind, then the tile
  // pair: both macros of a column, the second write at the distance
  // spread: three macros of three columns at distances 3, 2 and 1
  // repeat: writes of one word at every slot from count + distance - 1 down to the distance
  // near: one address bit flipped, so that nothing may be forwarded
  typedef enum int {CASE_SINGLE, CASE_PAIR, CASE_SPREAD, CASE_REPEAT, CASE_NEAR} case_kind_t;
  typedef enum int {GAP_COMMAND, GAP_IDLE, GAP_TILE} gap_kind_t;

  typedef struct {
    case_kind_t  kind;
    int          macro;
    int          distance;
    int          count;
    int          flip;
    gap_kind_t   gap;
    logic [31:0] data;
  } forward_case_t;

  forward_case_t cases[$];

  function automatic forward_case_t new_case(input case_kind_t kind, input int macro, input int distance,
                                             input gap_kind_t gap, input logic [31:0] data);
    forward_case_t item;
    item.kind = kind;
    item.macro = macro;
    item.distance = distance;
    item.count = 1;
    item.flip = 0;
    item.gap = gap;
    item.data = data;
    return item;
  endfunction

  function automatic gap_kind_t random_gap();
    case ($urandom_range(0, 2))
      0: return GAP_COMMAND;
      1: return GAP_IDLE;
      default: return GAP_TILE;
    endcase
  endfunction

  // The two patterns hold every bit at 1 and at 0 once, with no half that can saturate.
  function automatic logic [31:0] case_data(input int variant);
    case (variant)
      0: return 32'h5A5A_A5A5;
      1: return 32'hA5A5_5A5A;
      2: return $urandom;
      default: return {8'hFF, 8'($urandom), 8'($urandom_range(0, 255) | 8'h80), 8'($urandom)};
    endcase
  endfunction

  function automatic void shuffle_cases();
    forward_case_t item;
    int            other;
    for (int index = cases.size() - 1; index > 0; index--) begin
      other = $urandom_range(0, index);
      item = cases[index];
      cases[index] = cases[other];
      cases[other] = item;
    end
  endfunction

  function automatic void plan_replacing();
    forward_case_t item;
    cases.delete();
    for (int macro = 0; macro < 8; macro++)
      for (int distance = 1; distance <= FORWARD_SLOTS; distance++)
        cases.push_back(new_case(CASE_SINGLE, macro, distance, ($urandom_range(0, 1) == 0) ? GAP_COMMAND : GAP_IDLE,
                                 case_data($urandom_range(0, 2))));

    // Throttled tiles stretch a tile gap beyond the forward, so these come on top
    for (int index = 0; index < 4; index++)
      cases.push_back(new_case(CASE_SINGLE, $urandom_range(0, 7), $urandom_range(2, FORWARD_SLOTS), GAP_TILE, $urandom));
    for (int column = 0; column < 4; column++) begin
      item = new_case(CASE_PAIR, 2 * column + $urandom_range(0, 1), $urandom_range(1, 2), GAP_COMMAND, $urandom);
      cases.push_back(item);
    end
    cases.push_back(new_case(CASE_SPREAD, 0, 1, GAP_COMMAND, $urandom));
    item = new_case(CASE_REPEAT, $urandom_range(0, 7), 1, GAP_COMMAND, $urandom);
    item.count = 3;
    cases.push_back(item);
    shuffle_cases();
  endfunction

  function automatic void plan_adding();
    forward_case_t item;
    cases.delete();
    for (int macro = 0; macro < 8; macro++)
      for (int distance = 1; distance <= FORWARD_SLOTS; distance++)
        for (int variant = 0; variant < 4; variant++)
          cases.push_back(new_case(CASE_SINGLE, macro, distance,
                                   (variant < 2) ? (($urandom_range(0, 1) == 0) ? GAP_COMMAND : GAP_IDLE) : random_gap(),
                                   case_data(variant)));

    // Odd macro first and even first in every column
    for (int macro = 0; macro < 8; macro++)
      cases.push_back(new_case(CASE_PAIR, macro, $urandom_range(1, 2), random_gap(), $urandom));
    for (int index = 0; index < 4; index++)
      cases.push_back(new_case(CASE_SPREAD, 0, 1, GAP_COMMAND, $urandom));

    // The newest write wins: three writes, two with a slot after them, two back to back
    for (int index = 0; index < 6; index++) begin
      item = new_case(CASE_REPEAT, $urandom_range(0, 7), 1 + (index % 3 == 1), GAP_COMMAND, $urandom);
      item.count = (index % 3 == 0) ? 3 : 2;
      cases.push_back(item);
    end

    // One case for each address bit
    for (int flip = 0; flip < 9; flip++) begin
      item = new_case(CASE_NEAR, $urandom_range(0, 7), $urandom_range(1, FORWARD_SLOTS), GAP_COMMAND, $urandom);
      item.flip = flip;
      cases.push_back(item);
    end
    shuffle_cases();
  endfunction

  // A known accumulator word, else the case's own word.
  task automatic read_known(input int macro, input int word);
    int other_macro;
    int other_word;
    other_macro = $urandom_range(0, 7);
    other_word = $urandom_range(0, 511);
    if (model.memory_known(FIRST_ACCUMULATOR + other_macro, other_word))
      read_accumulator(other_macro, other_word);
    else
      read_accumulator(macro, word);
  endtask

  // One slot between a write and its tile.
  task automatic gap_slot(input gap_kind_t gap, input int macro, input int word);
    case (gap)
      GAP_IDLE: idle(1);
      GAP_TILE: send_next_tile();
      default:
        case ($urandom_range(0, 6))
          0: command(OP_NOP, 0, 0, '0);
          1: command(OP_READ, 0, (($urandom_range(0, 1) == 0) ? REG_AMBIENT_GATE : REG_FRAME_LENGTH), '0);
          2: command(OP_WRITE, 0, REG_GAIN_SET + 1, {11'b0, 5'($urandom), 4'b0, 12'($urandom)});
          3: read_accumulator(macro, word);
          4: read_known(macro, word);
          5: write_accumulator(macro, word ^ (9'h1 << $urandom_range(0, 8)), $urandom);
          default: write_accumulator((macro + $urandom_range(1, 7)) % 8, word, $urandom);
        endcase
    endcase
  endtask

  task automatic run_case(input forward_case_t item);
    int gate;
    int tile;
    int phase;
    int word;
    int ahead;
    int macro;
    int columns[$];

    // Tile gaps need every tile up to the target inside the ambient gate.
    ahead = 0;
    if (item.kind == CASE_SINGLE && item.gap == GAP_TILE) begin
      ahead = item.distance - 1;
      position(ahead, gate, tile, phase);
      if (gate != ambient_gate) begin
        item.gap = GAP_COMMAND;
        ahead = 0;
      end
    end
    position(ahead, gate, tile, phase);
    word = 64 * phase + tile;
    wait_ready();

    case (item.kind)
      CASE_SINGLE: begin
        write_accumulator(item.macro, word, item.data);
        for (int slot = 1; slot < item.distance; slot++)
          gap_slot(item.gap, item.macro, word);
      end
      CASE_PAIR: begin
        write_accumulator(item.macro, word, item.data);
        write_accumulator(item.macro ^ 1, word, ~item.data ^ 32'($urandom_range(0, 255)));
        for (int slot = 1; slot < item.distance; slot++)
          gap_slot((item.gap == GAP_TILE) ? GAP_IDLE : item.gap, item.macro, word);
      end
      CASE_SPREAD: begin
        for (int column = 0; column < 4; column++)
          columns.push_back(column);
        columns.shuffle();
        for (int slot = 0; slot < FORWARD_SLOTS; slot++)
          write_accumulator(2 * columns[slot] + $urandom_range(0, 1), word, $urandom);
      end
      CASE_REPEAT: begin
        for (int index = 0; index < item.count; index++)
          write_accumulator(item.macro, word, $urandom);
        for (int slot = 1; slot < item.distance; slot++)
          gap_slot(GAP_IDLE, item.macro, word);
      end
      default: begin
        write_accumulator(item.macro, word ^ (9'h1 << item.flip), item.data);
        for (int slot = 1; slot < item.distance; slot++)
          gap_slot(GAP_IDLE, item.macro, word);
      end
    endcase
    send_next_tile();

    // The ambient write is read back at once, from the next slot on
    if ($urandom_range(0, 3) == 0) begin
      macro = (item.kind == CASE_SINGLE || item.kind == CASE_REPEAT) ? item.macro : $urandom_range(0, 7);
      if ($urandom_range(0, 1) == 0)
        idle(1);
      read_accumulator(macro, word);
    end
  endtask

  // One subframe up to the end of its ambient gate, with 'count' cases placed at random tiles
  // and the first at tile 0, whose writes come before the subframe's first ambient tile.
  task automatic run_subframe(input int count);
    int gate;
    int tile;
    int phase;
    int left;

    start_next = 1;
    position(0, gate, tile, phase);
    while (gate != ambient_gate) begin
      send_next_tile();
      position(0, gate, tile, phase);
    end
    left = count;
    while (gate == ambient_gate) begin
      if (left > 0 && cases.size() != 0 && (tile == 0 || 64 - tile <= 3 * left || $urandom_range(1, 64 - tile) <= 2 * left)) begin
        run_case(cases.pop_front());
        left--;
      end else
        send_next_tile();
      position(0, gate, tile, phase);
    end
  endtask

  // STIMULUS
  int seed;

  initial begin
    int subframes;

    rst_n = 1;
    pix_valid = 0;
    pix_data = '0;
    pix_sof = 0;
    pix_cmd = 0;
    cycle = 0;
    judging = 0;
    accepted = 0;
    reset_edges = 0;
    errors = 0;
    ambiguity_reported = 0;
    model = null;
    next_tag = 8'd1;
    offer_word = -1;
    offer_replace = 0;
    foreach (last_write[macro, word])
      last_write[macro][word] = -100;
    foreach (forwards[replace, macro, distance])
      forwards[replace][macro][distance] = 0;
    shadowed = 0;
    subframe = -1;
    next_gate = 0;
    next_tile = 0;
    start_next = 1;
    foreach (phase_done[phase])
      phase_done[phase] = 0;

    period_ns = 9.042;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycle_limit = 60_000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($urandom(seed));
    ambient_gate = $urandom_range(0, 2);
    void'($value$plusargs("gate=%d", ambient_gate));
    $display("NOTE seed %0d, ambient gate %0d", seed, ambient_gate);

    // Reset of 4 edges, released between two edges
    #(period_ns / 4.0);
    rst_n = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    #(period_ns * $urandom_range(1, 40) / 100.0);
    rst_n = 1;
    @(negedge clk);

    identify();
    command(OP_WRITE, 0, REG_FRAME_LENGTH, LONGEST_FRAME);
    command(OP_WRITE, 0, REG_AMBIENT_GATE, 32'(ambient_gate));

    // First gate of each phase: the counts replace the word
    plan_replacing();
    for (int index = 0; index < 8; index++)
      run_subframe((cases.size() + 7 - index) / (8 - index));
    if (cases.size() != 0)
      error($sformatf("%0d cases did not fit into the replacing gates", cases.size()));

    // Later gates add, in every phase at least once
    plan_adding();
    subframes = 0;
    while (cases.size() != 0 || subframes < 8) begin
      run_subframe((subframes < 8) ? (cases.size() + 7 - subframes) / (8 - subframes) : cases.size());
      subframes++;
    end

    // Every word of every accumulator, after the last ambient write
    for (int macro = 0; macro < 8; macro++)
      for (int word = 0; word < 512; word++)
        read_accumulator(macro, word);
    idle(REPLY_DELAY + LATENCY_LIMIT + 4);

    for (int replace = 0; replace < 2; replace++)
      for (int macro = 0; macro < 8; macro++)
        for (int distance = 1; distance <= FORWARD_SLOTS; distance++)
          if (forwards[replace][macro][distance] == 0)
            error($sformatf("no command write to A%0d met the %s ambient read %0d slots later",
                            macro, replace ? "replacing" : "adding", distance));
    finish_run();
  end

endmodule
