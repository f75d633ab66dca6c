// Joined 8x8 and 8x16 bins from the slices' 8x4 sums, normalized at the top.
module pbc_join
  import pbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // TILE AT DEPTH 2
  input  logic tile_valid,
  input  logic [2:0] tile_mode,
  input  logic [4*13-1:0] raw_sum,
  input  logic [4*6-1:0] raw_count,
  input  logic [3:0] raw_sat,

  // SETTINGS OF THE TILE
  input  logic [11:0] gain,
  input  logic [4:0] shift,
  input  logic [7:0] offset,
  input  logic [32*12-1:0] gain_table,

  // UNIT OUTPUTS AT DEPTH 6
  output logic [1:0] join_valid,
  output logic [1:0] join_sat,
  output logic [2*12-1:0] join_value
);

  // SLICE SUMS
  logic [12:0] slice_sum [4];
  logic [5:0] slice_count [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_sum[s] = raw_sum[13*s +: 13];
      slice_count[s] = raw_count[6*s +: 6];
    end
  end

  // JOIN REGISTER AT DEPTH 3
  logic joined;
  logic whole_tile;
  logic [1:0] unit_valid;
  logic [14:0] unit_sum [2];
  logic [7:0] unit_count [2];
  logic [1:0] unit_sat;
  logic [2:0] unit_size_log2;
  logic [11:0] unit_gain;
  logic [4:0] unit_shift;
  logic [7:0] unit_offset;

  assign joined = tile_valid && (tile_mode == MODE_8X8 || tile_mode == MODE_8X16);
  assign whole_tile = tile_mode == MODE_8X16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= '0;
    end else begin
      unit_valid <= {joined && !whole_tile, joined};
    end
  end

  // Unit 0 takes columns 0 to 7 or the whole tile, unit 1 columns 8 to 15
  always_ff @(posedge clk) begin
    if (joined) begin
      if (whole_tile) begin
        unit_sum[0] <= 15'(slice_sum[0]) + 15'(slice_sum[1]) + 15'(slice_sum[2]) + 15'(slice_sum[3]);
        unit_count[0] <= 8'(slice_count[0]) + 8'(slice_count[1]) + 8'(slice_count[2]) + 8'(slice_count[3]);
        unit_sat[0] <= |raw_sat;
        unit_size_log2 <= 3'd7;
      end else begin
        unit_sum[0] <= 15'(slice_sum[0]) + 15'(slice_sum[1]);
        unit_count[0] <= 8'(slice_count[0]) + 8'(slice_count[1]);
        unit_sat[0] <= raw_sat[0] | raw_sat[1];
        unit_size_log2 <= 3'd6;
      end
      unit_sum[1] <= 15'(slice_sum[2]) + 15'(slice_sum[3]);
      unit_count[1] <= 8'(slice_count[2]) + 8'(slice_count[3]);
      unit_sat[1] <= raw_sat[2] | raw_sat[3];
      unit_gain <= gain;
      unit_shift <= shift;
      unit_offset <= offset;
    end
  end

  // NORMALIZATION, STAGES AT DEPTHS 4 TO 6
  for (genvar u = 0; u < 2; u++) begin : g_unit
    pbc_norm_unit #(
      .SUM_WIDTH(15),
      .COUNT_WIDTH(8)
    ) u_norm (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(unit_valid[u]),
      .in_sum(unit_sum[u]),
      .in_count(unit_count[u]),
      .in_size_log2(u == 0 ? unit_size_log2 : 3'd6),
      .in_sat(unit_sat[u]),
      .in_gain(unit_gain),
      .in_shift(unit_shift),
      .in_offset(unit_offset),
      .in_table(gain_table),
      .out_valid(join_valid[u]),
      .out_value(join_value[12*u +: 12]),
      .out_sat(join_sat[u])
    );
  end

endmodule
