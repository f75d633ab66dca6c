// Shared constants of the pixel binning core.
`ifndef PBC_NORM_UNITS
`define PBC_NORM_UNITS 8
`endif

package pbc_pkg;

  // BUILD OPTIONS
  localparam int NORM_UNITS = `PBC_NORM_UNITS;

  // BINNING MODES
  localparam logic [2:0] MODE_2X2 = 3'd0;
  localparam logic [2:0] MODE_4X4 = 3'd1;
  localparam logic [2:0] MODE_8X4 = 3'd2;
  localparam logic [2:0] MODE_8X8 = 3'd3;
  localparam logic [2:0] MODE_8X16 = 3'd4;

  // COMMAND OPCODES
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_MEM_WRITE = 4'd3;
  localparam logic [3:0] OP_MEM_READ = 4'd4;

  // COMMAND FIELDS
  localparam int CMD_OPCODE_LSB = 0;
  localparam int CMD_MEMORY_LSB = 4;
  localparam int CMD_TAG_LSB = 8;
  localparam int CMD_ADDRESS_LSB = 16;
  localparam int CMD_DATA_LSB = 32;

  // MEMORY NUMBERS
  localparam int MAP_MACROS = 4;
  localparam int AMBIENT_MACROS = 8;
  localparam logic [3:0] MEMORY_LAST = 4'd11;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_AMBIENT_GATE = 8'h02;
  localparam logic [7:0] REG_FRAME_LENGTH = 8'h03;
  localparam logic [7:0] REG_HOT_LIMIT = 8'h04;
  localparam logic [7:0] REG_GAIN_SET0 = 8'h08;
  localparam logic [7:0] REG_OFFSET_SET0 = 8'h0C;
  localparam logic [7:0] REG_GAIN_TABLE1 = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h40;
  localparam logic [7:0] REG_BIST_RESULT = 8'h41;
  localparam logic [7:0] REG_HOT_BIN = 8'h42;
  localparam logic [7:0] REG_HISTOGRAM0 = 8'h50;
  localparam logic [7:0] REG_HISTOGRAM16 = 8'h60;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h5042_0000 | 32'(NORM_UNITS);
  localparam logic [11:0] GAIN_RESET = 12'd256;
  localparam logic [4:0] SHIFT_RESET = 5'd7;
  localparam logic [13:0] HOT_LIMIT_RESET = 14'd82;

  // SETTINGS BROADCAST
  localparam int CFG_ADDRESS_WIDTH = 6;
  localparam int CFG_DATA_WIDTH = 17;
  localparam logic [5:0] CFG_TABLE_BASE = 6'd0;
  localparam logic [5:0] CFG_GAIN_BASE = 6'd32;
  localparam logic [5:0] CFG_OFFSET_BASE = 6'd36;

  // THROTTLING
  localparam int SLOTS_2X2 = (8 + NORM_UNITS - 1) / NORM_UNITS;

  // MAP PREFETCH QUEUE
  // Five slots cover the four edges from a read request to a word that a tile can take,
  // so the head never runs dry at one tile per cycle.
  localparam int QUEUE_SLOTS = 5;

  // DECODED BIN-TABLE ENTRY
  typedef struct packed {
    logic [2:0] mode;
    logic [1:0] gain_set;
    logic [1:0] offset_set;
  } entry_t;

  // SLOT RECORD
  typedef struct packed {
    logic command;
    logic [1:0] group;       // slot of a throttled tile
    logic last_group;        // last slot of its tile
    logic sof;
    logic [4:0] gate;
    logic [5:0] tile;
    entry_t entry;
  } slot_t;

  // BEAT CONTROL OF THE LANE GROUPS
  typedef struct packed {
    logic take;                // the open beat takes the arriving item
    logic merge;               // the arriving tile group joins the open beat
    logic reply;               // the arriving item is a status reply
    logic tile;                // the arriving item is a tile group
    logic [2:0] mode;
    logic [1:0] group;
    logic [1:0] position;      // tile position of a merging group in the beat
  } beat_control_t;

  // Bin-table entry with the default rule
  function automatic entry_t decode_entry(input logic [6:0] raw, input logic table_valid);
    entry_t entry;
    entry = '0;
    if (table_valid && raw[2:0] <= MODE_8X16) begin
      entry.mode = raw[2:0];
      entry.gain_set = raw[4:3];
      entry.offset_set = raw[6:5];
    end
    return entry;
  endfunction

  // Reset value of TABLE[k], k = 1 to 32
  function automatic logic [11:0] gain_table_reset(input int k);
    int quotient;
    quotient = 4096 / k;
    if (quotient > 4095) begin
      quotient = 4095;
    end
    return 12'(quotient);
  endfunction

endpackage
