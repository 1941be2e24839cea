// ----------------------------------------------------------------------
// tnr_tb_pkg.sv: testbench error count and messages
// ----------------------------------------------------------------------

package tnr_tb_pkg;

  localparam int SHOWN_ERRORS = 40;

  int errors = 0;

  // Processes that wait on a clock are resumed before the clocked blocks
  // of that edge are evaluated, so what they drive changes this long
  // after the edge, never at it.
  real skew = 0.1;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("[%0.3f ns] ERROR: %s", $realtime, message);
    end else if (errors == SHOWN_ERRORS + 1) begin
      $display("[%0.3f ns] ERROR: later errors are counted, not shown", $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

endpackage
