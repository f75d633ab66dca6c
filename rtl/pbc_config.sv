// Command decode, register file, settings broadcast and status replies.
module pbc_config
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // COMMAND AT DEPTH 0
  input  logic command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_word,        // bits [31:25] are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTERS AS THE NEXT SLOT SEES THEM
  output logic bin_table_valid_next,
  output logic [4:0] ambient_gate_next,
  output logic [7:0] frame_length_next,
  output logic [13:0] hot_limit,

  // M PORT 0 ACCESS, PRESENTED AT DEPTH 0
  output logic map_request,
  output logic map_write,
  output logic [3:0] map_select,
  output logic [7:0] map_address,
  output logic [31:0] map_data,
  output logic [3:0] map_read_select,
  input  logic [31:0] map_read_word,

  // A PORT 0 ACCESS, PRESENTED AT DEPTH 3
  output logic ambient_port0_request,
  output logic ambient_port0_write,
  output logic [7:0] ambient_port0_select,
  output logic [8:0] ambient_port0_address,
  output logic [31:0] ambient_port0_data,
  input  logic [255:0] ambient_port0_read_data,

  output logic [2:0] command_in_flight,

  // STATUS
  input  logic map_valid,
  input  logic active_page,
  input  logic swap_pending,
  input  logic build_busy,
  input  logic build_abandoned,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic bist_clear,
  input  logic [4:0] ambient_gate_active,
  input  logic [7:0] frame_length_active,
  input  logic [11:0] bist_result,
  input  logic [4:0] hot_bin,
  input  logic [17*14-1:0] histogram,

  // SETTINGS BROADCAST AT DEPTH 1
  output logic cfg_write,
  output logic [CFG_ADDRESS_WIDTH-1:0] cfg_address,
  output logic [CFG_DATA_WIDTH-1:0] cfg_data,

  // SETTINGS OF THE JOINED TILE AT DEPTH 2
  input  logic join_apply,
  input  logic [1:0] join_gain_set,
  input  logic [1:0] join_offset_set,
  output logic [11:0] join_gain,
  output logic [4:0] join_shift,
  output logic [7:0] join_offset,
  output logic [32*12-1:0] join_table,

  // REPLY AT DEPTH 6
  output logic [63:0] reply
);

  // COMMAND FIELDS
  logic [3:0] opcode;
  logic [3:0] memory;
  logic [7:0] tag;
  logic [8:0] address;
  logic [7:0] register_address;
  logic [31:0] write_data;

  assign opcode = cmd_word[CMD_OPCODE_LSB +: 4];
  assign memory = cmd_word[CMD_MEMORY_LSB +: 4];
  assign tag = cmd_word[CMD_TAG_LSB +: 8];
  assign address = cmd_word[CMD_ADDRESS_LSB +: 9];
  assign register_address = address[7:0];
  assign write_data = cmd_word[CMD_DATA_LSB +: 32];

  // DECODE
  logic memory_opcode;
  logic error;
  logic memory_access;
  logic register_write;
  logic register_read;
  logic write_opcode;

  assign memory_opcode = opcode == OP_MEM_WRITE || opcode == OP_MEM_READ;
  assign error = opcode > OP_MEM_READ || (memory_opcode && memory > MEMORY_LAST);
  assign memory_access = command_valid && memory_opcode && !error;
  assign register_write = command_valid && opcode == OP_REG_WRITE;
  assign register_read = command_valid && opcode == OP_REG_READ;
  assign write_opcode = opcode == OP_REG_WRITE || opcode == OP_MEM_WRITE;

  assign map_request = memory_access && memory[3:2] == 2'b00;
  assign map_write = opcode == OP_MEM_WRITE;
  assign map_select = 4'b0001 << memory[1:0];
  assign map_address = address[7:0];
  assign map_data = write_data;

  // Settings registers in the numbering of the broadcast
  logic settings_register;
  logic [CFG_ADDRESS_WIDTH-1:0] settings_index;
  logic [CFG_DATA_WIDTH-1:0] settings_write_data;

  always_comb begin
    settings_register = 1'b0;
    settings_index = '0;
    settings_write_data = '0;
    if (register_address[7:5] == REG_GAIN_TABLE1[7:5]) begin
      settings_register = 1'b1;
      settings_index = CFG_TABLE_BASE + 6'(register_address[4:0]);
      settings_write_data = {5'b0, write_data[11:0]};
    end else if (register_address[7:2] == REG_GAIN_SET0[7:2]) begin
      settings_register = 1'b1;
      settings_index = CFG_GAIN_BASE + 6'(register_address[1:0]);
      settings_write_data = {write_data[20:16], write_data[11:0]};
    end else if (register_address[7:2] == REG_OFFSET_SET0[7:2]) begin
      settings_register = 1'b1;
      settings_index = CFG_OFFSET_BASE + 6'(register_address[1:0]);
      settings_write_data = {9'b0, write_data[7:0]};
    end
  end

  // CONTROL REGISTERS
  logic bin_table_valid;
  logic [4:0] ambient_gate;
  logic [7:0] frame_length;
  logic control_write;
  logic ambient_gate_write;
  logic frame_length_write;
  logic hot_limit_write;
  logic register_clock;

  assign control_write = register_write && register_address == REG_CONTROL;
  assign ambient_gate_write = register_write && register_address == REG_AMBIENT_GATE;
  assign frame_length_write = register_write && register_address == REG_FRAME_LENGTH;
  assign hot_limit_write = register_write && register_address == REG_HOT_LIMIT;

  // Each gate also runs in reset, so that a simulator that starts with the reset already
  // low, and so sees no falling edge, still loads the reset values.
  pbc_clock_gate u_register_gate (
    .clk(clk),
    .enable(control_write | ambient_gate_write | frame_length_write | hot_limit_write | bist_clear | !rst_n),
    .test_enable(scan_en),
    .gated_clock(register_clock)
  );

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      bin_table_valid <= 1'b0;
      ambient_gate <= '0;
      frame_length <= '0;
      hot_limit <= HOT_LIMIT_RESET;
    end else begin
      if (bist_clear) begin
        bin_table_valid <= 1'b0;
      end else if (control_write) begin
        bin_table_valid <= write_data[0];
      end
      if (ambient_gate_write) begin
        ambient_gate <= write_data[4:0];
      end
      if (frame_length_write) begin
        frame_length <= write_data[7:0];
      end
      if (hot_limit_write) begin
        hot_limit <= write_data[13:0];
      end
    end
  end

  // A tile accepted in the slot after the command already sees its write
  assign bin_table_valid_next = control_write ? write_data[0] : bin_table_valid;
  assign ambient_gate_next = ambient_gate_write ? write_data[4:0] : ambient_gate;
  assign frame_length_next = frame_length_write ? write_data[7:0] : frame_length;

  // COMMAND GATE
  // The broadcast and reply registers load only while a command is in the pipeline.
  logic [5:1] stage_valid;
  logic command_clock;

  pbc_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_valid | (|stage_valid)),
    .test_enable(scan_en),
    .gated_clock(command_clock)
  );

  // SETTINGS BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= register_write && settings_register;
    end
  end

  always_ff @(posedge command_clock) begin
    if (register_write && settings_register) begin
      cfg_address <= settings_index;
      cfg_data <= settings_write_data;
    end
  end

  // PENDING SETTINGS
  // The top's copy takes the broadcast one edge after the slices' inputs do, like the
  // slices' own copies, so that a write in the slot after a pix_sof tile misses the
  // active copy that the tile loads at depth 3.
  logic [11:0] pending_table [32];
  logic [11:0] pending_gain [4];
  logic [4:0] pending_shift [4];
  logic [7:0] pending_offset [4];
  logic pending_clock;

  pbc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(cfg_write | !rst_n),
    .test_enable(scan_en),
    .gated_clock(pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 32; k++) begin
        pending_table[k] <= gain_table_reset(k + 1);
      end
      for (int s = 0; s < 4; s++) begin
        pending_gain[s] <= GAIN_RESET;
        pending_shift[s] <= SHIFT_RESET;
        pending_offset[s] <= '0;
      end
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (cfg_address == CFG_TABLE_BASE + 6'(k)) begin
          pending_table[k] <= cfg_data[11:0];
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (cfg_address == CFG_GAIN_BASE + 6'(s)) begin
          pending_gain[s] <= cfg_data[11:0];
          pending_shift[s] <= cfg_data[16:12];
        end
        if (cfg_address == CFG_OFFSET_BASE + 6'(s)) begin
          pending_offset[s] <= cfg_data[7:0];
        end
      end
    end
  end

  // ACTIVE SETTINGS OF THE JOIN
  logic [11:0] active_table [32];
  logic [11:0] active_gain [4];
  logic [4:0] active_shift [4];
  logic [7:0] active_offset [4];
  logic active_clock;

  pbc_clock_gate u_active_gate (
    .clk(clk),
    .enable(join_apply | !rst_n),
    .test_enable(scan_en),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 32; k++) begin
        active_table[k] <= gain_table_reset(k + 1);
      end
      for (int s = 0; s < 4; s++) begin
        active_gain[s] <= GAIN_RESET;
        active_shift[s] <= SHIFT_RESET;
        active_offset[s] <= '0;
      end
    end else begin
      active_table <= pending_table;
      active_gain <= pending_gain;
      active_shift <= pending_shift;
      active_offset <= pending_offset;
    end
  end

  // The pix_sof tile's join register loads at the same edge as the active copy
  assign join_gain = join_apply ? pending_gain[join_gain_set] : active_gain[join_gain_set];
  assign join_shift = join_apply ? pending_shift[join_gain_set] : active_shift[join_gain_set];
  assign join_offset = join_apply ? pending_offset[join_offset_set] : active_offset[join_offset_set];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      join_table[12*k +: 12] = active_table[k];
    end
  end

  // SETTINGS READ
  logic [CFG_DATA_WIDTH-1:0] pending_value;
  logic [CFG_DATA_WIDTH-1:0] settings_value;
  logic [31:0] settings_read;

  always_comb begin
    pending_value = '0;
    if (settings_index < CFG_GAIN_BASE) begin
      pending_value = {5'b0, pending_table[settings_index[4:0]]};
    end else if (settings_index < CFG_OFFSET_BASE) begin
      pending_value = {pending_shift[settings_index[1:0]], pending_gain[settings_index[1:0]]};
    end else begin
      pending_value = {9'b0, pending_offset[settings_index[1:0]]};
    end
  end

  // The broadcast register still holds a write that the copy takes at this edge
  assign settings_value = (cfg_write && cfg_address == settings_index) ? cfg_data : pending_value;

  always_comb begin
    if (settings_index < CFG_GAIN_BASE) begin
      settings_read = {20'b0, settings_value[11:0]};
    end else if (settings_index < CFG_OFFSET_BASE) begin
      settings_read = {11'b0, settings_value[16:12], 4'b0, settings_value[11:0]};
    end else begin
      settings_read = {24'b0, settings_value[7:0]};
    end
  end

  // REGISTER READ
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {8'b0, frame_length_active, 3'b0, ambient_gate_active, 1'b0, bist_fail, bist_done,
                   bist_running, build_busy, swap_pending, active_page, map_valid};

  always_comb begin
    read_data = '0;
    if (settings_register) begin
      read_data = settings_read;
    end else if (register_address >= REG_HISTOGRAM0 && register_address <= REG_HISTOGRAM16) begin
      for (int b = 0; b < 17; b++) begin
        if (register_address == REG_HISTOGRAM0 + 8'(b)) begin
          read_data = {18'b0, histogram[14*b +: 14]};
        end
      end
    end else begin
      case (register_address)
        REG_ID: read_data = ID_VALUE;
        REG_CONTROL: read_data = {31'b0, bin_table_valid};
        REG_AMBIENT_GATE: read_data = {27'b0, ambient_gate};
        REG_FRAME_LENGTH: read_data = {24'b0, frame_length};
        REG_HOT_LIMIT: read_data = {18'b0, hot_limit};
        REG_STATUS: read_data = status;
        REG_BIST_RESULT: read_data = {20'b0, bist_result};
        REG_HOT_BIN: read_data = {27'b0, hot_bin};
        default: read_data = '0;
      endcase
    end
  end

  // ABANDONED BUILD IN STATUS
  // STATUS[7] is sampled with the read and joins the reply at depth 2, so that the read data's
  // decode into depth 1, the reply's longest path, gains no logic.
  logic status_abandoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_abandoned <= 1'b0;
    end else begin
      status_abandoned <= register_read && register_address == REG_STATUS && build_abandoned;
    end
  end

  // REPLY PIPELINE, DEPTHS 1 TO 6
  typedef struct packed {
    logic [3:0] opcode;
    logic [3:0] memory;
    logic [7:0] tag;
    logic [8:0] address;
    logic error;
    logic memory_access;
    logic map_read;
    logic ambient_access;
    logic [31:0] data;
  } reply_t;

  reply_t command;
  reply_t stage [1:6];

  always_comb begin
    command.opcode = opcode;
    command.memory = memory;
    command.tag = tag;
    command.address = address;
    command.error = error;
    command.memory_access = memory_access;
    command.map_read = map_request && opcode == OP_MEM_READ;
    command.ambient_access = memory_access && memory[3:2] != 2'b00;
    if (error) begin
      command.data = '0;
    end else if (register_read) begin
      command.data = read_data;
    end else if (write_opcode) begin
      command.data = write_data;
    end else begin
      command.data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], command_valid};
    end
  end

  // Memory reads of M macros take their word from the data flops at depth 3, through the map columns
  assign map_read_select = (stage_valid[3] && stage[3].map_read) ? 4'b0001 << stage[3].memory[1:0] : 4'b0000;

  always_ff @(posedge command_clock) begin
    if (command_valid) begin
      stage[1] <= command;
    end
    for (int d = 2; d <= 6; d++) begin
      if (stage_valid[d-1]) begin
        stage[d] <= stage[d-1];
      end
    end
    if (stage_valid[1]) begin
      stage[2].data[7] <= stage[1].data[7] | status_abandoned;
    end
    if (stage_valid[3] && stage[3].map_read) begin
      stage[4].data <= map_read_word;
    end
  end

  // A port 0 at depth 4, where memory 4 to 11 is macro A0 to A7
  logic [2:0] ambient_index;

  assign ambient_index = {stage[3].memory[3], stage[3].memory[1:0]};
  assign ambient_port0_request = stage_valid[3] && stage[3].ambient_access;
  assign ambient_port0_write = stage[3].opcode == OP_MEM_WRITE;
  assign ambient_port0_select = 8'b0000_0001 << ambient_index;
  assign ambient_port0_address = stage[3].address;
  assign ambient_port0_data = stage[3].data;

  assign command_in_flight = {stage_valid[2] && stage[2].memory_access, stage_valid[1] && stage[1].memory_access,
                              memory_access};

  // REPLY
  logic [2:0] reply_index;
  logic [31:0] ambient_word;
  logic ambient_read;
  logic [31:0] reply_data;

  assign reply_index = {stage[6].memory[3], stage[6].memory[1:0]};
  assign ambient_word = ambient_port0_read_data[32*reply_index +: 32];
  assign ambient_read = stage[6].ambient_access && stage[6].opcode == OP_MEM_READ;
  assign reply_data = ambient_read ? ambient_word : stage[6].data;
  assign reply = {reply_data, 3'b0, stage[6].error, 3'b0, stage[6].address, stage[6].tag, stage[6].memory, stage[6].opcode};

endmodule
