// Input register, enable mask, 2x2 sums and statistics tap of one slice.
module pbc_slice_input (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [255:0] pix_data,
  input  logic tile_load,
  input  logic tile_valid,
  input  logic [2:0] tile_mode,
  input  logic [1:0] tile_gain_set,
  input  logic [1:0] tile_offset_set,
  input  logic tile_sof,
  input  logic [2:0] tile_phase,
  input  logic [31:0] tile_mask,
  output logic [63:0] cmd_word,
  output logic [31:0] tap_data,
  output logic pair_valid,
  output logic [2:0] pair_mode,
  output logic [1:0] pair_gain_set,
  output logic [1:0] pair_offset_set,
  output logic pair_sof,
  output logic [7:0][9:0] pair_sum,
  output logic [7:0][2:0] pair_count,
  output logic [7:0] pair_sat
);

  // INPUT REGISTER
  logic input_clock;
  logic [255:0] pixels;

  pbc_clock_gate u_input_gate (
    .clk(clk),
    .enable(tile_load),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    pixels <= pix_data;
  end

  assign cmd_word = pixels[63:0];

  // MASK AND SATURATION
  logic [31:0][7:0] masked;
  logic [31:0] saturated;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      masked[p] = tile_mask[p] ? pixels[8*p +: 8] : 8'd0;
      saturated[p] = tile_mask[p] & (&pixels[8*p +: 8]);
    end
  end

  // 2X2 SUMS
  logic [7:0][9:0] next_sum;
  logic [7:0][2:0] next_count;
  logic [7:0] next_sat;

  // Macropixel 4a + b holds rows 2b, 2b+1 of columns 2a, 2a+1
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 4; b++) begin
        next_sum[4*a+b] = 10'(masked[16*a+2*b]) + 10'(masked[16*a+2*b+1]) + 10'(masked[16*a+2*b+8]) + 10'(masked[16*a+2*b+9]);
        next_count[4*a+b] = 3'(tile_mask[16*a+2*b]) + 3'(tile_mask[16*a+2*b+1]) + 3'(tile_mask[16*a+2*b+8]) + 3'(tile_mask[16*a+2*b+9]);
        next_sat[4*a+b] = saturated[16*a+2*b] | saturated[16*a+2*b+1] | saturated[16*a+2*b+8] | saturated[16*a+2*b+9];
      end
    end
  end

  // STATISTICS TAP
  logic [31:0] next_tap;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      next_tap[8*column +: 8] = pixels[8*(8*column+32'(tile_phase)) +: 8];
    end
  end

  // DEPTH 1 REGISTER
  logic pair_clock;

  pbc_clock_gate u_pair_gate (
    .clk(clk),
    .enable(tile_valid),
    .test_enable(scan_en),
    .gated_clock(pair_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= tile_valid;
    end
  end

  always_ff @(posedge pair_clock) begin
    pair_mode <= tile_mode;
    pair_gain_set <= tile_gain_set;
    pair_offset_set <= tile_offset_set;
    pair_sof <= tile_sof;
    pair_sum <= next_sum;
    pair_count <= next_count;
    pair_sat <= next_sat;
    tap_data <= next_tap;
  end

endmodule
