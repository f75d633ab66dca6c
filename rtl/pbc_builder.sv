// Frame map builder: accumulator histogram, hot bin, next map page and clears.
module pbc_builder (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           build_start,
  input  logic [7:0]     build_frame_length,
  input  logic [13:0]    hot_limit,
  input  logic           next_page,
  input  logic [2:0]     command_in_flight,
  input  logic           bin_read_in_flight,
  input  logic           ambient_busy,
  input  logic           abandon,

  // A PORTS
  input  logic [255:0]   read_data,          // port 1 data flops
  output logic           read_request,
  output logic [8:0]     read_address,
  output logic           clear_request,
  output logic [8:0]     clear_address,

  // M PORT 0
  output logic           map_write_request,
  output logic [7:0]     map_write_address,
  output logic [127:0]   map_write_data,

  // RESULTS
  output logic           build_busy,
  output logic           build_done,
  output logic [4:0]     hot_bin,
  output logic [17*14-1:0] histogram
);

  localparam int COLUMNS = 16;
  localparam int BITS = 16;

  typedef enum logic [2:0] {
    IDLE,
    HISTOGRAM,
    SETTLE,
    MAP,
    FINISH
  } state_t;

  state_t     state;
  logic [8:0] index;
  logic       build_page;
  logic [15:0] saturation_limit;
  logic [13:0] build_hot_limit;

  // CLOCK GATE
  logic gate_enable;
  logic build_clock;

  assign gate_enable = build_start | (state != IDLE) | build_done;

  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(build_clock)
  );

  // ISSUE
  // A read issued in cycle i reaches the macros at edge i+2, and its clear
  // reaches the A port 0 registers at edge i+2 as well. Slots three and two
  // deep in cycle i own those edges, so the slot records are sampled one
  // cycle early.
  logic command_at_depth2;
  logic command_at_depth3;
  logic read_free;
  logic clear_free;
  logic holding_valid;
  logic issue;
  logic last_index;

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      command_at_depth2 <= 1'b0;
      command_at_depth3 <= 1'b0;
    end else begin
      command_at_depth2 <= command_in_flight[1];
      command_at_depth3 <= command_in_flight[2];
    end
  end

  assign read_free = ~command_at_depth3 & ~ambient_busy;
  assign clear_free = ~command_at_depth2;
  assign last_index = index == 9'd511;

  always_comb begin
    case (state)
      HISTOGRAM: issue = read_free;
      // The last row of a tile waits until the previous map word has gone.
      MAP: issue = read_free & clear_free & ((index[2:0] != 3'd7) | ~holding_valid);
      default: issue = 1'b0;
    endcase
  end

  assign read_request = issue;
  assign read_address = (state == MAP) ? {index[2:0], index[8:3]} : index;

  // READ PIPELINE
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       map1;
  logic       map2;
  logic       map3;
  logic       last1;
  logic       last2;
  logic       last3;
  logic [8:0] address1;
  logic [2:0] row2;
  logic [2:0] row3;
  logic [5:0] tile2;
  logic [5:0] tile3;

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (abandon) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge build_clock) begin
    map1 <= state == MAP;
    map2 <= map1;
    map3 <= map2;
    last1 <= last_index;
    last2 <= last1;
    last3 <= last2;
    address1 <= read_address;
    row2 <= address1[8:6];
    row3 <= row2;
    tile2 <= address1[5:0];
    tile3 <= tile2;
  end

  assign clear_request = valid1 & map1;
  assign clear_address = address1;

  // SEQUENCE
  logic ready_for_map;
  logic finished;

  assign finished = (state == FINISH) & ~valid1 & ~valid2 & ~valid3 & ~holding_valid;

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 9'd0;
      build_page <= 1'b0;
    end else if (abandon) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (build_start) begin
            state <= HISTOGRAM;
            index <= 9'd0;
            build_page <= next_page;
          end
        end

        HISTOGRAM: begin
          if (issue) begin
            index <= index + 9'd1;
            if (last_index) begin
              state <= SETTLE;
            end
          end
        end

        SETTLE: begin
          if (ready_for_map) begin
            state <= MAP;
          end
        end

        MAP: begin
          if (issue) begin
            index <= index + 9'd1;
            if (last_index) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          if (finished) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Every sample of a frame of FRAME_LENGTH + 1 samples per pixel at 255
  always_ff @(posedge build_clock) begin
    if (state == IDLE) begin
      saturation_limit <= {build_frame_length, 8'd0} + 16'd255 - {8'd0, build_frame_length};
      build_hot_limit <= hot_limit;
    end
  end

  // ACCUMULATOR VALUES
  logic [15:0] value [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      value[c] = read_data[16*c +: 16];
    end
  end

  // HISTOGRAM COUNTS
  // Threshold j counts the values of bit length j + 1 or more, so histogram
  // bin b is the difference of thresholds b - 1 and b. The first stage counts
  // the four accumulators of each slice column, whose two macros sit together.
  localparam int GROUPS = COLUMNS / 4;

  logic [2:0]  group_count [GROUPS][BITS];
  logic [2:0]  group_count_next [GROUPS][BITS];
  logic [4:0]  count_sum [BITS];
  logic [13:0] at_least [BITS];
  logic        counted;
  logic        counted_last;
  logic        counts_final;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < BITS; j++) begin
        group_count_next[g][j] = 3'd0;
        for (int k = 0; k < 4; k++) begin
          group_count_next[g][j] = group_count_next[g][j] + {2'd0, (value[4*g + k] >> j) != 16'd0};
        end
      end
    end
  end

  always_ff @(posedge build_clock) begin
    group_count <= group_count_next;
  end

  always_comb begin
    for (int j = 0; j < BITS; j++) begin
      count_sum[j] = {2'd0, group_count[0][j]} + {2'd0, group_count[1][j]} + {2'd0, group_count[2][j]} + {2'd0, group_count[3][j]};
    end
  end

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
      counted_last <= 1'b0;
      counts_final <= 1'b0;
    end else begin
      counted <= valid3 & ~map3;
      counted_last <= valid3 & ~map3 & last3;
      counts_final <= counted & counted_last;
    end
  end

  always_ff @(posedge build_clock) begin
    for (int j = 0; j < BITS; j++) begin
      if (state == IDLE) begin
        at_least[j] <= 14'd0;
      end else if (counted) begin
        at_least[j] <= at_least[j] + {9'd0, count_sum[j]};
      end
    end
  end

  // HOT BIN
  // Bins h and above hold at most HOT_LIMIT pixels when threshold h - 1 does,
  // so bit j of the mask disables every value with bit j set.
  logic [BITS-1:0] hot_mask;

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      ready_for_map <= 1'b0;
    end else begin
      ready_for_map <= counts_final | (ready_for_map & (state == SETTLE));
    end
  end

  always_ff @(posedge build_clock) begin
    if (counts_final) begin
      for (int j = 0; j < BITS; j++) begin
        hot_mask[j] <= at_least[j] <= build_hot_limit;
      end
    end
  end

  // MAP WORDS
  // Row p of column c lands in bit 8c + p of the four map words, which is
  // bit 8cl + p of slice c / 4. Values at 65,535 pass the saturation limit too.
  logic [COLUMNS-1:0] enable;
  logic [127:0]       assembly;
  logic [127:0]       assembled;
  logic               tile_complete;
  logic               map_write_grant;
  logic [5:0]         holding_tile;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      enable[c] = ((value[c] & hot_mask) == 16'd0) & (value[c] < saturation_limit);
      assembled[8*c +: 8] = {enable[c], assembly[8*c + 1 +: 7]};
    end
  end

  assign tile_complete = valid3 & map3 & (row3 == 3'd7);

  always_ff @(posedge build_clock) begin
    if (valid3 && map3) begin
      assembly <= assembled;
    end
    if (tile_complete) begin
      map_write_data <= assembled;
      holding_tile <= tile3;
    end
  end

  // The map word waits for an edge that no command or bin-table read owns.
  assign map_write_grant = holding_valid & ~command_in_flight[0] & ~bin_read_in_flight;
  assign map_write_request = map_write_grant;
  assign map_write_address = {1'b0, build_page, holding_tile};

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
    end else if (abandon) begin
      holding_valid <= 1'b0;
    end else if (tile_complete) begin
      holding_valid <= 1'b1;
    end else if (map_write_grant) begin
      holding_valid <= 1'b0;
    end
  end

  // RESULTS
  logic [4:0] hot_bin_next;

  always_comb begin
    hot_bin_next = 5'd17;
    for (int j = BITS - 1; j >= 0; j--) begin
      if (hot_mask[j]) begin
        hot_bin_next = 5'(j + 1);
      end
    end
  end

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      build_done <= 1'b0;
    end else begin
      build_done <= finished & ~abandon;
    end
  end

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      hot_bin <= 5'd0;
      histogram <= '0;
    end else if (finished && !abandon) begin
      hot_bin <= hot_bin_next;
      histogram[0 +: 14] <= 14'd8192 - at_least[0];
      for (int b = 1; b < BITS; b++) begin
        histogram[14*b +: 14] <= at_least[b - 1] - at_least[b];
      end
      histogram[14*BITS +: 14] <= at_least[BITS - 1];
    end
  end

  assign build_busy = state != IDLE;

endmodule
