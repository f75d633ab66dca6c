// 4x4 and 8x4 sums of one slice, held for every group of a throttled tile.
module pbc_adder_tree (
  input  logic clk,
  input  logic scan_en,
  input  logic pair_valid,
  input  logic [2:0] pair_mode,
  input  logic [1:0] pair_gain_set,
  input  logic [1:0] pair_offset_set,
  input  logic [7:0][9:0] pair_sum,
  input  logic [7:0][2:0] pair_count,
  input  logic [7:0] pair_sat,
  output logic [2:0] held_mode,
  output logic [1:0] held_gain_set,
  output logic [1:0] held_offset_set,
  output logic [7:0][9:0] held_pair_sum,
  output logic [7:0][2:0] held_pair_count,
  output logic [7:0] held_pair_sat,
  output logic [1:0][11:0] quad_sum,
  output logic [1:0][4:0] quad_count,
  output logic [1:0] quad_sat,
  output logic [12:0] raw_sum,
  output logic [5:0] raw_count,
  output logic raw_sat
);

  // 4X4 SUMS
  logic [1:0][11:0] next_quad_sum;
  logic [1:0][4:0] next_quad_count;
  logic [1:0] next_quad_sat;

  // Row quad q joins 2x2 macropixels 2q and 2q+1 of both column pairs
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      next_quad_sum[q] = 12'(pair_sum[2*q]) + 12'(pair_sum[2*q+1]) + 12'(pair_sum[2*q+4]) + 12'(pair_sum[2*q+5]);
      next_quad_count[q] = 5'(pair_count[2*q]) + 5'(pair_count[2*q+1]) + 5'(pair_count[2*q+4]) + 5'(pair_count[2*q+5]);
      next_quad_sat[q] = pair_sat[2*q] | pair_sat[2*q+1] | pair_sat[2*q+4] | pair_sat[2*q+5];
    end
  end

  // 8X4 SUM
  logic [12:0] next_raw_sum;
  logic [5:0] next_raw_count;
  logic next_raw_sat;

  assign next_raw_sum = 13'(next_quad_sum[0]) + 13'(next_quad_sum[1]);
  assign next_raw_count = 6'(next_quad_count[0]) + 6'(next_quad_count[1]);
  assign next_raw_sat = |pair_sat;

  // DEPTH 2 REGISTER
  logic held_clock;

  pbc_clock_gate u_held_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_mode <= pair_mode;
    held_gain_set <= pair_gain_set;
    held_offset_set <= pair_offset_set;
    held_pair_sum <= pair_sum;
    held_pair_count <= pair_count;
    held_pair_sat <= pair_sat;
    quad_sum <= next_quad_sum;
    quad_count <= next_quad_count;
    quad_sat <= next_quad_sat;
    raw_sum <= next_raw_sum;
    raw_count <= next_raw_count;
    raw_sat <= next_raw_sat;
  end

endmodule
