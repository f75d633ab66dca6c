// Normalization of one macropixel sum by offset, gain and shift, in three stages.
module pbc_norm_unit #(
  parameter int SUM_WIDTH = 15,
  parameter int COUNT_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [SUM_WIDTH-1:0] in_sum,
  input  logic [COUNT_WIDTH-1:0] in_count,
  input  logic [2:0] in_size_log2,
  input  logic in_sat,
  input  logic [11:0] in_gain,
  input  logic [4:0] in_shift,
  input  logic [7:0] in_offset,
  input  logic [32*12-1:0] in_table,
  output logic out_valid,
  output logic [11:0] out_value,
  output logic out_sat
);

  localparam int OFFSET_WIDTH = COUNT_WIDTH + 8;
  localparam int DIFFERENCE_WIDTH = (SUM_WIDTH > OFFSET_WIDTH ? SUM_WIDTH : OFFSET_WIDTH) + 1;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 16;

  logic a_valid;
  logic [SUM_WIDTH-1:0] a_value;
  logic [15:0] a_gain;
  logic [4:0] a_shift;
  logic a_sat;

  logic b_valid;
  logic [PRODUCT_WIDTH-1:0] b_product;
  logic [4:0] b_shift;
  logic b_sat;

  // CLOCK GATE
  logic unit_clock;

  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid | a_valid | b_valid | out_valid),
    .test_enable(scan_en),
    .gated_clock(unit_clock)
  );

  // STAGE A: OFFSET AND TABLE GAIN
  logic [OFFSET_WIDTH-1:0] offset_total;
  logic [DIFFERENCE_WIDTH-1:0] difference;
  logic [COUNT_WIDTH+4:0] scaled_count;
  logic [4:0] table_index;
  logic [11:0] table_entry;
  logic [15:0] table_gain;

  assign offset_total = OFFSET_WIDTH'(in_count) * OFFSET_WIDTH'(in_offset);
  assign difference = DIFFERENCE_WIDTH'(in_sum) - DIFFERENCE_WIDTH'(offset_total);

  // Index k - 1 = floor((32n - 1) / N), which is ceil(32n / N) - 1 for n of 1 or more
  assign scaled_count = {in_count - COUNT_WIDTH'(1), 5'b11111};
  assign table_index = 5'(scaled_count >> in_size_log2);
  assign table_entry = in_table[12*table_index +: 12];
  assign table_gain = 16'((24'(in_gain) * 24'(table_entry)) >> 8);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  // A macropixel with no enabled pixel has a zero sum, so it leaves as 0 without a flag.
  always_ff @(posedge unit_clock) begin
    a_value <= difference[DIFFERENCE_WIDTH-1] ? '0 : difference[SUM_WIDTH-1:0];
    a_gain <= table_gain;
    a_shift <= in_shift;
    a_sat <= in_sat;
  end

  // STAGE B: PRODUCT
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    b_product <= PRODUCT_WIDTH'(a_value) * PRODUCT_WIDTH'(a_gain);
    b_shift <= a_shift;
    b_sat <= a_sat;
  end

  // STAGE C: SHIFT AND SATURATE
  logic [PRODUCT_WIDTH-1:0] shifted;

  assign shifted = b_product >> b_shift;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= b_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    out_value <= (|shifted[PRODUCT_WIDTH-1:12]) ? 12'hFFF : shifted[11:0];
    out_sat <= b_sat;
  end

endmodule
