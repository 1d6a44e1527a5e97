// Integrated clock gate around the kit's latch-based gating cell

module urx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(clk_gated)
  );

endmodule
