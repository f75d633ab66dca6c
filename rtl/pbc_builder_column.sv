// Map builder datapath of one column: partial histogram, map words and their writes.
module pbc_builder_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SEQUENCER
  input  logic        enable,
  input  logic        abandon,
  input  logic        count,              // read_data holds a histogram read
  input  logic        map,                // read_data holds a map read
  input  logic [2:0]  row,
  input  logic [5:0]  tile,
  input  logic        page,
  input  logic        histogram_clear,
  input  logic        histogram_shift,
  input  logic [4:0]  hot_bin,
  input  logic [15:0] saturation_limit,
  output logic [11:0] histogram_count,    // bin 16, then one bin lower per shift

  // A PORT 1 DATA FLOPS
  input  logic [63:0] read_data,

  // M PORT 0
  input  logic        port_busy,          // a command or bin-table read takes the next edge
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam int VALUES = 4;
  localparam int BINS = 17;

  // CLOCK GATE
  logic build_clock;

  // The gate opens in reset too, so that the reset registers behind it see a clock edge while reset
  // is held, in simulation as in the netlist.
  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clock(build_clock)
  );

  // BIT LENGTHS
  // Bin b holds the values of bit length b. Bin 0 is left to the sequencer,
  // which takes it from the total.
  logic [15:0] value [VALUES];
  logic [4:0]  length_next [VALUES];
  logic [4:0]  length [VALUES];
  logic        counted;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      value[k] = read_data[16*k +: 16];
      length_next[k] = 5'd0;
      for (int j = 0; j < 16; j++) begin
        if (value[k][j]) begin
          length_next[k] = 5'(j + 1);
        end
      end
    end
  end

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= count;
    end
  end

  always_ff @(posedge build_clock) begin
    if (count) begin
      length <= length_next;
    end
  end

  // PARTIAL HISTOGRAM
  // The sequencer reads it twice by rotating it out from bin 16 down, one bin
  // per shift, so that sixteen shifts bring it back in place.
  logic [2:0]  bin_count [1:BINS-1];
  logic [11:0] histogram [1:BINS-1];

  always_comb begin
    for (int b = 1; b < BINS; b++) begin
      bin_count[b] = 3'd0;
      for (int k = 0; k < VALUES; k++) begin
        bin_count[b] = bin_count[b] + {2'd0, length[k] == 5'(b)};
      end
    end
  end

  always_ff @(posedge build_clock) begin
    for (int b = 1; b < BINS; b++) begin
      if (histogram_clear) begin
        histogram[b] <= 12'd0;
      end else if (histogram_shift) begin
        histogram[b] <= (b == 1) ? histogram[BINS - 1] : histogram[b - 1];
      end else if (counted) begin
        histogram[b] <= histogram[b] + {9'd0, bin_count[b]};
      end
    end
  end

  assign histogram_count = histogram[BINS - 1];

  // ENABLES
  // A value is disabled from bit length hot_bin up, so bit j of the mask
  // stands for bit length j + 1. Values at 65,535 pass the saturation limit too.
  logic [15:0]       hot_mask;
  logic [VALUES-1:0] enabled;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      hot_mask[j] = 5'(j + 1) >= hot_bin;
    end
    for (int k = 0; k < VALUES; k++) begin
      enabled[k] = ((value[k] & hot_mask) == 16'd0) & (value[k] < saturation_limit);
    end
  end

  // MAP WORD
  // Row r of slice column k lands in bit 8k + r. The rows of a tile come in
  // order, so each shifts in from the top of its byte.
  logic [31:0] assembly;
  logic [31:0] assembled;
  logic        tile_complete;
  logic        holding;
  logic [5:0]  holding_tile;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      assembled[8*k +: 8] = {enabled[k], assembly[8*k + 1 +: 7]};
    end
  end

  assign tile_complete = map & (row == 3'd7);

  always_ff @(posedge build_clock) begin
    if (map) begin
      assembly <= assembled;
    end
    if (tile_complete) begin
      write_data <= assembled;
      holding_tile <= tile;
    end
  end

  // MAP WRITE
  // The word waits for an edge that no command or bin-table read owns, and
  // then drives the macro's builder write for one cycle.
  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      write_request <= 1'b0;
    end else if (abandon) begin
      holding <= 1'b0;
      write_request <= 1'b0;
    end else begin
      write_request <= holding & ~port_busy;
      if (tile_complete) begin
        holding <= 1'b1;
      end else if (!port_busy) begin
        holding <= 1'b0;
      end
    end
  end

  assign write_address = {1'b0, page, holding_tile};

endmodule
