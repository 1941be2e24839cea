// ----------------------------------------------------------------------
// tnr_reset_pipe.sv: two-register reset pipeline of one domain
// ----------------------------------------------------------------------

// Assertion and release are both delayed by two edges. The flops must be
// on the ungated clock, because every clock gate opens only once the
// reset has come through.
module tnr_reset_pipe (
  input  logic clk,
  input  logic rst_n_port,
  output logic rst_n_core
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n    <= rst_n_port;
    rst_n_core <= stage_n;
  end

endmodule
