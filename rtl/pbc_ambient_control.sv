// Slot control of the ambient accumulators, broadcast to the memory columns.
module pbc_ambient_control
  import pbc_memory_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // AMBIENT TILE, PRESENTED BEFORE DEPTH 1
  input  logic           ambient_valid,
  input  logic [5:0]     ambient_tile,
  input  logic [2:0]     ambient_phase,
  input  logic           ambient_frame_end,
  input  logic [7:0]     frame_length,
  input  logic           bist_clear,

  // COMMAND ACCESS TO A PORT 0, PRESENTED BEFORE DEPTH 4
  input  logic           command_request,
  input  logic           command_write,
  input  logic [8:0]     command_address,

  // COLUMNS
  output ambient_slots_t slots,

  // BUILDER
  output logic           ports_busy,
  output logic           frame_end_busy,
  output logic           build_start,
  output logic [7:0]     build_frame_length
);

  // PHASE FLAGS
  // A phase is written, not added to, until its first ambient gate has ended.
  logic [7:0] phase_seen;
  logic       write_mode;

  assign write_mode = ~phase_seen[ambient_phase];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 8'd0;
    end else if (bist_clear) begin
      phase_seen <= 8'd0;
    end else if (ambient_valid && ambient_tile == 6'd63) begin
      phase_seen[ambient_phase] <= 1'b1;
    end
  end

  // READ
  // A command write three slots earlier reaches port 0 at the edge at which
  // port 1 would read the same word. That macro skips the read and takes the
  // forwarded word, because the macro leaves such a read undefined.
  logic       command_write_request;
  logic [8:0] read_address;

  assign command_write_request = command_request & command_write;
  assign read_address = {ambient_phase, ambient_tile};
  assign slots.read = ambient_valid;
  assign slots.read_address = read_address;
  assign slots.read_skip = command_write_request & (command_address == read_address);

  // SLOT STAGES
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       frame_end1;
  logic       frame_end2;
  logic       frame_end3;
  logic       frame_end4;
  logic       replace1;
  logic       replace2;
  logic [8:0] address1;
  logic [8:0] address2;
  logic [8:0] address3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      frame_end1 <= 1'b0;
      frame_end2 <= 1'b0;
      frame_end3 <= 1'b0;
      frame_end4 <= 1'b0;
      build_start <= 1'b0;
    end else begin
      valid1 <= ambient_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      frame_end1 <= ambient_valid & ambient_frame_end;
      frame_end2 <= frame_end1;
      frame_end3 <= frame_end2;
      frame_end4 <= frame_end3;
      build_start <= frame_end4;
    end
  end

  always_ff @(posedge clk) begin
    replace1 <= write_mode;
    replace2 <= replace1;
    address1 <= read_address;
    address2 <= address1;
    address3 <= address2;
  end

  assign slots.valid1 = valid1;
  assign slots.valid2 = valid2;
  assign slots.valid3 = valid3;
  assign slots.replace2 = replace2;
  assign slots.address3 = address3;

  // Each pixel gets FRAME_LENGTH + 1 samples of the frame that ends here. The
  // value is taken before depth 1, since a new frame may take effect at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_frame_length <= 8'd0;
    end else if (ambient_valid && ambient_frame_end) begin
      build_frame_length <= frame_length;
    end
  end

  // COMMAND WRITE RECORDS
  // A command write reaches the macro at depth 5, too late for the reads of
  // the three tiles that follow it. The columns keep the written data, and
  // these records tell them which tile takes it.
  logic       record_valid4;
  logic       record_valid5;
  logic [8:0] record_address4;
  logic [8:0] record_address5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid4 <= 1'b0;
      record_valid5 <= 1'b0;
    end else begin
      record_valid4 <= command_write_request;
      record_valid5 <= record_valid4;
    end
  end

  always_ff @(posedge clk) begin
    record_address4 <= command_address;
    record_address5 <= record_address4;
  end

  // FORWARD HITS OF THE TILE AT DEPTH 2
  assign slots.hit3 = command_write_request & (command_address == address2);
  assign slots.hit4 = record_valid4 & (record_address4 == address2);
  assign slots.hit5 = record_valid5 & (record_address5 == address2);

  // BUILDER INTERLOCK
  assign ports_busy = ambient_valid | valid2 | valid3;
  assign frame_end_busy = (ambient_valid & ambient_frame_end) | frame_end1 | frame_end2 | frame_end3 | frame_end4 | build_start;

endmodule
