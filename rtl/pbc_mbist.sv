// March C- engine that tests the twelve macros in parallel through their collars.
module pbc_mbist
  import pbc_memory_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_request,
  input  logic        pipe_idle,
  input  logic [11:0] macro_fail,

  // STATUS
  output logic        bist_hold,
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_clear,

  // COLLAR BUS
  output collar_t     collar
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH
  } state_t;

  localparam logic [8:0] LAST_WORD = 9'd511;

  state_t     state;
  logic       pass;                    // 0: port 0 reads, 1: port 1 reads
  logic [2:0] element;
  logic [8:0] address;
  logic       second;                  // write half of a read-write element
  logic [2:0] flush_count;

  // CLOCK GATE
  logic gate_enable;
  logic engine_clock;

  assign gate_enable = bist_request | (state != IDLE) | bist_clear | ~rst_n;

  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(engine_clock)
  );

  // ELEMENT DECODE
  logic single;
  logic descending;
  logic next_descending;
  logic last_address;
  logic address_done;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == LAST_WORD);
  assign address_done = single | second;

  // SEQUENCE
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
      flush_count <= 3'd0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= DRAIN;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end

        DRAIN: begin
          if (pipe_idle) begin
            state <= MARCH;
            pass <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          if (!address_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? LAST_WORD : 9'd0;
            end else if (!pass) begin
              pass <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state <= FLUSH;
              flush_count <= 3'd0;
            end
          end
        end

        FLUSH: begin
          // The last compare lands in the wrappers five edges after the last operation.
          flush_count <= flush_count + 3'd1;
          if (flush_count == 3'd4) begin
            state <= IDLE;
            bist_done <= 1'b1;
            bist_fail <= |macro_fail;
            bist_clear <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // STATUS
  assign bist_running = state != IDLE;
  assign bist_hold = bist_request | bist_running;

  // COLLAR BUS
  // The bus leaves from registers, because it crosses the die to every wrapper.
  logic       expected;
  logic       collar_enable;
  logic       collar_request;
  logic       collar_write;
  logic       collar_fail_clear;
  logic       collar_port1;
  logic [8:0] collar_address;
  logic       collar_data;

  // Reads expect what the previous element wrote, writes store its complement
  always_comb begin
    case (element)
      3'd1: expected = second;
      3'd2: expected = ~second;
      3'd3: expected = second;
      3'd4: expected = ~second;
      default: expected = 1'b0;
    endcase
  end

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      collar_enable <= 1'b0;
      collar_request <= 1'b0;
      collar_write <= 1'b0;
      collar_fail_clear <= 1'b0;
    end else begin
      collar_enable <= (state == MARCH) | (state == FLUSH);
      collar_request <= state == MARCH;
      collar_write <= (element == 3'd0) | second;
      collar_fail_clear <= state == DRAIN;
    end
  end

  always_ff @(posedge engine_clock) begin
    collar_port1 <= pass;
    collar_address <= address;
    collar_data <= expected;
  end

  assign collar.enable = collar_enable;
  assign collar.request = collar_request;
  assign collar.write = collar_write;
  assign collar.port1 = collar_port1;
  assign collar.address = collar_address;
  assign collar.data = collar_data;
  assign collar.fail_clear = collar_fail_clear;

endmodule
