`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  localparam int WORDS = 256;
  localparam real HOLD_NS = 1.0;              // read data turns unknown this long after the rising edge
  localparam real ACCESS_NS = 3.0;            // read data settles this long after the falling edge

  logic [31:0] memory [WORDS];
  string       path;

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  initial begin
    path = $sformatf("%m");
    for (int word = 0; word < WORDS; word++)
      memory[word] = pbc_tb_pkg::unknown_word();
    dout0 = pbc_tb_pkg::unknown_word();
    dout1 = pbc_tb_pkg::unknown_word();
  end

  function automatic logic [31:0] stored(input int word);
    logic [31:0] value;
    value = memory[word];
    if (pbc_tb_pkg::stuck_enable && word == pbc_tb_pkg::stuck_word && path == pbc_tb_pkg::stuck_path)
      value[pbc_tb_pkg::stuck_bit] = pbc_tb_pkg::stuck_value;
    return value;
  endfunction

  // INPUT REGISTERS
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #(HOLD_NS) pbc_tb_pkg::unknown_word();
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= #(HOLD_NS) pbc_tb_pkg::unknown_word();
  end

  // PORT 0 WRITE AND READ
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask0[lane])
          memory[address0][8*lane +: 8] = data0[8*lane +: 8];
      pbc_tb_pkg::last_write_path = path;
      pbc_tb_pkg::last_write_word = int'(address0);
      pbc_tb_pkg::last_write_data = data0;
      if (pbc_tb_pkg::counting) begin
        pbc_tb_pkg::writes[path]++;
        pbc_tb_pkg::ones_written[path] = pbc_tb_pkg::ones_written.exists(path) ? pbc_tb_pkg::ones_written[path] | data0 : data0;
        pbc_tb_pkg::zeros_written[path] = pbc_tb_pkg::zeros_written.exists(path) ? pbc_tb_pkg::zeros_written[path] | ~data0 : ~data0;
      end
    end
    if (select0 && !write0) begin
      dout0 <= #(ACCESS_NS) stored(int'(address0));
      if (pbc_tb_pkg::counting)
        pbc_tb_pkg::port0_reads[path]++;
    end
  end

  // PORT 1 READ
  // A read of the word that port 0 writes in the same cycle returns unknown data.
  always @(negedge clk1) begin
    if (select1) begin
      if (pbc_tb_pkg::counting)
        pbc_tb_pkg::port1_reads[path]++;
      if (select0 && write0 && address0 == address1)
        dout1 <= #(ACCESS_NS) pbc_tb_pkg::unknown_word();
      else
        dout1 <= #(ACCESS_NS) stored(int'(address1));
    end
  end

endmodule
