`timescale 1ns/1ps
package pbc_tb_pkg;

  // STUCK CELL IN ONE MACRO
  bit    stuck_enable;
  string stuck_path;
  int    stuck_word;
  int    stuck_bit;
  bit    stuck_value;

  // LAST PORT 0 WRITE OF ANY MACRO
  string last_write_path;
  int    last_write_word;
  logic [31:0] last_write_data;

  // ACCESSES OF EACH MACRO WHILE COUNTING
  bit    counting;
  int    writes [string];
  int    port0_reads [string];
  int    port1_reads [string];
  logic [31:0] ones_written [string];
  logic [31:0] zeros_written [string];

  // Read data outside the read window. Verilator has no X, so it gets noise instead.
  function automatic logic [31:0] unknown_word();
`ifdef VERILATOR
    return $urandom;
`else
    return 'x;
`endif
  endfunction

endpackage
