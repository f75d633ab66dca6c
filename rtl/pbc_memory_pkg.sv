// Buses that the memory side's central control broadcasts to the four memory columns.
package pbc_memory_pkg;

  // BIST COLLAR BUS
  typedef struct packed {
    logic       enable;
    logic       request;
    logic       write;
    logic       port1;
    logic [8:0] address;
    logic       data;
    logic       fail_clear;
  } collar_t;

  // AMBIENT SLOTS
  // Hits compare the tile at depth 2 with the command write now at depth 3
  // and with the two before it.
  typedef struct packed {
    logic       read;                // tile at depth 0
    logic [8:0] read_address;
    logic       read_skip;           // command write to the same word at depth 3
    logic       valid1;
    logic       valid2;
    logic       valid3;
    logic       replace2;            // first gate of the phase: write, not add
    logic [8:0] address3;
    logic       hit3;
    logic       hit4;
    logic       hit5;
  } ambient_slots_t;

  // MAP BUILD
  typedef struct packed {
    logic        enable;             // clock enable of the column datapath
    logic        abandon;
    logic        read;               // A port 1 read at the next edge
    logic [8:0]  read_address;
    logic        clear;              // A port 0 clear at the next edge
    logic [8:0]  clear_address;
    logic        count;              // port 1 flops hold a histogram read
    logic        map;                // port 1 flops hold a map read
    logic [2:0]  row;
    logic [5:0]  tile;
    logic        page;
    logic        histogram_clear;
    logic        histogram_shift;
    logic [4:0]  hot_bin;
    logic [15:0] saturation_limit;
  } build_bus_t;

endpackage
