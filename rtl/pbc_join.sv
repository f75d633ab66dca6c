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

  // SETTINGS OF THE TILE, AND THE ACTIVE TABLE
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
  logic [4:0] unit_index [2];
  logic [1:0] unit_sat;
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
  logic [14:0] sum [2];
  logic [7:0] count [2];
  logic [4:0] table_index [2];

  always_comb begin
    if (whole_tile) begin
      sum[0] = 15'(slice_sum[0]) + 15'(slice_sum[1]) + 15'(slice_sum[2]) + 15'(slice_sum[3]);
      count[0] = 8'(slice_count[0]) + 8'(slice_count[1]) + 8'(slice_count[2]) + 8'(slice_count[3]);
    end else begin
      sum[0] = 15'(slice_sum[0]) + 15'(slice_sum[1]);
      count[0] = 8'(slice_count[0]) + 8'(slice_count[1]);
    end
    sum[1] = 15'(slice_sum[2]) + 15'(slice_sum[3]);
    count[1] = 8'(slice_count[2]) + 8'(slice_count[3]);

    // TABLE[k] with k = ceil(32n / N), so index k - 1 = (n - 1) / 2 for 8x8 and (n - 1) / 4 for 8x16.
    // An empty bin takes TABLE[32] and leaves as 0.
    table_index[0] = whole_tile ? 5'((count[0] - 8'd1) >> 2) : 5'((count[0] - 8'd1) >> 1);
    table_index[1] = 5'((count[1] - 8'd1) >> 1);
  end

  logic join_clock;

  pbc_clock_gate u_join_gate (
    .clk(clk),
    .enable(joined),
    .test_enable(scan_en),
    .gated_clock(join_clock)
  );

  always_ff @(posedge join_clock) begin
    for (int u = 0; u < 2; u++) begin
      unit_sum[u] <= sum[u];
      unit_count[u] <= count[u];
      unit_index[u] <= table_index[u];
    end
    unit_sat[0] <= whole_tile ? |raw_sat : raw_sat[0] | raw_sat[1];
    unit_sat[1] <= raw_sat[2] | raw_sat[3];
    unit_gain <= gain;
    unit_shift <= shift;
    unit_offset <= offset;
  end

  // NORMALIZATION, STAGES AT DEPTHS 4 TO 6
  // The arithmetic is that of the slices' units, but each product is formed in two halves that
  // the next stage adds, because a whole product after the table lookup does not fit one cycle
  // at the joined widths.
  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic unit_clock;
    logic a_valid;
    logic [14:0] a_value;
    logic [17:0] a_low;
    logic [17:0] a_high;
    logic [4:0] a_shift;
    logic a_sat;
    logic b_valid;
    logic [22:0] b_low;
    logic [22:0] b_high;
    logic [4:0] b_shift;
    logic b_sat;
    logic out_valid;
    logic [11:0] out_value;
    logic out_sat;

    // The gate also runs in reset, so that the valid bits behind it take their reset value
    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(unit_valid[u] | a_valid | b_valid | out_valid | !rst_n),
      .test_enable(scan_en),
      .gated_clock(unit_clock)
    );

    always_ff @(posedge unit_clock or negedge rst_n) begin
      if (!rst_n) begin
        a_valid <= 1'b0;
        b_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        a_valid <= unit_valid[u];
        b_valid <= a_valid;
        out_valid <= b_valid;
      end
    end

    // Stage A: offset, table entry and the halves of the table gain
    logic [15:0] offset_total;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] difference;             // bit 15 is 0 whenever the difference is not negative
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0] table_entry;

    assign offset_total = 16'(unit_count[u]) * 16'(unit_offset);
    assign difference = 17'(unit_sum[u]) - 17'(offset_total);
    assign table_entry = gain_table[12*unit_index[u] +: 12];

    // A bin with no enabled pixel has a zero sum, so it leaves as 0 without a flag.
    always_ff @(posedge unit_clock) begin
      a_value <= difference[16] ? '0 : difference[14:0];
      a_low <= 18'(unit_gain) * 18'(table_entry[5:0]);
      a_high <= 18'(unit_gain) * 18'(table_entry[11:6]);
      a_shift <= unit_shift;
      a_sat <= unit_sat[u];
    end

    // Stage B: table gain, then the halves of the product
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] table_product;          // the gain takes bits 23 to 8
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] table_gain;

    assign table_product = {a_high, 6'd0} + 24'(a_low);
    assign table_gain = table_product[23:8];

    always_ff @(posedge unit_clock) begin
      b_low <= 23'(a_value) * 23'(table_gain[7:0]);
      b_high <= 23'(a_value) * 23'(table_gain[15:8]);
      b_shift <= a_shift;
      b_sat <= a_sat;
    end

    // Stage C: product, shift and saturation
    logic [30:0] product;
    logic [30:0] shifted;

    assign product = {b_high, 8'd0} + 31'(b_low);
    assign shifted = product >> b_shift;

    always_ff @(posedge unit_clock) begin
      out_value <= (|shifted[30:12]) ? 12'hFFF : shifted[11:0];
      out_sat <= b_sat;
    end

    assign join_valid[u] = out_valid;
    assign join_value[12*u +: 12] = out_value;
    assign join_sat[u] = out_sat;
  end

endmodule
