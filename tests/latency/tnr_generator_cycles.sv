// ----------------------------------------------------------------------
// tnr_generator_cycles.sv: generator cycles per solved hypothesis
// ----------------------------------------------------------------------

// Bound to the hypothesis generator. A cycle of a fit counts as the
// generator's own while it holds no hypothesis for the scorer, so the
// cycles that it waits for the scorer to take one are left out. The sum
// over the fit, divided by the hypotheses solved, is the generator's time
// per hypothesis against the scorer's pass over the pairs.
module tnr_generator_cycles (
  input logic        clk,
  input logic        fit_start,
  input logic        solve_done,
  input logic        hypothesis_valid,
  input logic [10:0] solved_count,
  input logic [11:0] draw_count,
  input logic [9:0]  fit_pairs
);

  bit      in_fit = 1'b0;
  longint  own_cycles = 0;
  longint  fit_cycles = 0;
  int      fits = 0;

  always @(posedge clk) begin
    if (fit_start === 1'b1) begin
      in_fit     <= 1'b1;
      own_cycles <= 0;
      fit_cycles <= 0;
    end else if (in_fit) begin
      fit_cycles <= fit_cycles + 1;
      if (hypothesis_valid !== 1'b1) begin
        own_cycles <= own_cycles + 1;
      end
      if (solve_done === 1'b1) begin
        in_fit <= 1'b0;
        fits++;
        $display("%m: fit %0d, %0d hypotheses solved from %0d draws over %0d pairs, %0d cycles, %0d of them the generator's own, %0.1f a hypothesis",
                 fits, solved_count, draw_count, fit_pairs, fit_cycles, own_cycles,
                 solved_count != 0 ? real'(own_cycles) / real'(solved_count) : 0.0);
      end
    end
  end

endmodule

bind tnr_hyp_gen tnr_generator_cycles u_generator_cycles (
  .clk              (clk),
  .fit_start        (fit_start),
  .solve_done       (solve_done),
  .hypothesis_valid (hypothesis_valid),
  .solved_count     (solved_count),
  .draw_count       (draw_count),
  .fit_pairs        (fit_pairs)
);
