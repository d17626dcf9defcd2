// Latch-based clock gate from the kit, opened by scan_en in test

module tgm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (clk_gated)
  );

endmodule
