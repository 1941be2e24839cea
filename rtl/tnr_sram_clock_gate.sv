// ----------------------------------------------------------------------
// tnr_sram_clock_gate.sv: clock gate sized for an SRAM clock pin
// ----------------------------------------------------------------------

module tnr_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The macro clock pin is 25 fF. The unit gates' ICGx1 would give it
  // 291 ps of slew and 144 ps of delay at SS, and repair never resizes a
  // gate, so the strength is fixed here.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
