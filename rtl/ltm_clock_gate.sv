// Integrated clock gate
module ltm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_icg (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(clk_gated)
  );

endmodule
