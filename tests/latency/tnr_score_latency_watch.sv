// ----------------------------------------------------------------------
// tnr_score_latency_watch.sv: one inlier decision a cycle into the count
// ----------------------------------------------------------------------

// Bound to the scorer and clocked by its ungated clock, so that a cycle
// that the unit gate would hide still counts. The decision stage is the
// last bit of the scorer's stage flags, so the watch follows a pipeline
// that is cut deeper.
module tnr_score_latency_watch (
  input logic       clk,
  input logic       reset_n,
  input logic       fit_start,
  input logic [9:0] fit_pairs,
  input logic       decision_valid,
  input logic       decision_first,
  input logic       decision,
  input logic [9:0] count
);

  // ------------------------------------------------------------------
  // Watch state
  // ------------------------------------------------------------------

  bit         reset_seen = 1'b0;
  bit         expect_valid;
  logic [9:0] expect_count;
  bit         in_pass;
  int         pass_taken;
  int         pass_pairs;

  longint decisions_checked = 0;
  longint cycles_checked    = 0;
  longint passes_checked    = 0;

  // ------------------------------------------------------------------
  // Checks on every clock edge
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      reset_seen   = 1'b1;
      expect_valid = 1'b0;
      in_pass      = 1'b0;
    end else if (reset_seen) begin

      // Count after the decision of the last cycle
      if (expect_valid) begin
        decisions_checked++;
        assert (count === expect_count)
          else $error("%m: decision not added to the running count in the next cycle (count %0d, expected %0d)",
                      count, expect_count);
      end
      expect_valid = 1'b0;

      // A new fit abandons a pass in flight
      if (fit_start === 1'b1) begin
        in_pass = 1'b0;
      end

      // One decision a cycle while the pass has pairs left
      if (decision_valid === 1'b1) begin
        if (decision_first === 1'b1) begin
          assert (!in_pass)
            else $error("%m: pass ended after %0d of %0d decisions", pass_taken, pass_pairs);
          in_pass    = 1'b1;
          pass_taken = 0;
          pass_pairs = int'(fit_pairs);
        end
        if (in_pass) begin
          pass_taken++;
          cycles_checked++;
          if (pass_taken >= pass_pairs) begin
            in_pass = 1'b0;
            passes_checked++;
          end
        end
        expect_valid = 1'b1;
        expect_count = (decision_first === 1'b1 ? 10'd0 : count) + 10'(decision);
      end else if (in_pass) begin
        cycles_checked++;
        $error("%m: cycle without a decision while pairs remain (%0d of %0d decided)", pass_taken, pass_pairs);
        in_pass = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Count of checks
  // ------------------------------------------------------------------

  final begin
    $display("%m: %0d decisions checked in the count of the next cycle, %0d pass cycles and %0d whole passes checked for one decision a cycle",
             decisions_checked, cycles_checked, passes_checked);
    if (decisions_checked == 0 || passes_checked == 0) begin
      $error("%m: no decision checked");
    end
  end

endmodule

bind tnr_scorer tnr_score_latency_watch u_score_latency (
  .clk            (clk),
  .reset_n        (reset_n),
  .fit_start      (fit_start),
  .fit_pairs      (fit_pairs),
  .decision_valid (stage_valid[$left(stage_valid)]),
  .decision_first (stage_first[$left(stage_first)]),
  .decision       (inlier),
  .count          (count)
);
