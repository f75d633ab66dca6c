// Input handshake, tile and subframe counters, throttling and the slot records.
module pbc_ingress
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // PINS
  input  logic pix_valid,
  input  logic pix_sof,
  input  logic pix_cmd,
  output logic pix_ready,

  // ACCEPTANCE
  output logic accept,
  output logic accept_tile,
  output logic [3:0] entry_position,

  // HEAD OF THE PREFETCH
  input  logic word_ready_next,
  input  logic bin_ready_next,
  input  entry_t next_entry,
  input  entry_t sof_entry,

  // SETTINGS AS THE ACCEPTED TILE SEES THEM
  input  logic [4:0] ambient_gate_next,
  input  logic [7:0] frame_length_next,
  output logic [4:0] ambient_gate_active,
  output logic [7:0] frame_length_active,

  input  logic build_busy,
  input  logic swap_pending,
  input  logic bist_request,
  input  logic bist_hold,
  input  logic bist_clear,
  input  logic packer_empty,
  input  logic fetch_idle,

  // TILE CONTROL AT DEPTH 0
  output logic tile_valid,
  output logic command_valid,
  output entry_t tile_entry,
  output logic tile_sof,
  output logic [2:0] tile_phase,

  // JOINED TILE AT DEPTH 2
  output logic join_tile,
  output logic join_apply,
  output entry_t join_entry,

  // ITEMS AT DEPTHS 5 AND 6
  output logic slot5_valid,
  output slot_t slot5,
  output logic slot6_valid,
  output slot_t slot6,

  output logic bin_read0,
  output logic [6:0] bin_read_word,
  output logic pipe_idle,

  // AMBIENT TILE AT DEPTH 0
  output logic ambient_valid,
  output logic [5:0] ambient_tile,
  output logic [2:0] ambient_phase,
  output logic ambient_frame_end
);

  // HANDSHAKE
  entry_t accepted_entry;
  logic throttle;
  logic [1:0] extra;
  logic [1:0] extra_after;

  assign accept = pix_valid && pix_ready;
  assign accept_tile = accept && !pix_cmd;
  assign accepted_entry = pix_sof ? sof_entry : next_entry;
  assign throttle = accept_tile && accepted_entry.mode == MODE_2X2 && SLOTS_2X2 > 1;

  always_comb begin
    if (throttle) begin
      extra_after = 2'(SLOTS_2X2 - 1);
    end else if (extra != 2'd0) begin
      extra_after = extra - 2'd1;
    end else begin
      extra_after = 2'd0;
    end
  end

  // The slices synchronize the reset once more and leave it at the second edge after the top.
  // pix_ready rises at that edge at the earliest, so that a tile meets no slice in reset.
  logic slices_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slices_released <= 1'b0;
    end else begin
      slices_released <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      extra <= 2'd0;
    end else begin
      pix_ready <= word_ready_next && bin_ready_next && extra_after == 2'd0 && !bist_request && !bist_hold
                   && !bist_clear && slices_released;
      extra <= extra_after;
    end
  end

  // TILE, SUBFRAME AND FRAME COUNTERS
  logic [10:0] next_index;
  logic [10:0] accepted_index;
  logic frame_started;
  logic [10:0] subframe;
  logic last_subframe;
  logic new_frame;
  logic [4:0] sof_ambient_gate;
  logic [2:0] accepted_phase;
  logic accepted_ambient;
  logic accepted_frame_end;

  assign accepted_index = pix_sof ? 11'd0 : next_index;
  assign last_subframe = subframe == {frame_length_active, 3'b111};
  assign new_frame = !frame_started || last_subframe;

  // The builder counts a frame's last ambient tile as busy from depth 0 on
  assign sof_ambient_gate = build_busy ? ambient_gate_active : ambient_gate_next;

  // A frame end starts a build only with none pending or running and no swap pending, so that no
  // build writes the page that a swap makes active. A last subframe that wraps without pix_sof
  // passes its ambient gate again.
  logic build_free;

  assign build_free = !build_busy && !swap_pending;

  always_comb begin
    if (pix_sof) begin
      accepted_phase = new_frame ? 3'd0 : subframe[2:0] + 3'd1;
      accepted_ambient = sof_ambient_gate == 5'd0;
      accepted_frame_end = 1'b0;
    end else begin
      accepted_phase = subframe[2:0];
      accepted_ambient = frame_started && next_index[10:6] == ambient_gate_active;
      accepted_frame_end = frame_started && next_index[10:6] == ambient_gate_active && next_index[5:0] == 6'd63
                           && last_subframe && build_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      frame_started <= 1'b0;
      subframe <= '0;
      ambient_gate_active <= '0;
      frame_length_active <= '0;
    end else if (bist_clear) begin
      next_index <= '0;
      frame_started <= 1'b0;
      subframe <= '0;
    end else if (accept_tile) begin
      next_index <= accepted_index + 11'd1;
      if (pix_sof) begin
        frame_started <= 1'b1;
        ambient_gate_active <= sof_ambient_gate;
        if (new_frame) begin
          subframe <= '0;
          frame_length_active <= frame_length_next;
        end else begin
          subframe <= subframe + 11'd1;
        end
      end
    end
  end

  // DEPTH 0
  logic slot0_valid;
  slot_t slot0;
  logic ambient0;
  logic frame_end0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot0 <= '0;
      ambient0 <= 1'b0;
      frame_end0 <= 1'b0;
      bin_read0 <= 1'b0;
      tile_phase <= '0;
    end else if (accept) begin
      slot0_valid <= 1'b1;
      slot0.command <= pix_cmd;
      slot0.group <= 2'd0;
      slot0.last_group <= pix_cmd || accepted_entry.mode != MODE_2X2 || SLOTS_2X2 == 1;
      slot0.sof <= accept_tile && pix_sof;
      slot0.gate <= accepted_index[10:6];
      slot0.tile <= accepted_index[5:0];
      slot0.entry <= pix_cmd ? '0 : accepted_entry;
      ambient0 <= accept_tile && accepted_ambient;
      frame_end0 <= accept_tile && accepted_frame_end;
      bin_read0 <= accept_tile && accepted_index[3:0] == 4'd0;
      tile_phase <= accepted_phase;
    end else if (extra != 2'd0) begin
      slot0_valid <= 1'b1;
      slot0.group <= slot0.group + 2'd1;
      slot0.last_group <= extra == 2'd1;
      ambient0 <= 1'b0;
      frame_end0 <= 1'b0;
      bin_read0 <= 1'b0;
    end else begin
      slot0_valid <= 1'b0;
      ambient0 <= 1'b0;
      frame_end0 <= 1'b0;
      bin_read0 <= 1'b0;
    end
  end

  assign tile_valid = slot0_valid && !slot0.command && slot0.group == 2'd0;
  assign command_valid = slot0_valid && slot0.command;
  assign tile_entry = slot0.entry;
  assign tile_sof = slot0.sof;
  assign entry_position = next_index[3:0];
  assign ambient_valid = ambient0;
  assign ambient_tile = slot0.tile;
  assign ambient_phase = tile_phase;
  assign ambient_frame_end = frame_end0;
  assign bin_read_word = {slot0.gate, slot0.tile[5:4]} + 7'd1;

  // DEPTHS 1 TO 8
  slot_t slot [1:6];
  logic [6:1] record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[5:1], slot0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (slot0_valid) begin
      slot[1] <= slot0;
    end
    for (int d = 2; d <= 6; d++) begin
      if (record_valid[d-1]) begin
        slot[d] <= slot[d-1];
      end
    end
  end

  assign join_tile = record_valid[2] && !slot[2].command;
  assign join_apply = join_tile && slot[2].sof && slot[2].group == 2'd0;
  assign join_entry = slot[2].entry;
  assign slot5_valid = record_valid[5];
  assign slot5 = slot[5];
  assign slot6_valid = record_valid[6];
  assign slot6 = slot[6];
  assign pipe_idle = !slot0_valid && record_valid == '0 && extra == 2'd0 && packer_empty && fetch_idle;

endmodule
