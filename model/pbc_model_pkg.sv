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

  class pbc_model;

    int         norm_units;
    bit         ambiguity_seen;
    string      ambiguity_text;
    logic [31:0] map_memory[4][256];
    logic [31:0] accumulator_memory[8][512];

    function new(int norm_units);
      this.norm_units = norm_units;
      reset();
      memory_word_unknown();
    endfunction

    function void reset();
    endfunction

    function void bist_end(longint cycle);
    endfunction

    function void memory_word_unknown();
      foreach (map_memory[m, w])
        map_memory[m][w] = 'x;
      foreach (accumulator_memory[m, w])
        accumulator_memory[m][w] = 'x;
    endfunction

    function void command(logic [63:0] cmd, longint cycle, output logic [63:0] reply);
      reply = '0;
    endfunction

    function void tile(logic [1023:0] pixels, bit sof, longint cycle, ref pbc_macropixel_t expected[$]);
    endfunction

    function int tile_slots(logic [1023:0] pixels, bit sof);
      return 1;
    endfunction

    function logic [31:0] memory(int macro, int word);
      if (macro < 4)
        return map_memory[macro][word];
      return accumulator_memory[macro - 4][word];
    endfunction

    function bit ambiguous();
      return ambiguity_seen;
    endfunction

    function string last_ambiguity();
      return ambiguity_text;
    endfunction

  endclass

endpackage
