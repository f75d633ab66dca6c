package pbc_model_pkg;

  typedef struct packed {
    logic [4:0]  gate;
    logic [5:0]  tile;
    logic [2:0]  mode;
    logic [4:0]  index;
    logic [11:0] value;
    logic        sat;
    logic        sof;
  } pbc_macropixel_t;

  // TIMING BOUNDS
  localparam longint BUILD_START_DELAY = 5;   // last ambient write lands this long after acceptance
  localparam longint BUILD_SHORTEST = 1030;
  localparam longint BUILD_LONGEST = 1200;
  localparam longint BUILD_COMMAND_DELAY = 2; // for each memory command accepted while a build runs
  localparam longint CYCLE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int PREFETCH_SPAN = 16;          // tiles that may use stale words after an early pix_sof
  localparam longint ABANDON_DELAY = 7;       // an abandon sets STATUS[7] no earlier than this after the build's trigger

  // REGISTER ADDRESSES
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_AMBIENT_GATE = 'h02;
  localparam int ADDRESS_FRAME_LENGTH = 'h03;
  localparam int ADDRESS_HOT_LIMIT = 'h04;
  localparam int ADDRESS_GAIN_SET = 'h08;
  localparam int ADDRESS_OFFSET_SET = 'h0C;
  localparam int ADDRESS_GAIN_TABLE = 'h20;
  localparam int ADDRESS_STATUS = 'h40;
  localparam int ADDRESS_BIST_RESULT = 'h41;
  localparam int ADDRESS_HOT_BIN = 'h42;
  localparam int ADDRESS_HISTOGRAM = 'h50;

  localparam logic [31:0] GAIN_SET_RESET = 32'h0007_0100;
  localparam logic [31:0] GAIN_SET_FIELDS = 32'h001F_0FFF;

  class pbc_model;

    // CONFIGURATION
    int norm_units;

    // REGISTERS
    bit          bin_table_valid;
    logic [4:0]  ambient_gate_pending;
    logic [4:0]  ambient_gate_active;
    logic [7:0]  frame_length_pending;
    logic [7:0]  frame_length_active;
    logic [13:0] hot_limit;
    logic [31:0] gain_set_pending[4];
    logic [31:0] gain_set_active[4];
    logic [7:0]  offset_pending[4];
    logic [7:0]  offset_active[4];
    logic [11:0] table_pending[33];           // index 1 to 32
    logic [11:0] table_active[33];
    logic [11:0] bist_result;
    bit          bist_done;
    longint      bist_requested;              // a read in the request cycle shows the run as started
    logic [4:0]  hot_bin;
    logic [13:0] histogram[17];
    bit          abandoned;                   // STATUS[7] before the edge of an abandon
    longint      abandoned_edge;              // edge at which the last abandon sets STATUS[7]

    // PAGE STATE
    bit map_valid;
    bit active_page;
    bit swap_pending;

    // COUNTERS
    int next_gate;
    int next_tile;
    bit frame_started;
    int subframe_index;
    bit phase_written[8];
    bit ambient_partial;

    // PREFETCH AFTER AN EARLY PIX_SOF
    int stale_count;
    int stale_gate;
    int stale_tile;
    bit stale_map_valid;
    bit stale_page;

    // MEMORIES
    logic [31:0] map_memory[4][256];
    bit          map_known[4][256];
    logic [31:0] accumulator_memory[8][512];
    bit          accumulator_known[8][512];

    // MAP BUILD
    bit          build_active;
    longint      build_trigger;
    longint      build_start;
    int          build_serial;
    bit          build_page;
    logic [31:0] build_words[4][64];
    logic [13:0] build_histogram[17];
    logic [4:0]  build_hot_bin;
    int          kept_macro[$];               // words a command rewrote while the build ran
    int          kept_word[$];

    // END OF THE LAST BUILD
    // The build takes its results at an edge E from end_low to end_high. Replies narrow the range.
    // HISTOGRAM and HOT_BIN may still take the build's values while results_open is set, and a
    // BIST run that abandons the build leaves E only up to results_cut.
    bit          results_open;
    longint      end_low;
    longint      end_high;
    longint      results_cut;
    longint      cut_edge;                    // edge at which the abandon sets STATUS[7] if E came after results_cut

    // REPLY CHOICES
    // A read while the build may be ending has one reply for each range of E that it allows.
    int          choice_count;
    logic [63:0] choice_value[3];
    longint      choice_low[3];
    longint      choice_high[3];

    // BOOKKEEPING
    logic [63:0] reply_mask;
    bit          ambiguity_seen;
    string       ambiguity_text;

    function new(int norm_units);
      this.norm_units = norm_units;
      ambiguity_seen = 0;
      ambiguity_text = "";
      reply_mask = '1;
      build_serial = 0;
      choice_count = 0;
      reset();
      memory_word_unknown();
    endfunction

    // RESET AND BIST

    function void reset();
      bin_table_valid = 0;
      ambient_gate_pending = '0;
      ambient_gate_active = '0;
      frame_length_pending = '0;
      frame_length_active = '0;
      hot_limit = 14'd82;
      for (int set = 0; set < 4; set++) begin
        gain_set_pending[set] = GAIN_SET_RESET;
        gain_set_active[set] = GAIN_SET_RESET;
        offset_pending[set] = '0;
        offset_active[set] = '0;
      end
      table_pending[0] = '0;
      table_active[0] = '0;
      for (int k = 1; k <= 32; k++) begin
        table_pending[k] = (k == 1) ? 12'd4095 : 12'(4096 / k);
        table_active[k] = table_pending[k];
      end
      bist_result = '0;
      bist_done = 0;
      bist_requested = CYCLE_NEVER;
      hot_bin = '0;
      foreach (histogram[b])
        histogram[b] = '0;
      clear_abandoned();
      active_page = 0;
      results_open = 0;
      clear_state();
    endfunction

    function void bist_request(longint cycle);
      bist_requested = cycle;
    endfunction

    // A BIST run abandons the build from cycle 'cycle' on, so the build has ended only if E came before it.
    // It sets STATUS[7] at that edge, or ABANDON_DELAY edges after the trigger if that is later.
    function void bist_abandon(longint cycle);
      if (!build_active)
        return;
      results_cut = cycle - 1;
      cut_edge = (build_trigger + ABANDON_DELAY > cycle) ? build_trigger + ABANDON_DELAY : cycle;
      if (end_high <= results_cut)
        apply_build();
      else if (end_low > results_cut) begin
        results_open = 0;
        set_abandoned();
      end
      build_active = 0;
    endfunction

    // BUILD ABANDONED
    // A read accepted at cycle c returns STATUS[7] of cycle c + 1, so it sees a set at edge c or earlier.
    function bit abandoned_at(longint cycle);
      return abandoned || cycle >= abandoned_edge;
    endfunction

    // An earlier abandon's edge lies before the run that calls this, so its bit is already set.
    function void set_abandoned();
      if (abandoned_edge != CYCLE_NEVER)
        abandoned = 1;
      abandoned_edge = cut_edge;
    endfunction

    function void clear_abandoned();
      abandoned = 0;
      abandoned_edge = CYCLE_NEVER;
    endfunction

    function void bist_end(longint cycle);
      if (build_active)
        note_ambiguity($sformatf("BIST ended at cycle %0d with no abandon of the map build started at %0d", cycle, build_start));
      bin_table_valid = 0;
      memory_word_unknown();
      bist_done = 1;
      bist_requested = CYCLE_NEVER;
      clear_state();
    endfunction

    function void set_bist_result(logic [11:0] result);
      bist_result = result;
    endfunction

    function void memory_word_unknown();
      foreach (map_memory[m, w]) begin
        map_memory[m][w] = 'x;
        map_known[m][w] = 0;
      end
      foreach (accumulator_memory[m, w]) begin
        accumulator_memory[m][w] = 'x;
        accumulator_known[m][w] = 0;
      end
    endfunction

    // State that both reset and the end of BIST clear.
    function void clear_state();
      map_valid = 0;
      swap_pending = 0;
      next_gate = 0;
      next_tile = 0;
      frame_started = 0;
      subframe_index = 0;
      foreach (phase_written[p])
        phase_written[p] = 0;
      ambient_partial = 0;
      stale_count = 0;
      stale_gate = 0;
      stale_tile = 0;
      stale_map_valid = 0;
      stale_page = 0;
      build_active = 0;
      kept_macro.delete();
      kept_word.delete();
    endfunction

    // AMBIGUITY

    function void note_ambiguity(string text);
      ambiguity_seen = 1;
      ambiguity_text = text;
    endfunction

    function bit ambiguous();
      return ambiguity_seen;
    endfunction

    function string last_ambiguity();
      return ambiguity_text;
    endfunction

    function void clear_ambiguity();
      ambiguity_seen = 0;
      ambiguity_text = "";
    endfunction

    // MAP BUILD TIMING

    // 0: no build, 1: build certainly pending or running, 2: build may have ended
    function int build_phase(longint cycle);
      if (!build_active)
        return 0;
      if (cycle < end_low)
        return 1;
      if (cycle <= end_high)
        return 2;
      return 0;
    endfunction

    function bit build_window(output longint earliest, output longint latest);
      earliest = end_low;
      latest = end_high;
      return build_active;
    endfunction

    function void advance(longint cycle);
      if (build_active && cycle > end_high)
        apply_build();
    endfunction

    // Range of E of the last build, and whether its results are still open
    function bit build_end_range(output int serial, output longint low, output longint high);
      serial = build_serial;
      low = end_low;
      high = end_high;
      return results_open;
    endfunction

    // A reply of a read of build 'serial' showed E from 'low' to 'high'. Returns 0 where that
    // contradicts what earlier replies and the cycles showed.
    function bit observe_end(int serial, longint low, longint high);
      if (serial != build_serial)
        return 1;
      if (low > end_low)
        end_low = low;
      if (high < end_high)
        end_high = high;
      if (end_low > end_high)
        return 0;
      if (results_open && !build_active) begin
        if (end_high <= results_cut) begin
          foreach (histogram[b])
            histogram[b] = build_histogram[b];
          hot_bin = build_hot_bin;
          clear_abandoned();
          results_open = 0;
        end else if (end_low > results_cut) begin
          set_abandoned();
          results_open = 0;
        end
      end
      return 1;
    endfunction

    function void start_build(longint cycle);
      int          samples_limit;
      int          bin_count[17];
      int          above;
      logic [15:0] value;
      int          bin;
      int          column;
      int          slice;
      bit          enabled;
      bit          unknown_seen;

      unknown_seen = 0;
      if (results_open)
        note_ambiguity($sformatf("map build at cycle %0d starts before the results of the abandoned build are known", cycle));
      build_active = 1;
      build_trigger = cycle;
      build_start = cycle + BUILD_START_DELAY;
      build_serial++;
      results_open = 1;
      end_low = build_start + BUILD_SHORTEST;
      end_high = build_start + BUILD_LONGEST;
      results_cut = CYCLE_NEVER;
      build_page = !active_page;
      kept_macro.delete();
      kept_word.delete();
      samples_limit = 255 * (int'(frame_length_active) + 1);

      // Histogram
      foreach (bin_count[b])
        bin_count[b] = 0;
      for (int m = 0; m < 8; m++)
        for (int w = 0; w < 512; w++) begin
          if (!unknown_seen && (!accumulator_known[m][w] || $isunknown(accumulator_memory[m][w]))) begin
            note_ambiguity($sformatf("map build at cycle %0d reads unknown accumulator A%0d word %0d", cycle, m, w));
            unknown_seen = 1;
          end
          for (int half = 0; half < 2; half++) begin
            value = accumulator_memory[m][w][16*half +: 16];
            bin_count[bin_of(value)]++;
          end
        end
      foreach (build_histogram[b])
        build_histogram[b] = 14'(bin_count[b]);

      // Hot bin
      build_hot_bin = 5'd17;
      for (int h = 16; h >= 1; h--) begin
        above = 0;
        for (int b = h; b <= 16; b++)
          above += bin_count[b];
        if (above <= int'(hot_limit))
          build_hot_bin = 5'(h);
      end

      // Next page
      foreach (build_words[s, t])
        build_words[s][t] = '0;
      for (int m = 0; m < 8; m++)
        for (int w = 0; w < 512; w++)
          for (int half = 0; half < 2; half++) begin
            value = accumulator_memory[m][w][16*half +: 16];
            bin = bin_of(value);
            enabled = !(bin >= int'(build_hot_bin) || int'(value) >= samples_limit || value == 16'hFFFF);
            column = 2 * m + half;
            slice = column / 4;
            build_words[slice][w % 64][8 * (column % 4) + w / 64] = enabled;
          end
    endfunction

    function void apply_build();
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < 64; t++) begin
          map_memory[s][64 * build_page + t] = build_words[s][t];
          map_known[s][64 * build_page + t] = 1;
        end
      foreach (accumulator_memory[m, w]) begin
        accumulator_memory[m][w] = '0;
        accumulator_known[m][w] = 1;
      end
      foreach (kept_macro[index])
        accumulator_known[kept_macro[index]][kept_word[index]] = 0;
      kept_macro.delete();
      kept_word.delete();
      foreach (histogram[b])
        histogram[b] = build_histogram[b];
      hot_bin = build_hot_bin;
      clear_abandoned();
      results_open = 0;
      swap_pending = 1;
      build_active = 0;
    endfunction

    static function int bin_of(logic [15:0] value);
      for (int b = 16; b >= 1; b--)
        if (value[b-1])
          return b;
      return 0;
    endfunction

    // COMMANDS

    function void command(logic [63:0] cmd, longint cycle, output logic [63:0] reply);
      logic [3:0]  opcode;
      logic [3:0]  memory_field;
      logic [31:0] data;
      bit          error;
      int          word;

      advance(cycle);
      opcode = cmd[3:0];
      memory_field = cmd[7:4];
      data = '0;
      error = 0;
      reply_mask = '1;
      choice_count = 0;

      case (opcode)
        4'd0: ;
        4'd1: begin
          register_write(int'(cmd[23:16]), cmd[63:32], cycle);
          data = cmd[63:32];
        end
        4'd2:
          data = register_read(int'(cmd[23:16]), cycle);
        4'd3, 4'd4: begin
          word = (memory_field < 4) ? int'(cmd[23:16]) : int'(cmd[24:16]);
          if (memory_field < 12 && build_active && cycle >= build_start && cycle < end_high)
            end_high += BUILD_COMMAND_DELAY;
          if (memory_field >= 12)
            error = 1;
          else if (opcode == 4'd3) begin
            memory_write(int'(memory_field), word, cmd[63:32], cycle);
            data = cmd[63:32];
          end else
            data = memory_read(int'(memory_field), word, cycle);
        end
        default:
          error = 1;
      endcase

      reply = {data, 3'b000, error, 3'b000, cmd[24:16], cmd[15:8], memory_field, opcode};
      if (opcode == 4'd2)
        read_choices(int'(cmd[23:16]), reply, cycle);
    endfunction

    // CHOICES WHILE THE BUILD MAY BE ENDING

    function void add_choice(logic [63:0] value, longint low, longint high);
      if (low < end_low)
        low = end_low;
      if (high > end_high)
        high = end_high;
      if (low > high)
        return;
      choice_value[choice_count] = value;
      choice_low[choice_count] = low;
      choice_high[choice_count] = high;
      choice_count++;
    endfunction

    // A read at cycle c sees the results when E <= c, and after an abandon at most what the build
    // took before it. A STATUS read returns the fields of cycle c + 1, so from E on it shows the build
    // idle, the swap pending and STATUS[7] cleared, or after an abandon STATUS[7] set if E came after the cut.
    function void read_choices(int address, logic [63:0] reply, longint cycle);
      logic [63:0] ended;
      logic [63:0] cut;
      longint      seen;

      if (!results_open)
        return;
      seen = (cycle < results_cut) ? cycle : results_cut;
      ended = reply;
      if (address >= ADDRESS_HISTOGRAM && address <= ADDRESS_HISTOGRAM + 16)
        ended[45:32] = build_histogram[address - ADDRESS_HISTOGRAM];
      else if (address == ADDRESS_HOT_BIN)
        ended[36:32] = build_hot_bin;
      else if (address == ADDRESS_STATUS && build_active) begin
        ended[32 + 2] = 1;
        ended[32 + 3] = 0;
        ended[32 + 7] = 0;
      end else if (address == ADDRESS_STATUS) begin
        ended[32 + 7] = 0;
        cut = reply;
        cut[32 + 7] = abandoned_at(cycle) || cycle >= cut_edge;
        add_choice(cut, results_cut + 1, CYCLE_NEVER);
        add_choice(ended, 0, results_cut);
        return;
      end else
        return;
      add_choice(reply, seen + 1, CYCLE_NEVER);
      add_choice(ended, 0, seen);
    endfunction

    function int reply_choices();
      return choice_count;
    endfunction

    function void reply_choice(int index, output logic [63:0] value, output longint low, output longint high,
                               output int serial);
      value = choice_value[index];
      low = choice_low[index];
      high = choice_high[index];
      serial = build_serial;
    endfunction

    // Bits of the last reply that the model knows; the rest come from unknown memory words.
    function logic [63:0] last_reply_mask();
      return reply_mask;
    endfunction

    function void register_write(int address, logic [31:0] data, longint cycle);
      case (address)
        ADDRESS_CONTROL:
          bin_table_valid = data[0];
        ADDRESS_AMBIENT_GATE:
          ambient_gate_pending = data[4:0];
        ADDRESS_FRAME_LENGTH:
          frame_length_pending = data[7:0];
        ADDRESS_HOT_LIMIT: begin
          if (build_active && cycle > build_trigger)
            note_ambiguity($sformatf("HOT_LIMIT written at cycle %0d during the map build started at %0d", cycle, build_start));
          hot_limit = data[13:0];
        end
        default: begin
          if (address >= ADDRESS_GAIN_SET && address < ADDRESS_GAIN_SET + 4)
            gain_set_pending[address - ADDRESS_GAIN_SET] = data & GAIN_SET_FIELDS;
          else if (address >= ADDRESS_OFFSET_SET && address < ADDRESS_OFFSET_SET + 4)
            offset_pending[address - ADDRESS_OFFSET_SET] = data[7:0];
          else if (address >= ADDRESS_GAIN_TABLE && address < ADDRESS_GAIN_TABLE + 32)
            table_pending[address - ADDRESS_GAIN_TABLE + 1] = data[11:0];
        end
      endcase
    endfunction

    function logic [31:0] register_read(int address, longint cycle);
      case (address)
        ADDRESS_ID:
          return 32'h5042_0000 | 32'(norm_units);
        ADDRESS_CONTROL:
          return {31'b0, bin_table_valid};
        ADDRESS_AMBIENT_GATE:
          return {27'b0, ambient_gate_pending};
        ADDRESS_FRAME_LENGTH:
          return {24'b0, frame_length_pending};
        ADDRESS_HOT_LIMIT:
          return {18'b0, hot_limit};
        ADDRESS_STATUS:
          return status(cycle);
        ADDRESS_BIST_RESULT:
          return {20'b0, bist_result};
        ADDRESS_HOT_BIN:
          return {27'b0, hot_bin};
        default: begin
          if (address >= ADDRESS_GAIN_SET && address < ADDRESS_GAIN_SET + 4)
            return gain_set_pending[address - ADDRESS_GAIN_SET];
          if (address >= ADDRESS_OFFSET_SET && address < ADDRESS_OFFSET_SET + 4)
            return {24'b0, offset_pending[address - ADDRESS_OFFSET_SET]};
          if (address >= ADDRESS_GAIN_TABLE && address < ADDRESS_GAIN_TABLE + 32)
            return {20'b0, table_pending[address - ADDRESS_GAIN_TABLE + 1]};
          if (address >= ADDRESS_HISTOGRAM && address <= ADDRESS_HISTOGRAM + 16)
            return {18'b0, histogram[address - ADDRESS_HISTOGRAM]};
          return '0;
        end
      endcase
    endfunction

    function logic [31:0] status(longint cycle);
      logic [31:0] value;
      bit          busy;

      busy = build_active;
      value = '0;
      value[0] = map_valid;
      value[1] = active_page;
      value[2] = swap_pending;
      value[3] = busy;
      value[4] = cycle >= bist_requested;
      value[5] = bist_done && cycle < bist_requested;
      value[6] = value[5] && (bist_result != 0);
      value[7] = abandoned_at(cycle);
      value[12:8] = ambient_gate_active;
      value[23:16] = frame_length_active;
      return value;
    endfunction

    // MEMORY ACCESS

    function void memory_check(int macro, int word, longint cycle, string kind, logic [31:0] data = '0);
      if (macro >= 4) begin
        if (build_active && cycle > build_trigger && !settled_access(macro - 4, word, kind == "write", data))
          note_ambiguity($sformatf("accumulator %s of A%0d word %0d at cycle %0d during the map build started at %0d",
                                   kind, macro - 4, word, cycle, build_start));
      end else if (word < 128) begin
        if (build_active && cycle >= build_start && (word / 64) == int'(build_page))
          note_ambiguity($sformatf("%s of M%0d word %0d at cycle %0d in the page the map build writes",
                                   kind, macro, word, cycle));
      end
    endfunction

    // An accumulator access during a build gives the same result in every slot order when it reads a
    // word of 0, or writes the value that the word holds. The build's histogram and map are then those
    // of the word's value, and a read replies 0. A word written with another value than 0 holds 0 or
    // that value after the build, depending on whether the build cleared it before or after the write.
    function bit settled_access(int macro, int word, bit write, logic [31:0] data);
      if (!accumulator_known[macro][word] || $isunknown(accumulator_memory[macro][word]))
        return 0;
      if (!write)
        return accumulator_memory[macro][word] == '0;
      if (data != accumulator_memory[macro][word])
        return 0;
      if (data != '0) begin
        kept_macro.push_back(macro);
        kept_word.push_back(word);
      end
      return 1;
    endfunction

    function void memory_write(int macro, int word, logic [31:0] data, longint cycle);
      memory_check(macro, word, cycle, "write", data);
      if (macro < 4) begin
        map_memory[macro][word] = data;
        map_known[macro][word] = 1;
      end else begin
        accumulator_memory[macro - 4][word] = data;
        accumulator_known[macro - 4][word] = 1;
      end
    endfunction

    function logic [31:0] memory_read(int macro, int word, longint cycle);
      memory_check(macro, word, cycle, "read");
      if (!memory_known(macro, word))
        reply_mask[63:32] = '0;
      return memory(macro, word);
    endfunction

    function logic [31:0] memory(int macro, int word);
      if (macro < 4)
        return map_known[macro][word % 256] ? map_memory[macro][word % 256] : 'x;
      return accumulator_known[macro - 4][word % 512] ? accumulator_memory[macro - 4][word % 512] : 'x;
    endfunction

    function bit memory_known(int macro, int word);
      if (macro < 4)
        return map_known[macro][word % 256];
      return accumulator_known[macro - 4][word % 512];
    endfunction

    // TILE DECODE

    // Bin-table entry of a position after the valid flag and the default rule.
    function logic [7:0] entry_of(int gate, int tile, output bit known);
      int          entry_index;
      int          macro;
      int          word;
      logic [7:0]  entry;

      known = 1;
      if (!bin_table_valid)
        return 8'h00;
      entry_index = 64 * gate + tile;
      macro = (entry_index % 16) / 4;
      word = 128 + entry_index / 16;
      entry = map_memory[macro][word][8 * (entry_index % 4) +: 8];
      if (!map_known[macro][word] || $isunknown(entry)) begin
        known = 0;
        return 8'h00;
      end
      if (entry[2:0] > 3'd4)
        return 8'h00;
      return {1'b0, entry[6:0]};
    endfunction

    // Enables of one tile, slice s at [32s +: 32].
    function logic [127:0] mask_of(int tile, bit valid, bit page, output bit known);
      logic [127:0] mask;
      int           word;

      known = 1;
      if (!valid)
        return '1;
      word = 64 * page + tile;
      for (int s = 0; s < 4; s++) begin
        mask[32*s +: 32] = map_memory[s][word];
        if (!map_known[s][word] || $isunknown(map_memory[s][word]))
          known = 0;
      end
      if (!known)
        return '1;
      return mask;
    endfunction

    static function int units_of(logic [2:0] mode);
      case (mode)
        3'd0: return 8;
        3'd1: return 2;
        3'd2: return 1;
        default: return 0;
      endcase
    endfunction

    function int tile_slots(logic [1023:0] pixels, bit sof);
      int   gate;
      int   tile;
      bit   known;
      logic [7:0] entry;
      int   units;

      gate = sof ? 0 : next_gate;
      tile = sof ? 0 : next_tile;
      entry = entry_of(gate, tile, known);
      units = units_of(entry[2:0]);
      if (units <= norm_units)
        return 1;
      return (units + norm_units - 1) / norm_units;
    endfunction

    // SUBFRAME START

    function void start_subframe(longint cycle);
      int  phase;
      bit  new_frame;

      phase = build_phase(cycle);
      if (phase == 2)
        note_ambiguity($sformatf("pix_sof tile at cycle %0d while the map build may be ending (%0d to %0d)",
                                 cycle, end_low, end_high));
      if (ambient_partial)
        note_ambiguity($sformatf("pix_sof tile at cycle %0d cuts short the first ambient gate of a phase", cycle));
      ambient_partial = 0;

      // Frame and frame length
      new_frame = !frame_started || subframe_index == 8 * (int'(frame_length_active) + 1) - 1;
      if (new_frame) begin
        if (build_active && frame_length_pending != frame_length_active)
          note_ambiguity($sformatf("FRAME_LENGTH changes at cycle %0d during the map build started at %0d",
                                   cycle, build_start));
        frame_length_active = frame_length_pending;
        subframe_index = 0;
        frame_started = 1;
      end else
        subframe_index++;

      // Datapath settings
      gain_set_active = gain_set_pending;
      offset_active = offset_pending;
      table_active = table_pending;

      // Ambient gate, held while a build runs or is pending
      if (ambient_gate_pending != ambient_gate_active) begin
        if (phase == 2)
          note_ambiguity($sformatf("AMBIENT_GATE apply at cycle %0d while the map build may be ending", cycle));
        if (phase == 0)
          ambient_gate_active = ambient_gate_pending;
      end

      // Page swap
      if (swap_pending) begin
        active_page = !active_page;
        map_valid = 1;
        swap_pending = 0;
      end
    endfunction

    // TILES

    function void tile(logic [1023:0] pixels, bit sof, longint cycle, ref pbc_macropixel_t expected[$]);
      int               gate;
      int               tile_index;
      logic [7:0]       entry;
      logic [127:0]     mask;
      bit               entry_known;
      bit               mask_known;

      advance(cycle);

      // Position, and the prefetch stream when pix_sof comes early
      if (sof) begin
        // Words fetched ahead for the old position come from the page in use before this tile.
        if (next_gate != 0 || next_tile != 0 || stale_count > 0) begin
          if (stale_count == 0) begin
            stale_gate = next_gate;
            stale_tile = next_tile;
            stale_map_valid = map_valid;
            stale_page = active_page;
          end
          stale_count = PREFETCH_SPAN;
        end
        start_subframe(cycle);
        gate = 0;
        tile_index = 0;
      end else begin
        gate = next_gate;
        tile_index = next_tile;
      end

      entry = entry_of(gate, tile_index, entry_known);
      if (!entry_known)
        note_ambiguity($sformatf("tile at cycle %0d (gate %0d tile %0d) takes an unknown bin-table entry",
                                 cycle, gate, tile_index));
      mask = mask_of(tile_index, map_valid, active_page, mask_known);
      if (!mask_known)
        note_ambiguity($sformatf("tile at cycle %0d (gate %0d tile %0d) takes an unknown map word",
                                 cycle, gate, tile_index));
      if (stale_count > 0) begin
        check_stale(gate, tile_index, entry, mask, cycle);
        stale_count--;
        stale_tile++;
        if (stale_tile == 64) begin
          stale_tile = 0;
          stale_gate = (stale_gate + 1) % 32;
        end
      end

      macropixels(pixels, sof, gate, tile_index, entry, mask, expected);
      ambient(pixels, gate, tile_index, cycle);

      next_tile = tile_index + 1;
      next_gate = gate;
      if (next_tile == 64) begin
        next_tile = 0;
        next_gate = (gate + 1) % 32;
      end
    endfunction

    function void check_stale(int gate, int tile_index, logic [7:0] entry, logic [127:0] mask, longint cycle);
      logic [7:0]   stale_entry;
      logic [127:0] stale_mask;
      bit           known;

      stale_entry = entry_of(stale_gate, stale_tile, known);
      stale_mask = mask_of(stale_tile, stale_map_valid, stale_page, known);
      if (stale_entry != entry || stale_mask != mask)
        note_ambiguity($sformatf("tile at cycle %0d (gate %0d tile %0d) may take the words fetched for gate %0d tile %0d after an early pix_sof",
                                 cycle, gate, tile_index, stale_gate, stale_tile));
    endfunction

    function void macropixels(logic [1023:0] pixels, bit sof, int gate, int tile_index,
                              logic [7:0] entry, logic [127:0] mask, ref pbc_macropixel_t expected[$]);
      logic [2:0]      mode;
      int              rows;
      int              columns;
      int              count;
      int              row_groups;
      pbc_macropixel_t macropixel;
      int              sum;
      int              enabled;
      bit              saturated;
      int              row;
      int              column;
      logic [7:0]      pixel;

      mode = entry[2:0];
      case (mode)
        3'd0: begin rows = 2; columns = 2; end
        3'd1: begin rows = 4; columns = 4; end
        3'd2: begin rows = 8; columns = 4; end
        3'd3: begin rows = 8; columns = 8; end
        default: begin rows = 8; columns = 16; end
      endcase
      row_groups = 8 / rows;
      count = 128 / (rows * columns);

      for (int j = 0; j < count; j++) begin
        sum = 0;
        enabled = 0;
        saturated = 0;
        for (int r = 0; r < rows; r++)
          for (int c = 0; c < columns; c++) begin
            row = rows * (j % row_groups) + r;
            column = columns * (j / row_groups) + c;
            if (mask[32 * (column / 4) + 8 * (column % 4) + row]) begin
              pixel = pixels[8 * (8 * column + row) +: 8];
              sum += int'(pixel);
              enabled++;
              if (pixel == 8'hFF)
                saturated = 1;
            end
          end
        macropixel.gate = 5'(gate);
        macropixel.tile = 6'(tile_index);
        macropixel.mode = mode;
        macropixel.index = 5'(j);
        macropixel.value = normalize(sum, enabled, rows * columns, int'(entry[4:3]), int'(entry[6:5]));
        macropixel.sat = saturated;
        macropixel.sof = sof;
        expected.push_back(macropixel);
      end
    endfunction

    function logic [11:0] normalize(int sum, int enabled, int size, int gain_set, int offset_set);
      longint difference;
      int     table_index;
      longint gain;
      longint value;

      if (enabled == 0)
        return '0;
      difference = longint'(sum) - longint'(enabled) * longint'(offset_active[offset_set]);
      if (difference < 0)
        difference = 0;
      table_index = (32 * enabled + size - 1) / size;
      gain = (longint'(gain_set_active[gain_set][11:0]) * longint'(table_active[table_index])) >>> 8;
      value = (difference * gain) >>> gain_set_active[gain_set][20:16];
      if (value > 4095)
        value = 4095;
      return 12'(value);
    endfunction

    // AMBIENT STATISTICS

    function void ambient(logic [1023:0] pixels, int gate, int tile_index, longint cycle);
      int          phase;
      int          word;
      logic [15:0] sum;
      logic [7:0]  pixel;
      int          total;

      if (!frame_started || gate != int'(ambient_gate_active))
        return;
      if (build_active && cycle > build_trigger)
        note_ambiguity($sformatf("ambient tile at cycle %0d during the map build started at %0d", cycle, build_start));
      phase = subframe_index % 8;
      word = 64 * phase + tile_index;

      for (int m = 0; m < 8; m++) begin
        for (int half = 0; half < 2; half++) begin
          pixel = pixels[8 * (8 * (2 * m + half) + phase) +: 8];
          if (!phase_written[phase])
            sum = 16'(pixel);
          else begin
            total = int'(accumulator_memory[m][word][16*half +: 16]) + int'(pixel);
            sum = (total > 65535) ? 16'hFFFF : 16'(total);
          end
          accumulator_memory[m][word][16*half +: 16] = sum;
        end
        if (!phase_written[phase])
          accumulator_known[m][word] = 1;
      end

      if (tile_index == 63) begin
        phase_written[phase] = 1;
        ambient_partial = 0;
        // No build starts while one is pending or running or a swap is pending. In an open end
        // window one of these holds whichever way the build ends.
        if (frame_started && subframe_index == 8 * (int'(frame_length_active) + 1) - 1
            && !build_active && !swap_pending)
          start_build(cycle);
      end else if (!phase_written[phase])
        ambient_partial = 1;
    endfunction

  endclass

endpackage
