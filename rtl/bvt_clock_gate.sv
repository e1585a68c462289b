// ----------------------------------------------------------------------------
// bvt_clock_gate.sv
// Latch-based clock gate with scan enable
// ----------------------------------------------------------------------------

module bvt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated so that simulation and layout share the
  // same latch behaviour at the clock edge.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
