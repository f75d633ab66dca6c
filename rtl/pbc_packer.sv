// Packs normalized macropixels and status replies into output beats.
module pbc_packer
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ITEMS AT DEPTHS 5 AND 6
  input  logic slot5_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t slot5,                 // its sof and last-group flags are read at depth 6
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic slot6_valid,
  input  slot_t slot6,
  input  logic [4*NORM_UNITS-1:0] norm_valid,
  input  logic [4*NORM_UNITS-1:0] norm_sat,
  input  logic [4*12*NORM_UNITS-1:0] norm_value,
  input  logic [1:0] join_valid,
  input  logic [1:0] join_sat,
  input  logic [2*12-1:0] join_value,
  input  logic [63:0] reply,

  // BEAT SENT AT DEPTH 7
  output logic [31:0] lane_valid,
  output logic [31:0] lane_sat,
  output logic [32*12-1:0] lane_count,

  // PINS AT DEPTH 8
  output logic mp_valid,
  output logic mp_status,
  output logic [15:0] mp_tag,

  output logic packer_empty
);

  // OPEN BEAT
  // The centre keeps the state of the open beat. It decides one cycle ahead whether the beat
  // leaves, so that every lane group can gate its lanes from a register of its own.
  logic open;
  logic open_reply;
  logic [5:0] open_first;
  logic [4:0] open_gate;
  logic [2:0] open_mode;
  logic open_sof;
  logic [5:0] open_last;
  logic [2:0] open_tiles;
  logic open_complete;                 // every group of the last tile is in
  logic [1:0] open_budget;
  logic emit;

  logic take;
  logic reply_valid;

  assign take = !open || emit;
  assign reply_valid = slot6_valid && slot6.command;

  // State after this edge
  logic open_next;
  logic open_reply_next;
  logic [5:0] open_first_next;
  logic [4:0] open_gate_next;
  logic [2:0] open_mode_next;
  logic open_sof_next;
  logic [5:0] open_last_next;
  logic [2:0] open_tiles_next;
  logic open_complete_next;
  logic [1:0] open_budget_next;

  always_comb begin
    open_next = open;
    open_reply_next = open_reply;
    open_first_next = open_first;
    open_gate_next = open_gate;
    open_mode_next = open_mode;
    open_sof_next = open_sof;
    open_last_next = open_last;
    open_tiles_next = open_tiles;
    open_complete_next = open_complete;
    open_budget_next = open_budget - 2'd1;
    if (take) begin
      open_next = slot6_valid;
      open_reply_next = reply_valid;
      open_first_next = slot6.tile;
      open_gate_next = slot6.gate;
      open_mode_next = slot6.entry.mode;
      open_sof_next = slot6.sof;
      open_last_next = slot6.tile;
      open_tiles_next = 3'd1;
      open_complete_next = slot6.last_group;
      open_budget_next = 2'd3 - slot6.group;
    end else if (slot6_valid) begin
      open_last_next = slot6.tile;
      open_complete_next = slot6.last_group;
      if (slot6.group == 2'd0) begin
        open_tiles_next = open_tiles + 3'd1;
      end
    end
  end

  // Emission in the next cycle, with the item then at depth 6
  logic tile_next;
  logic full_next;
  logic closed_next;
  logic mergeable_next;
  logic emit_next;

  assign tile_next = slot5_valid && !slot5.command;
  assign full_next = open_mode_next == MODE_2X2 || (open_mode_next == MODE_4X4 && open_tiles_next == 3'd4);
  assign closed_next = open_reply_next || (open_complete_next && (full_next || open_last_next == 6'd63));
  assign mergeable_next = tile_next && !open_reply_next && slot5.entry.mode == open_mode_next
                          && slot5.gate == open_gate_next
                          && (slot5.group != 2'd0 ? slot5.tile == open_last_next
                                                  : open_complete_next && slot5.tile == open_last_next + 6'd1);
  assign emit_next = open_next && (closed_next || open_budget_next == 2'd0 || (slot5_valid && !mergeable_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_reply <= 1'b0;
      open_complete <= 1'b0;
      open_budget <= 2'd0;
      open_tiles <= 3'd0;
      emit <= 1'b0;
    end else begin
      open <= open_next;
      open_reply <= open_reply_next;
      open_complete <= open_complete_next;
      open_budget <= open_budget_next;
      open_tiles <= open_tiles_next;
      emit <= emit_next;
    end
  end

  always_ff @(posedge clk) begin
    open_first <= open_first_next;
    open_gate <= open_gate_next;
    open_mode <= open_mode_next;
    open_sof <= open_sof_next;
    open_last <= open_last_next;
  end

  // LANE GROUPS
  beat_control_t control;

  assign control.take = take;
  assign control.merge = slot6_valid && !take;
  assign control.reply = reply_valid;
  assign control.tile = slot6_valid && !slot6.command;
  assign control.mode = slot6.entry.mode;
  assign control.group = slot6.group;
  assign control.position = open_tiles[1:0];

  // Units 0 and 1 of every slice go to every group, for 4x4 and 8x4
  logic [7:0] shared_valid;
  logic [7:0] shared_sat;
  logic [8*12-1:0] shared_value;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 2; u++) begin
        shared_valid[2*s + u] = norm_valid[NORM_UNITS*s + u];
        shared_sat[2*s + u] = norm_sat[NORM_UNITS*s + u];
        shared_value[12*(2*s + u) +: 12] = norm_value[12*(NORM_UNITS*s + u) +: 12];
      end
    end
  end

  pbc_packer_group #(
    .GROUP(0)
  ) u_group0 (
    .clk(clk),
    .control(control),
    .emit_next(emit_next),
    .local_valid(norm_valid[NORM_UNITS*0 +: NORM_UNITS]),
    .local_sat(norm_sat[NORM_UNITS*0 +: NORM_UNITS]),
    .local_value(norm_value[12*NORM_UNITS*0 +: 12*NORM_UNITS]),
    .shared_valid(shared_valid),
    .shared_sat(shared_sat),
    .shared_value(shared_value),
    .join_valid(join_valid),
    .join_sat(join_sat),
    .join_value(join_value),
    .reply(reply),
    .lane_valid(lane_valid[7:0]),
    .lane_sat(lane_sat[7:0]),
    .lane_count(lane_count[95:0])
  );

  // Joined bins and replies fill lanes of group 0 alone
  pbc_packer_group #(
    .GROUP(1)
  ) u_group1 (
    .clk(clk),
    .control(control),
    .emit_next(emit_next),
    .local_valid(norm_valid[NORM_UNITS*1 +: NORM_UNITS]),
    .local_sat(norm_sat[NORM_UNITS*1 +: NORM_UNITS]),
    .local_value(norm_value[12*NORM_UNITS*1 +: 12*NORM_UNITS]),
    .shared_valid(shared_valid),
    .shared_sat(shared_sat),
    .shared_value(shared_value),
    .join_valid(2'b0),
    .join_sat(2'b0),
    .join_value(24'b0),
    .reply(64'b0),
    .lane_valid(lane_valid[15:8]),
    .lane_sat(lane_sat[15:8]),
    .lane_count(lane_count[191:96])
  );

  pbc_packer_group #(
    .GROUP(2)
  ) u_group2 (
    .clk(clk),
    .control(control),
    .emit_next(emit_next),
    .local_valid(norm_valid[NORM_UNITS*2 +: NORM_UNITS]),
    .local_sat(norm_sat[NORM_UNITS*2 +: NORM_UNITS]),
    .local_value(norm_value[12*NORM_UNITS*2 +: 12*NORM_UNITS]),
    .shared_valid(shared_valid),
    .shared_sat(shared_sat),
    .shared_value(shared_value),
    .join_valid(2'b0),
    .join_sat(2'b0),
    .join_value(24'b0),
    .reply(64'b0),
    .lane_valid(lane_valid[23:16]),
    .lane_sat(lane_sat[23:16]),
    .lane_count(lane_count[287:192])
  );

  pbc_packer_group #(
    .GROUP(3)
  ) u_group3 (
    .clk(clk),
    .control(control),
    .emit_next(emit_next),
    .local_valid(norm_valid[NORM_UNITS*3 +: NORM_UNITS]),
    .local_sat(norm_sat[NORM_UNITS*3 +: NORM_UNITS]),
    .local_value(norm_value[12*NORM_UNITS*3 +: 12*NORM_UNITS]),
    .shared_valid(shared_valid),
    .shared_sat(shared_sat),
    .shared_value(shared_value),
    .join_valid(2'b0),
    .join_sat(2'b0),
    .join_value(24'b0),
    .reply(64'b0),
    .lane_valid(lane_valid[31:24]),
    .lane_sat(lane_sat[31:24]),
    .lane_count(lane_count[383:288])
  );

  // PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mp_valid <= 1'b0;
      mp_status <= 1'b0;
      mp_tag <= '0;
    end else begin
      mp_valid <= emit;
      mp_status <= emit && open_reply;
      mp_tag <= (emit && !open_reply) ? {open_sof, 1'b0, open_mode, open_gate, open_first} : '0;
    end
  end

  assign packer_empty = !open;

endmodule
