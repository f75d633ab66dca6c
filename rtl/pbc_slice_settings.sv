// Pending and active normalization settings of one slice.
module pbc_slice_settings (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_write,
  input  logic [pbc_pkg::CFG_ADDRESS_WIDTH-1:0] cfg_address,
  input  logic [pbc_pkg::CFG_DATA_WIDTH-1:0] cfg_data,
  input  logic apply,
  input  logic [1:0] gain_set,
  input  logic [1:0] offset_set,
  output logic [32*12-1:0] gain_table,
  output logic [11:0] gain,
  output logic [4:0] shift,
  output logic [7:0] offset
);

  logic [31:0][11:0] pending_table;
  logic [3:0][11:0] pending_gain;
  logic [3:0][4:0] pending_shift;
  logic [3:0][7:0] pending_offset;

  logic [31:0][11:0] active_table;
  logic [3:0][11:0] active_gain;
  logic [3:0][4:0] active_shift;
  logic [3:0][7:0] active_offset;

  // The gates also open in reset. A two-state simulation that starts with the reset already low
  // sees no falling edge, and the reset values then load at the clock edges.
  logic in_reset;

  assign in_reset = !rst_n;

  // PENDING TABLE
  // Each written word has a gate of its own, which costs less than a hold multiplexer on every bit.
  for (genvar k = 0; k < 32; k++) begin : g_table
    logic entry_clock;
    logic [11:0] entry;

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(in_reset || (cfg_write && cfg_address == pbc_pkg::CFG_TABLE_BASE + 6'(k))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= pbc_pkg::gain_table_reset(k + 1);
      end else begin
        entry <= cfg_data[11:0];
      end
    end

    assign pending_table[k] = entry;
  end

  // PENDING SETS
  for (genvar s = 0; s < 4; s++) begin : g_set
    logic gain_clock;
    logic offset_clock;
    logic [11:0] gain_entry;
    logic [4:0] shift_entry;
    logic [7:0] offset_entry;

    pbc_clock_gate u_gain_gate (
      .clk(clk),
      .enable(in_reset || (cfg_write && cfg_address == pbc_pkg::CFG_GAIN_BASE + 6'(s))),
      .test_enable(scan_en),
      .gated_clock(gain_clock)
    );

    pbc_clock_gate u_offset_gate (
      .clk(clk),
      .enable(in_reset || (cfg_write && cfg_address == pbc_pkg::CFG_OFFSET_BASE + 6'(s))),
      .test_enable(scan_en),
      .gated_clock(offset_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        gain_entry <= pbc_pkg::GAIN_RESET;
        shift_entry <= pbc_pkg::SHIFT_RESET;
      end else begin
        gain_entry <= cfg_data[11:0];
        shift_entry <= cfg_data[16:12];
      end
    end

    always_ff @(posedge offset_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset_entry <= '0;
      end else begin
        offset_entry <= cfg_data[7:0];
      end
    end

    assign pending_gain[s] = gain_entry;
    assign pending_shift[s] = shift_entry;
    assign pending_offset[s] = offset_entry;
  end

  // ACTIVE COPY
  logic active_clock;

  pbc_clock_gate u_active_gate (
    .clk(clk),
    .enable(in_reset || apply),
    .test_enable(scan_en),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 32; k++) begin
        active_table[k] <= pbc_pkg::gain_table_reset(k + 1);
      end
      for (int s = 0; s < 4; s++) begin
        active_gain[s] <= pbc_pkg::GAIN_RESET;
        active_shift[s] <= pbc_pkg::SHIFT_RESET;
        active_offset[s] <= '0;
      end
    end else begin
      active_table <= pending_table;
      active_gain <= pending_gain;
      active_shift <= pending_shift;
      active_offset <= pending_offset;
    end
  end

  // SET SELECTION
  assign gain_table = active_table;
  assign gain = active_gain[gain_set];
  assign shift = active_shift[gain_set];
  assign offset = active_offset[offset_set];

endmodule
