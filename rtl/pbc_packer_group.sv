// Eight output lanes of the open beat, placed above their slice.
module pbc_packer_group
  import pbc_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,

  // BEAT CONTROL
  input  beat_control_t control,
  input  logic emit_next,

  // ITEM AT DEPTH 6
  input  logic [NORM_UNITS-1:0] local_valid,
  input  logic [NORM_UNITS-1:0] local_sat,
  input  logic [12*NORM_UNITS-1:0] local_value,
  input  logic [7:0] shared_valid,          // units 0 and 1 of every slice, unit u of slice s at 2s + u
  input  logic [7:0] shared_sat,
  input  logic [8*12-1:0] shared_value,
  input  logic [1:0] join_valid,
  input  logic [1:0] join_sat,
  input  logic [2*12-1:0] join_value,
  input  logic [63:0] reply,

  // BEAT SENT AT DEPTH 7
  output logic [7:0] lane_valid,
  output logic [7:0] lane_sat,
  output logic [8*12-1:0] lane_count
);

  // Each group keeps its own copy of the emit register, so that no wire across the die lies
  // between it and the lanes it gates. It needs no reset, because it loads at every edge from
  // the centre's next state, which reset holds at 0.
  logic emit;

  always_ff @(posedge clk) begin
    emit <= emit_next;
  end

  // ARRIVING GROUP
  // Lanes of the arriving group for the tile placed at position 0 or after the open beat's tiles
  logic [7:0] new_valid;
  logic [7:0] new_sat;
  logic [8*12-1:0] new_count;
  logic [7:0] merge_valid;
  logic [7:0] merge_sat;
  logic [8*12-1:0] merge_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic source_valid;
      logic source_sat;
      logic [11:0] source_value;
      logic [1:0] position;
      logic placed_new;
      logic placed_merge;
      int lane;
      int unit;
      int shared;
      int joined;

      lane = 8 * GROUP + i;
      source_valid = 1'b0;
      source_sat = 1'b0;
      source_value = '0;
      position = 2'd0;
      placed_new = 1'b0;
      placed_merge = 1'b0;
      unit = i % NORM_UNITS;
      shared = 0;
      joined = 0;

      case (control.mode)
        MODE_2X2: begin
          placed_new = control.group == 2'(i / NORM_UNITS);
          placed_merge = placed_new;
        end
        MODE_4X4: begin
          shared = i;
          position = 2'(GROUP);
          placed_new = position == 2'd0;
          placed_merge = position == control.position;
        end
        MODE_8X4: begin
          shared = 2 * (i % 4);
          position = 2'(lane / 4);
          placed_new = lane < 4;
          placed_merge = lane < 16 && position == control.position;
        end
        MODE_8X8: begin
          joined = i % 2;
          position = 2'(lane / 2);
          placed_new = lane < 2;
          placed_merge = lane < 8 && position == control.position;
        end
        default: begin
          position = 2'(lane);
          placed_new = lane == 0;
          placed_merge = lane < 4 && position == control.position;
        end
      endcase

      if (control.mode == MODE_8X8 || control.mode == MODE_8X16) begin
        source_valid = join_valid[joined];
        source_sat = join_sat[joined];
        source_value = join_value[12*joined +: 12];
      end else if (control.mode == MODE_2X2) begin
        source_valid = local_valid[unit];
        source_sat = local_sat[unit];
        source_value = local_value[12*unit +: 12];
      end else begin
        source_valid = shared_valid[shared];
        source_sat = shared_sat[shared];
        source_value = shared_value[12*shared +: 12];
      end

      new_valid[i] = control.tile && placed_new && source_valid;
      new_sat[i] = new_valid[i] && source_sat;
      new_count[12*i +: 12] = new_valid[i] ? source_value : 12'd0;
      merge_valid[i] = control.tile && placed_merge && source_valid;
      merge_sat[i] = merge_valid[i] && source_sat;
      merge_count[12*i +: 12] = merge_valid[i] ? source_value : 12'd0;
    end
  end

  // OPEN BEAT
  logic [7:0] open_valid;
  logic [7:0] open_sat;
  logic [8*12-1:0] open_count;

  // A reply fills mp_count[63:0], which lies in the lanes of group 0
  always_ff @(posedge clk) begin
    if (control.take) begin
      if (control.reply) begin
        open_valid <= '0;
        open_sat <= '0;
        open_count <= GROUP == 0 ? {32'b0, reply} : '0;
      end else begin
        open_valid <= new_valid;
        open_sat <= new_sat;
        open_count <= new_count;
      end
    end else if (control.merge) begin
      open_valid <= open_valid | merge_valid;
      open_sat <= open_sat | merge_sat;
      open_count <= open_count | merge_count;
    end
  end

  // BEAT TO THE SLICE
  assign lane_valid = emit ? open_valid : '0;
  assign lane_sat = emit ? open_sat : '0;
  assign lane_count = emit ? open_count : '0;

endmodule
