// Output lanes of one slice, registered on their way to the pins.
module pbc_feedthrough (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] lane_valid,
  input  logic [7:0] lane_sat,
  input  logic [95:0] lane_count,
  output logic [7:0] mp_lane_valid,
  output logic [7:0] mp_sat,
  output logic [95:0] mp_count
);

  // The pins must read 0 in reset, so the whole register is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mp_lane_valid <= '0;
      mp_sat <= '0;
      mp_count <= '0;
    end else begin
      mp_lane_valid <= lane_valid;
      mp_sat <= lane_sat;
      mp_count <= lane_count;
    end
  end

endmodule
