// Map macro with its input registers, read-data flops and BIST collar.
module pbc_sram256 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT 0, READ AND WRITE
  input  logic        port0_request,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_data,
  output logic [31:0] port0_read_data,

  // PORT 1, READ
  input  logic        port1_request,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data,

  // MAP BUILDER WRITE, FROM REGISTERS BESIDE THE MACRO
  input  logic        build_write,
  input  logic [7:0]  build_address,
  input  logic [31:0] build_data,

  // BIST
  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic        bist_port1,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_fail_clear,
  output logic        bist_fail
);

  // FUNCTIONAL INPUT REGISTERS
  logic        request0;
  logic        write0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        request1;
  logic [7:0]  address1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request0 <= 1'b0;
      request1 <= 1'b0;
    end else begin
      request0 <= port0_request;
      request1 <= port1_request;
    end
  end

  always_ff @(posedge clk) begin
    write0 <= port0_write;
    address0 <= port0_address;
    data0 <= port0_data;
    address1 <= port1_address;
  end

  // BIST COLLAR REGISTERS
  logic       in_range;
  logic       collar_select;
  logic       collar_access0;
  logic       collar_write0;
  logic       collar_read1;
  logic [7:0] collar_address;
  logic       collar_data;

  // The engine walks 512 words, so this macro idles for the upper half.
  assign in_range = ~bist_address[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      collar_access0 <= 1'b0;
      collar_write0 <= 1'b0;
      collar_read1 <= 1'b0;
    end else begin
      collar_select <= bist_enable;
      collar_access0 <= bist_request & in_range & (bist_write | ~bist_port1);
      collar_write0 <= bist_request & in_range & bist_write;
      collar_read1 <= bist_request & in_range & ~bist_write & bist_port1;
    end
  end

  always_ff @(posedge clk) begin
    collar_address <= bist_address[7:0];
    collar_data <= bist_data;
  end

  // BUILDER WRITE
  // The builder writes in a cycle that no command or bin-table read owns, so
  // its registers bypass the functional ones and keep logic off the command path.
  logic        functional_csb0;
  logic        functional_web0;
  logic [7:0]  functional_addr0;
  logic [31:0] functional_din0;

  assign functional_csb0 = ~(request0 | build_write);
  assign functional_web0 = ~(write0 | build_write);
  assign functional_addr0 = build_write ? build_address : address0;
  assign functional_din0 = build_write ? build_data : data0;

  // COLLAR MULTIPLEXERS
  logic        macro_csb0;
  logic        macro_web0;
  logic [7:0]  macro_addr0;
  logic [31:0] macro_din0;
  logic        macro_csb1;
  logic [7:0]  macro_addr1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  assign macro_csb0 = collar_select ? ~collar_access0 : functional_csb0;
  assign macro_web0 = collar_select ? ~collar_write0 : functional_web0;
  assign macro_addr0 = collar_select ? collar_address : functional_addr0;
  assign macro_din0 = collar_select ? {32{collar_data}} : functional_din0;
  assign macro_csb1 = collar_select ? ~collar_read1 : ~request1;
  assign macro_addr1 = collar_select ? collar_address : address1;

  // MACRO CLOCK GATE
  // Port 0 is clocked in a cycle that selects it and in the cycle after,
  // whose edge samples csb high and deselects the port. The macro keeps the
  // wordline of a selected port on until that port's next edge, which would
  // otherwise leave the row on port 0's bitlines while the clock is stopped.
  // Port 1 is selected in nearly every cycle and runs on the ungated clock.
  logic accessed0;
  logic macro_clock0;

  // Set in reset, so that the port is clocked deselected throughout a reset
  // and an access cut short by it is closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessed0 <= 1'b1;
    end else begin
      accessed0 <= ~macro_csb0;
    end
  end

  pbc_clock_gate u_macro_gate0 (
    .clk(clk),
    .enable(~macro_csb0 | accessed0),
    .test_enable(scan_en),
    .gated_clock(macro_clock0)
  );

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(macro_clock0),
    .csb0(macro_csb0),
    .web0(macro_web0),
    .wmask0(4'hF),
    .addr0(macro_addr0),
    .din0(macro_din0),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(macro_csb1),
    .addr1(macro_addr1),
    .dout1(macro_dout1)
  );

  // READ-DATA FLOPS
  logic read_pending0;
  logic read_pending1;
  logic read_clock0;
  logic read_clock1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending0 <= 1'b0;
      read_pending1 <= 1'b0;
    end else begin
      read_pending0 <= ~macro_csb0 & macro_web0;
      read_pending1 <= ~macro_csb1;
    end
  end

  // The read data flops are clock gated rather than enabled, so that dout
  // reaches them with no gate in its half-cycle path.
  pbc_clock_gate u_read_gate0 (
    .clk(clk),
    .enable(read_pending0),
    .test_enable(scan_en),
    .gated_clock(read_clock0)
  );

  pbc_clock_gate u_read_gate1 (
    .clk(clk),
    .enable(read_pending1),
    .test_enable(scan_en),
    .gated_clock(read_clock1)
  );

  always_ff @(posedge read_clock0) begin
    port0_read_data <= macro_dout0;
  end

  always_ff @(posedge read_clock1) begin
    port1_read_data <= macro_dout1;
  end

  // BIST COMPARE
  logic check_pending0;
  logic check_pending1;
  logic expect_pending;
  logic check0;
  logic check1;
  logic expected;
  logic mismatch0;
  logic mismatch1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending0 <= 1'b0;
      check_pending1 <= 1'b0;
      check0 <= 1'b0;
      check1 <= 1'b0;
    end else begin
      check_pending0 <= collar_select & collar_access0 & ~collar_write0;
      check_pending1 <= collar_select & collar_read1;
      check0 <= check_pending0;
      check1 <= check_pending1;
    end
  end

  always_ff @(posedge clk) begin
    expect_pending <= collar_data;
    expected <= expect_pending;
  end

  assign mismatch0 = check0 & (port0_read_data != {32{expected}});
  assign mismatch1 = check1 & (port1_read_data != {32{expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_fail_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch0 | mismatch1) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
