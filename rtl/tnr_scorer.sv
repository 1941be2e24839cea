// ----------------------------------------------------------------------
// tnr_scorer.sv: consensus scorer and best hypothesis keep
// ----------------------------------------------------------------------

module tnr_scorer (
  input  logic              clk,
  input  logic              rst_n_port,
  input  logic              rst_n_core,
  input  logic              scan_en,

  // fit parameters from tnr_ctrl
  input  logic              fit_start,
  input  logic [9:0]        fit_pairs,
  input  logic [7:0]        fit_threshold,

  // fit result to tnr_ctrl
  output logic              fit_done,
  output logic              fit_fail,
  output logic [7:0][31:0]  fit_words,
  output logic [9:0]        fit_inliers,
  output logic [10:0]       fit_solved,
  output logic [11:0]       fit_draws,

  // hypotheses from tnr_hyp_gen
  input  logic              hypothesis_valid,
  input  logic [7:0][29:0]  hypothesis_words,
  output logic              hypothesis_take,
  input  logic              solve_done,
  input  logic [10:0]       solved_count,
  input  logic [11:0]       draw_count,

  // pair reads from tnr_corr_store
  output logic              score_read,
  output logic [8:0]        score_index,
  input  logic [63:0]       score_pair
);

  // ------------------------------------------------------------------
  // Reset and phase
  // ------------------------------------------------------------------

  logic reset_n;
  logic active;
  logic finishing;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_n_core;
  end

  // The phase flag and the done pulse run on the ungated clock, so that
  // fit_done falls after one cycle although the gate closes with it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active   <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      active   <= fit_start | (active & !finishing);
      fit_done <= finishing;
    end
  end

  tnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | fit_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Pair issue
  // ------------------------------------------------------------------

  // A hypothesis is copied out of the generator's buffer in the cycle in
  // which the one before it is compared, so the generator can solve the
  // next one while this one is scored
  logic [5:0] stage_valid;
  logic [5:0] stage_first;
  logic [5:0] stage_last;
  logic       scoring;
  logic       issuing;
  logic [8:0] index;
  logic [8:0] final_index;
  logic       begin_hypothesis;
  logic       hypothesis_done;
  logic       issue_last;
  logic [7:0] threshold;

  assign final_index      = 9'(fit_pairs - 10'd1);
  assign begin_hypothesis = active & hypothesis_valid & (!scoring | hypothesis_done);
  assign hypothesis_take  = begin_hypothesis;
  assign finishing        = active & !fit_start & solve_done & !hypothesis_valid & !scoring;

  assign score_read  = begin_hypothesis | issuing;
  assign score_index = issuing ? index : 9'd0;
  assign issue_last  = (score_index == final_index);

  always_ff @(posedge gated_clk) begin
    if (!reset_n || fit_start) begin
      scoring <= 1'b0;
      issuing <= 1'b0;
      index   <= '0;
    end else begin
      scoring <= begin_hypothesis | (scoring & !hypothesis_done);
      if (score_read) begin
        issuing <= !issue_last;
        index   <= score_index + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], score_read};
    end
    stage_first <= {stage_first[4:0], begin_hypothesis};
    stage_last  <= {stage_last[4:0], issue_last};
  end

  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      threshold <= fit_threshold;
    end
  end

  // ------------------------------------------------------------------
  // Working hypothesis
  // ------------------------------------------------------------------

  logic signed [25:0] word_a;
  logic signed [25:0] word_b;
  logic signed [29:0] word_c;
  logic signed [25:0] word_d;
  logic signed [25:0] word_e;
  logic signed [29:0] word_f;
  logic signed [25:0] word_g;
  logic signed [25:0] word_h;

  always_ff @(posedge gated_clk) begin
    if (begin_hypothesis) begin
      word_a <= hypothesis_words[0][25:0];
      word_b <= hypothesis_words[1][25:0];
      word_c <= hypothesis_words[2];
      word_d <= hypothesis_words[3][25:0];
      word_e <= hypothesis_words[4][25:0];
      word_f <= hypothesis_words[5];
      word_g <= hypothesis_words[6][25:0];
      word_h <= hypothesis_words[7][25:0];
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: pair register
  // ------------------------------------------------------------------

  logic signed [16:0] pair_sx;
  logic signed [16:0] pair_sy;
  logic [15:0]        pair_dx;
  logic [15:0]        pair_dy;

  always_ff @(posedge gated_clk) begin
    pair_sx <= $signed({1'b0, score_pair[15:0]});
    pair_sy <= $signed({1'b0, score_pair[31:16]});
    pair_dx <= score_pair[47:32];
    pair_dy <= score_pair[63:48];
  end

  // ------------------------------------------------------------------
  // Stage 2: products of the source position
  // ------------------------------------------------------------------

  logic signed [41:0] product_a;
  logic signed [41:0] product_b;
  logic signed [41:0] product_d;
  logic signed [41:0] product_e;
  logic signed [41:0] product_g;
  logic signed [41:0] product_h;
  logic [15:0]        stage2_dx;
  logic [15:0]        stage2_dy;

  always_ff @(posedge gated_clk) begin
    product_a <= word_a * pair_sx;
    product_b <= word_b * pair_sy;
    product_d <= word_d * pair_sx;
    product_e <= word_e * pair_sy;
    product_g <= word_g * pair_sx;
    product_h <= word_h * pair_sy;
    stage2_dx <= pair_dx;
    stage2_dy <= pair_dy;
  end

  // ------------------------------------------------------------------
  // Stage 3: u, v and w
  // ------------------------------------------------------------------

  logic signed [43:0] sum_u;
  logic signed [43:0] sum_v;
  logic signed [43:0] sum_w;
  logic signed [43:0] stage3_u;
  logic signed [43:0] stage3_v;
  logic signed [43:0] stage3_w;
  logic [42:0]        stage3_w_magnitude;
  logic signed [16:0] stage3_dx;
  logic signed [16:0] stage3_dy;

  assign sum_u = 44'(product_a) + 44'(product_b) + (44'(word_c) <<< 10);
  assign sum_v = 44'(product_d) + 44'(product_e) + (44'(word_f) <<< 10);
  assign sum_w = 44'(product_g) + 44'(product_h) + (44'sd1 <<< 38);

  always_ff @(posedge gated_clk) begin
    stage3_u           <= sum_u;
    stage3_v           <= sum_v;
    stage3_w           <= sum_w;
    stage3_w_magnitude <= 43'(sum_w[43] ? -sum_w : sum_w);
    stage3_dx          <= $signed({1'b0, stage2_dx});
    stage3_dy          <= $signed({1'b0, stage2_dy});
  end

  // ------------------------------------------------------------------
  // Stage 4: residuals and tolerance
  // ------------------------------------------------------------------

  // ex = (u << 16) - dx * w fits s61, and T * |w| fits 51 bits
  logic signed [60:0] error_x;
  logic signed [60:0] error_y;
  logic [50:0]        tolerance;

  always_ff @(posedge gated_clk) begin
    error_x   <= (61'(stage3_u) <<< 16) - stage3_dx * stage3_w;
    error_y   <= (61'(stage3_v) <<< 16) - stage3_dy * stage3_w;
    tolerance <= threshold * stage3_w_magnitude;
  end

  // ------------------------------------------------------------------
  // Stage 5: inlier decision
  // ------------------------------------------------------------------

  logic signed [61:0] limit;
  logic               inside_x;
  logic               inside_y;
  logic               inlier;

  assign limit    = $signed({11'd0, tolerance});
  assign inside_x = (62'(error_x) <= limit) & (62'(error_x) >= -limit);
  assign inside_y = (62'(error_y) <= limit) & (62'(error_y) >= -limit);

  always_ff @(posedge gated_clk) begin
    inlier <= inside_x & inside_y;
  end

  // ------------------------------------------------------------------
  // Inlier count
  // ------------------------------------------------------------------

  // The running count is the one loop closed in a single cycle, so the
  // decision arrives registered and the compare waits a cycle
  logic [9:0] count;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      hypothesis_done <= 1'b0;
    end else begin
      hypothesis_done <= stage_valid[5] & stage_last[5];
    end
    if (stage_valid[5]) begin
      count <= (stage_first[5] ? 10'd0 : count) + 10'(inlier);
    end
  end

  // ------------------------------------------------------------------
  // Best hypothesis
  // ------------------------------------------------------------------

  // The first hypothesis with the highest count is kept, so a later one
  // must have strictly more inliers
  logic               best_valid;
  logic [9:0]         best_count;
  logic signed [25:0] best_a;
  logic signed [25:0] best_b;
  logic signed [29:0] best_c;
  logic signed [25:0] best_d;
  logic signed [25:0] best_e;
  logic signed [29:0] best_f;
  logic signed [25:0] best_g;
  logic signed [25:0] best_h;
  logic               better;

  assign better = hypothesis_done & (!best_valid | (count > best_count));

  always_ff @(posedge gated_clk) begin
    if (!reset_n || fit_start) begin
      best_valid <= 1'b0;
      best_count <= '0;
      best_a     <= '0;
      best_b     <= '0;
      best_c     <= '0;
      best_d     <= '0;
      best_e     <= '0;
      best_f     <= '0;
      best_g     <= '0;
      best_h     <= '0;
    end else if (better) begin
      best_valid <= 1'b1;
      best_count <= count;
      best_a     <= word_a;
      best_b     <= word_b;
      best_c     <= word_c;
      best_d     <= word_d;
      best_e     <= word_e;
      best_f     <= word_f;
      best_g     <= word_g;
      best_h     <= word_h;
    end
  end

  // ------------------------------------------------------------------
  // Fit result
  // ------------------------------------------------------------------

  assign fit_fail     = !best_valid;
  assign fit_inliers  = best_count;
  assign fit_solved   = solved_count;
  assign fit_draws    = draw_count;
  assign fit_words[0] = 32'(best_a);
  assign fit_words[1] = 32'(best_b);
  assign fit_words[2] = 32'(best_c);
  assign fit_words[3] = 32'(best_d);
  assign fit_words[4] = 32'(best_e);
  assign fit_words[5] = 32'(best_f);
  assign fit_words[6] = 32'(best_g);
  assign fit_words[7] = 32'(best_h);

endmodule
