// ----------------------------------------------------------------------
// tnr_clock_gate_watch.sv: unit clock edges against the gate's enable
// ----------------------------------------------------------------------

// Bound to every unit clock gate. A gate left open changes only power, so
// no port shows it; this watch fails a gated clock edge that follows a
// low phase with the enable and the test enable both low. The enable is
// taken while clk is low, as the gate's latch takes it.
module tnr_clock_gate_watch (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic enable_low;
  logic low_seen = 1'b0;

  always_latch begin
    if (!clk) begin
      enable_low = enable | test_enable;
      low_seen   = 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    assert (!low_seen || enable_low !== 1'b0)
      else $error("%m: unit clock edge without its enable");
  end

endmodule

bind tnr_clock_gate tnr_clock_gate_watch u_watch (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
