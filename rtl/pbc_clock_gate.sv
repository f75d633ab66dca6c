// Clock gate built on the kit's scan-enabled gating cell.
module pbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
