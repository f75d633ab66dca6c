// Four-column slice of the tile: mask, sums, normalization and output lanes.
module pbc_slice #(
  parameter int NORM_UNITS = pbc_pkg::NORM_UNITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [255:0] pix_data,
  input  logic tile_load,
  input  logic tile_valid,
  input  logic [2:0] tile_mode,
  input  logic [1:0] tile_gain_set,
  input  logic [1:0] tile_offset_set,
  input  logic tile_sof,
  input  logic [2:0] tile_phase,
  input  logic [31:0] tile_mask,
  input  logic cfg_write,
  input  logic [pbc_pkg::CFG_ADDRESS_WIDTH-1:0] cfg_address,
  input  logic [pbc_pkg::CFG_DATA_WIDTH-1:0] cfg_data,
  output logic [63:0] cmd_word,
  output logic [31:0] tap_data,
  output logic [12:0] raw_sum,
  output logic [5:0] raw_count,
  output logic raw_sat,
  output logic [NORM_UNITS-1:0] norm_valid,
  output logic [NORM_UNITS-1:0] norm_sat,
  output logic [12*NORM_UNITS-1:0] norm_value,
  input  logic [7:0] lane_valid,
  input  logic [7:0] lane_sat,
  input  logic [95:0] lane_count,
  output logic [7:0] mp_lane_valid,
  output logic [7:0] mp_sat,
  output logic [95:0] mp_count
);

  import pbc_pkg::MODE_2X2;
  import pbc_pkg::MODE_4X4;
  import pbc_pkg::MODE_8X4;

  // Slots a 2x2 tile takes, and the width of their counter
  localparam int GROUPS = (8 + NORM_UNITS - 1) / NORM_UNITS;
  localparam int GROUP_WIDTH = GROUPS > 2 ? 2 : 1;

  // SCAN
  // The chains are stitched in the layout, so the scan pins only stand here as ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // RESET
  // The top's synchronized reset passes one more synchronizer here, which drives the slice's
  // own reset tree. The slice leaves reset two edges after the top.
  logic reset_n;

  pbc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reset_n)
  );

  // INPUT AND 2X2 SUMS
  logic pair_valid;
  logic [2:0] pair_mode;
  logic [1:0] pair_gain_set;
  logic [1:0] pair_offset_set;
  logic pair_sof;
  logic [7:0][9:0] pair_sum;
  logic [7:0][2:0] pair_count;
  logic [7:0] pair_sat;

  pbc_slice_input u_input (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pix_data(pix_data),
    .tile_load(tile_load),
    .tile_valid(tile_valid),
    .tile_mode(tile_mode),
    .tile_gain_set(tile_gain_set),
    .tile_offset_set(tile_offset_set),
    .tile_sof(tile_sof),
    .tile_phase(tile_phase),
    .tile_mask(tile_mask),
    .cmd_word(cmd_word),
    .tap_data(tap_data),
    .pair_valid(pair_valid),
    .pair_mode(pair_mode),
    .pair_gain_set(pair_gain_set),
    .pair_offset_set(pair_offset_set),
    .pair_sof(pair_sof),
    .pair_sum(pair_sum),
    .pair_count(pair_count),
    .pair_sat(pair_sat)
  );

  // 4X4 AND 8X4 SUMS
  logic [2:0] held_mode;
  logic [1:0] held_gain_set;
  logic [1:0] held_offset_set;
  logic [7:0][9:0] held_pair_sum;
  logic [7:0][2:0] held_pair_count;
  logic [7:0] held_pair_sat;
  logic [1:0][11:0] quad_sum;
  logic [1:0][4:0] quad_count;
  logic [1:0] quad_sat;

  pbc_adder_tree u_adder_tree (
    .clk(clk),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_mode(pair_mode),
    .pair_gain_set(pair_gain_set),
    .pair_offset_set(pair_offset_set),
    .pair_sum(pair_sum),
    .pair_count(pair_count),
    .pair_sat(pair_sat),
    .held_mode(held_mode),
    .held_gain_set(held_gain_set),
    .held_offset_set(held_offset_set),
    .held_pair_sum(held_pair_sum),
    .held_pair_count(held_pair_count),
    .held_pair_sat(held_pair_sat),
    .quad_sum(quad_sum),
    .quad_count(quad_count),
    .quad_sat(quad_sat),
    .raw_sum(raw_sum),
    .raw_count(raw_count),
    .raw_sat(raw_sat)
  );

  // SETTINGS
  // The active copy loads as a tile with tile_sof enters the depth 2 register.
  logic [32*12-1:0] gain_table;
  logic [11:0] gain;
  logic [4:0] shift;
  logic [7:0] offset;

  pbc_slice_settings u_settings (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .apply(pair_valid & pair_sof),
    .gain_set(held_gain_set),
    .offset_set(held_offset_set),
    .gain_table(gain_table),
    .gain(gain),
    .shift(shift),
    .offset(offset)
  );

  // GROUP SEQUENCE
  logic issuing;
  logic last_group;
  logic [GROUP_WIDTH-1:0] group_index;

  if (GROUPS > 1) begin : g_groups
    assign last_group = held_mode != MODE_2X2 || group_index == GROUP_WIDTH'(GROUPS - 1);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        group_index <= '0;
      end else if (pair_valid) begin
        group_index <= '0;
      end else if (issuing && !last_group) begin
        group_index <= group_index + GROUP_WIDTH'(1);
      end
    end
  end else begin : g_single
    assign last_group = 1'b1;
    assign group_index = '0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issuing <= 1'b0;
    end else if (pair_valid) begin
      issuing <= 1'b1;
    end else if (last_group) begin
      issuing <= 1'b0;
    end
  end

  // NORMALIZATION UNITS
  logic [NORM_UNITS-1:0] unit_valid;
  logic [NORM_UNITS-1:0] unit_sat;
  logic [12*NORM_UNITS-1:0] unit_value;

  for (genvar u = 0; u < NORM_UNITS; u++) begin : g_unit
    localparam int SUM_WIDTH = u == 0 ? 13 : (u == 1 ? 12 : 10);
    localparam int COUNT_WIDTH = u == 0 ? 6 : (u == 1 ? 5 : 3);

    logic pair_used;
    logic [9:0] selected_sum;
    logic [2:0] selected_count;
    logic selected_sat;

    // 2x2 macropixel j goes to unit j mod NORM_UNITS in group j / NORM_UNITS
    always_comb begin
      pair_used = 1'b0;
      selected_sum = held_pair_sum[u];
      selected_count = held_pair_count[u];
      selected_sat = held_pair_sat[u];
      for (int j = u; j < 8; j += NORM_UNITS) begin
        if (32'(group_index) == j / NORM_UNITS) begin
          pair_used = 1'b1;
          selected_sum = held_pair_sum[j];
          selected_count = held_pair_count[j];
          selected_sat = held_pair_sat[j];
        end
      end
    end

    logic used;
    logic [SUM_WIDTH-1:0] sum;
    logic [COUNT_WIDTH-1:0] count;
    logic sat;
    logic [2:0] size_log2;

    if (u == 0) begin : g_first
      always_comb begin
        case (held_mode)
          MODE_4X4: begin
            used = 1'b1;
            sum = SUM_WIDTH'(quad_sum[0]);
            count = COUNT_WIDTH'(quad_count[0]);
            sat = quad_sat[0];
            size_log2 = 3'd4;
          end
          MODE_8X4: begin
            used = 1'b1;
            sum = raw_sum;
            count = raw_count;
            sat = raw_sat;
            size_log2 = 3'd5;
          end
          default: begin
            used = held_mode == MODE_2X2 && pair_used;
            sum = SUM_WIDTH'(selected_sum);
            count = COUNT_WIDTH'(selected_count);
            sat = selected_sat;
            size_log2 = 3'd2;
          end
        endcase
      end
    end else if (u == 1) begin : g_second
      always_comb begin
        if (held_mode == MODE_4X4) begin
          used = 1'b1;
          sum = quad_sum[1];
          count = quad_count[1];
          sat = quad_sat[1];
          size_log2 = 3'd4;
        end else begin
          used = held_mode == MODE_2X2 && pair_used;
          sum = SUM_WIDTH'(selected_sum);
          count = COUNT_WIDTH'(selected_count);
          sat = selected_sat;
          size_log2 = 3'd2;
        end
      end
    end else begin : g_other
      assign used = held_mode == MODE_2X2 && pair_used;
      assign sum = selected_sum;
      assign count = selected_count;
      assign sat = selected_sat;
      assign size_log2 = 3'd2;
    end

    pbc_norm_unit #(
      .SUM_WIDTH(SUM_WIDTH),
      .COUNT_WIDTH(COUNT_WIDTH)
    ) u_norm (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(issuing & used),
      .in_sum(sum),
      .in_count(count),
      .in_size_log2(size_log2),
      .in_sat(sat),
      .in_gain(gain),
      .in_shift(shift),
      .in_offset(offset),
      .in_table(gain_table),
      .out_valid(unit_valid[u]),
      .out_value(unit_value[12*u +: 12]),
      .out_sat(unit_sat[u])
    );
  end

  // OUTPUT REGISTER
  logic output_clock;

  pbc_clock_gate u_output_gate (
    .clk(clk),
    .enable(|unit_valid),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      norm_valid <= '0;
    end else begin
      norm_valid <= unit_valid;
    end
  end

  always_ff @(posedge output_clock) begin
    norm_sat <= unit_sat;
    norm_value <= unit_value;
  end

  // OUTPUT LANES
  pbc_feedthrough u_feedthrough (
    .clk(clk),
    .rst_n(reset_n),
    .lane_valid(lane_valid),
    .lane_sat(lane_sat),
    .lane_count(lane_count),
    .mp_lane_valid(mp_lane_valid),
    .mp_sat(mp_sat),
    .mp_count(mp_count)
  );

endmodule
