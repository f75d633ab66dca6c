// Map build sequencer: passes, reads and clears for the columns, histogram sums and hot bin.
module pbc_builder
  import pbc_memory_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           build_start,
  input  logic [7:0]     build_frame_length,
  input  logic [13:0]    hot_limit,
  input  logic           next_page,
  input  logic [2:1]     command_in_flight,
  input  logic           port_busy,          // M port 0 is taken at the next edge
  input  logic           ambient_busy,
  input  logic           abandon,

  // COLUMNS
  output build_bus_t     build,
  input  logic [4*12-1:0] histogram_count,   // column s at [12s +: 12]

  // RESULTS
  output logic           build_busy,
  output logic           build_end,          // HISTOGRAM and HOT_BIN load at this edge
  output logic           build_abandoned,
  output logic [4:0]     hot_bin,
  output logic [17*14-1:0] histogram
);

  localparam int COLUMNS = 4;
  localparam int BINS = 17;

  typedef enum logic [2:0] {
    IDLE,
    HISTOGRAM,
    COUNT,
    SUMS,
    MAP,
    FINISH,
    RESULTS
  } state_t;

  state_t      state;
  logic [8:0]  index;
  logic        build_page;
  logic [15:0] saturation_limit;
  logic [13:0] build_hot_limit;
  logic [4:0]  build_hot_bin;
  logic        column_enable;
  logic        histogram_clear;
  logic        build_done;

  // CLOCK GATE
  logic gate_enable;
  logic build_clock;

  assign gate_enable = build_start | (state != IDLE) | build_done | column_enable | ~rst_n;

  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(build_clock)
  );

  // ISSUE
  // A read issued in cycle i reaches the macros at edge i+2, and its clear
  // reaches them at edge i+3. Slots three and two deep in cycle i own those
  // edges, so the slot records are sampled one cycle early.
  logic command_at_depth2;
  logic command_at_depth3;
  logic read_free;
  logic clear_free;
  logic holding;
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
      MAP: issue = read_free & clear_free & ((index[2:0] != 3'd7) | ~holding);
      default: issue = 1'b0;
    endcase
  end

  // READ PIPELINE
  // Stage 3 is the cycle in which the columns' port 1 data flops hold the word.
  logic       count1;
  logic       count2;
  logic       count3;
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
  logic       kill;

  // SUMS and RESULTS read no memory and run to their end. An abandoned build
  // then goes idle without taking in its results.
  assign kill = abandon & (state != SUMS) & (state != RESULTS);

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      count1 <= 1'b0;
      count2 <= 1'b0;
      count3 <= 1'b0;
      map1 <= 1'b0;
      map2 <= 1'b0;
      map3 <= 1'b0;
    end else if (kill) begin
      count1 <= 1'b0;
      count2 <= 1'b0;
      count3 <= 1'b0;
      map1 <= 1'b0;
      map2 <= 1'b0;
      map3 <= 1'b0;
    end else begin
      count1 <= issue & (state == HISTOGRAM);
      count2 <= count1;
      count3 <= count2;
      map1 <= issue & (state == MAP);
      map2 <= map1;
      map3 <= map2;
    end
  end

  always_ff @(posedge build_clock) begin
    last1 <= last_index;
    last2 <= last1;
    last3 <= last2;
    address1 <= build.read_address;
    row2 <= address1[8:6];
    row3 <= row2;
    tile2 <= address1[5:0];
    tile3 <= tile2;
  end

  // MAP WRITES
  // Mirror of the columns' holding flags, which all follow the same rule.
  logic tile_complete;

  assign tile_complete = map3 & (row3 == 3'd7);

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (kill) begin
      holding <= 1'b0;
    end else if (tile_complete) begin
      holding <= 1'b1;
    end else if (!port_busy) begin
      holding <= 1'b0;
    end
  end

  // STREAMS
  // The columns rotate their partial histograms out from bin 16 down to bin 1,
  // once after the histogram pass for the hot bin and once at the end of the
  // build for the histogram registers. Bin 0 holds the rest of the 8,192 pixels.
  logic       counted_last;
  logic       counts_final;
  logic       drained;
  logic       stream_start;
  logic       streaming;
  logic [4:0] stream_bin;
  logic       total_valid;
  logic [4:0] total_bin;
  logic       bin0;

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      counted_last <= 1'b0;
      counts_final <= 1'b0;
    end else begin
      counted_last <= count3 & last3;
      counts_final <= counted_last;
    end
  end

  assign drained = ~map1 & ~map2 & ~map3 & ~holding;
  assign stream_start = (((state == COUNT) & counts_final) | ((state == FINISH) & drained)) & ~abandon;

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      total_valid <= 1'b0;
      bin0 <= 1'b0;
    end else begin
      streaming <= stream_start | (streaming & (stream_bin != 5'd1));
      total_valid <= streaming;
      bin0 <= total_valid & (total_bin == 5'd1);
    end
  end

  always_ff @(posedge build_clock) begin
    if (stream_start) begin
      stream_bin <= 5'(BINS - 1);
    end else if (streaming) begin
      stream_bin <= stream_bin - 5'd1;
    end
  end

  // SEQUENCE
  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 9'd0;
      build_page <= 1'b0;
    end else if (kill) begin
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
              state <= COUNT;
            end
          end
        end

        COUNT: begin
          if (stream_start) begin
            state <= SUMS;
          end
        end

        SUMS: begin
          if (bin0) begin
            state <= abandon ? IDLE : MAP;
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
          if (stream_start) begin
            state <= RESULTS;
          end
        end

        RESULTS: begin
          if (bin0) begin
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

  // HISTOGRAM SUMS AND HOT BIN
  // Suffix sums over the bins seen so far give the hot bin: the last bin from
  // 16 down whose suffix still fits HOT_LIMIT.
  logic [13:0] column_sum;
  logic [13:0] bin_total;
  logic [13:0] suffix;
  logic [13:0] suffix_next;

  always_comb begin
    column_sum = 14'd0;
    for (int s = 0; s < COLUMNS; s++) begin
      column_sum = column_sum + {2'd0, histogram_count[12*s +: 12]};
    end
  end

  always_ff @(posedge build_clock) begin
    bin_total <= column_sum;
    total_bin <= stream_bin;
  end

  assign suffix_next = suffix + bin_total;

  always_ff @(posedge build_clock) begin
    if (stream_start && state == COUNT) begin
      suffix <= 14'd0;
      build_hot_bin <= 5'(BINS);
    end else if (total_valid && state == SUMS) begin
      suffix <= suffix_next;
      if (suffix_next <= build_hot_limit) begin
        build_hot_bin <= total_bin;
      end
    end
  end

  // RESULTS
  // Bins 16 to 1 collect in a staging register, and HISTOGRAM and HOT_BIN
  // take them only in the cycle that the build ends, since an abandon can
  // come in any cycle of the stream. The staging register shifts on every
  // builder clock: the stream's 16 totals are the last it holds at bin0.
  logic [14*(BINS-1)-1:0] staged_histogram;
  logic                   results_end;

  assign results_end = (state == RESULTS) & bin0 & ~abandon;

  always_ff @(posedge build_clock) begin
    staged_histogram <= {staged_histogram[14*(BINS-2)-1:0], bin_total};
  end

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      hot_bin <= 5'd0;
      histogram <= '0;
    end else if (results_end) begin
      histogram <= {staged_histogram, 14'd8192 - suffix};
      hot_bin <= build_hot_bin;
    end
  end

  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      build_done <= 1'b0;
    end else begin
      build_done <= results_end;
    end
  end

  assign build_busy = state != IDLE;
  assign build_end = results_end;

  // ABANDONED FLAG
  // column_enable follows a build from its start strobe, so it also catches a
  // start that the abandon swallows. build_done excludes a build that took its
  // results in the cycle before the abandon.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_abandoned <= 1'b0;
    end else if (results_end) begin
      build_abandoned <= 1'b0;
    end else if (abandon && column_enable && !build_done) begin
      build_abandoned <= 1'b1;
    end
  end

  // BROADCAST
  // Every signal but the read request leaves from a register.
  always_ff @(posedge build_clock or negedge rst_n) begin
    if (!rst_n) begin
      column_enable <= 1'b0;
      histogram_clear <= 1'b0;
    end else begin
      column_enable <= build_start | (state != IDLE);
      histogram_clear <= build_start & (state == IDLE);
    end
  end

  assign build.enable = column_enable;
  assign build.abandon = abandon;
  assign build.read = issue;
  assign build.read_address = (state == MAP) ? {index[2:0], index[8:3]} : index;
  assign build.clear = map1;
  assign build.clear_address = address1;
  assign build.count = count3;
  assign build.map = map3;
  assign build.row = row3;
  assign build.tile = tile3;
  assign build.page = build_page;
  assign build.histogram_clear = histogram_clear;
  assign build.histogram_shift = streaming;
  assign build.hot_bin = build_hot_bin;
  assign build.saturation_limit = saturation_limit;

endmodule
