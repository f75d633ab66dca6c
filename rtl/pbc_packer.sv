// Packs normalized macropixels and status replies into output beats.
module pbc_packer
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ITEM AT DEPTH 6
  input  logic slot6_valid,
  input  slot_t slot6,
  input  logic [4*NORM_UNITS-1:0] norm_valid,
  input  logic [4*NORM_UNITS-1:0] norm_sat,
  input  logic [4*12*NORM_UNITS-1:0] norm_value,
  input  logic [1:0] join_valid,
  input  logic [1:0] join_sat,
  input  logic [2*12-1:0] join_value,
  input  logic reply_valid,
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

  // ARRIVING GROUP
  logic tile_item;
  logic [1:0] merge_position;

  assign tile_item = slot6_valid && !slot6.command;

  // Lanes of the arriving group for the tile placed at position 0 or after the open beat's tiles
  logic [31:0] new_valid;
  logic [31:0] new_sat;
  logic [32*12-1:0] new_count;
  logic [31:0] merge_valid;
  logic [31:0] merge_sat;
  logic [32*12-1:0] merge_count;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic source_valid;
      logic source_sat;
      logic [11:0] source_value;
      logic [1:0] position;
      logic placed_new;
      logic placed_merge;
      logic joined_unit;
      int slice;
      int unit;

      source_valid = 1'b0;
      source_sat = 1'b0;
      source_value = '0;
      position = 2'd0;
      placed_new = 1'b0;
      placed_merge = 1'b0;
      joined_unit = 1'b0;
      slice = 0;
      unit = 0;

      case (slot6.entry.mode)
        MODE_2X2: begin
          slice = lane / 8;
          unit = (lane % 8) % NORM_UNITS;
          placed_new = slot6.group == 2'((lane % 8) / NORM_UNITS);
          placed_merge = placed_new;
        end
        MODE_4X4: begin
          slice = (lane % 8) / 2;
          unit = lane % 2;
          position = 2'(lane / 8);
          placed_new = position == 2'd0;
          placed_merge = position == merge_position;
        end
        MODE_8X4: begin
          slice = lane % 4;
          position = 2'(lane / 4);
          placed_new = lane < 4;
          placed_merge = lane < 16 && position == merge_position;
        end
        MODE_8X8: begin
          joined_unit = 1'(lane % 2);
          position = 2'(lane / 2);
          placed_new = lane < 2;
          placed_merge = lane < 8 && position == merge_position;
        end
        default: begin
          position = 2'(lane);
          placed_new = lane == 0;
          placed_merge = lane < 4 && position == merge_position;
        end
      endcase

      if (slot6.entry.mode == MODE_8X8 || slot6.entry.mode == MODE_8X16) begin
        source_valid = join_valid[joined_unit];
        source_sat = join_sat[joined_unit];
        source_value = joined_unit ? join_value[23:12] : join_value[11:0];
      end else begin
        source_valid = norm_valid[NORM_UNITS*slice + unit];
        source_sat = norm_sat[NORM_UNITS*slice + unit];
        source_value = norm_value[12*(NORM_UNITS*slice + unit) +: 12];
      end

      new_valid[lane] = tile_item && placed_new && source_valid;
      new_sat[lane] = new_valid[lane] && source_sat;
      new_count[12*lane +: 12] = new_valid[lane] ? source_value : 12'd0;
      merge_valid[lane] = tile_item && placed_merge && source_valid;
      merge_sat[lane] = merge_valid[lane] && source_sat;
      merge_count[12*lane +: 12] = merge_valid[lane] ? source_value : 12'd0;
    end
  end

  // OPEN BEAT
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
  logic [31:0] open_valid;
  logic [31:0] open_sat;
  logic [32*12-1:0] open_count;

  logic full;
  logic closed;
  logic mergeable;
  logic emit;
  logic take;

  assign merge_position = open_tiles[1:0];
  assign full = open_mode == MODE_2X2 || (open_mode == MODE_4X4 && open_tiles == 3'd4);
  assign closed = open_reply || (open_complete && (full || open_last == 6'd63));
  assign mergeable = tile_item && !open_reply && slot6.entry.mode == open_mode && slot6.gate == open_gate
                     && (slot6.group != 2'd0 ? slot6.tile == open_last
                                             : open_complete && slot6.tile == open_last + 6'd1);
  assign emit = open && (closed || open_budget == 2'd0 || (slot6_valid && !mergeable));
  assign take = !open || emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_reply <= 1'b0;
      open_complete <= 1'b0;
      open_budget <= 2'd0;
      open_tiles <= 3'd0;
    end else if (take) begin
      open <= slot6_valid;
      open_reply <= reply_valid;
      open_complete <= slot6.last_group;
      open_budget <= 2'd3 - slot6.group;
      open_tiles <= 3'd1;
    end else if (slot6_valid) begin
      open_complete <= slot6.last_group;
      open_budget <= open_budget - 2'd1;
      if (slot6.group == 2'd0) begin
        open_tiles <= open_tiles + 3'd1;
      end
    end else begin
      open_budget <= open_budget - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      open_first <= slot6.tile;
      open_gate <= slot6.gate;
      open_mode <= slot6.entry.mode;
      open_sof <= slot6.sof;
      open_last <= slot6.tile;
      if (reply_valid) begin
        open_valid <= '0;
        open_sat <= '0;
        open_count <= {320'b0, reply};
      end else begin
        open_valid <= new_valid;
        open_sat <= new_sat;
        open_count <= new_count;
      end
    end else if (slot6_valid) begin
      open_last <= slot6.tile;
      open_valid <= open_valid | merge_valid;
      open_sat <= open_sat | merge_sat;
      open_count <= open_count | merge_count;
    end
  end

  // BEAT TO THE SLICES
  assign lane_valid = emit ? open_valid : '0;
  assign lane_sat = emit ? open_sat : '0;
  assign lane_count = emit ? open_count : '0;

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
