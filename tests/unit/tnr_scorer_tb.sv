// ----------------------------------------------------------------------
// tnr_scorer_tb.sv: scorer inlier counts and best keep against the model
// ----------------------------------------------------------------------

module tnr_scorer_tb;

  logic              clk = 1'b0;
  logic              rst_n_port = 1'b0;
  logic              rst_n_core = 1'b0;
  logic              scan_en = 1'b0;

  logic              corr_valid = 1'b0;
  logic              corr_ready;
  logic [63:0]       corr_data = '0;
  logic              corr_last = 1'b0;
  logic              list_ready;
  logic [9:0]        pair_count;
  logic              overflow_event;
  logic              list_release = 1'b0;

  logic              fit_start = 1'b0;
  logic [9:0]        fit_pairs = '0;
  logic [7:0]        fit_threshold = '0;
  logic              fit_done;
  logic              fit_fail;
  logic [7:0][31:0]  fit_words;
  logic [9:0]        fit_inliers;
  logic [10:0]       fit_solved;
  logic [11:0]       fit_draws;

  logic              hypothesis_valid = 1'b0;
  logic [7:0][29:0]  hypothesis_words = '0;
  logic              hypothesis_take;
  logic              solve_done = 1'b0;
  logic [10:0]       solved_count = '0;
  logic [11:0]       draw_count = '0;

  logic              score_read;
  logic [8:0]        score_index;
  logic [63:0]       score_pair;
  logic              draw_grant;
  logic [63:0]       draw_pair;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------
  // Store and scorer; the bench stands in for the generator
  // ------------------------------------------------------------------

  tnr_corr_store u_store (
    .clk            (clk),
    .rst_n_port     (rst_n_port),
    .rst_n_core     (rst_n_core),
    .scan_en        (scan_en),
    .corr_valid     (corr_valid),
    .corr_ready     (corr_ready),
    .corr_data      (corr_data),
    .corr_last      (corr_last),
    .corr_empty     (1'b0),
    .list_ready     (list_ready),
    .pair_count     (pair_count),
    .overflow_event (overflow_event),
    .list_release   (list_release),
    .list_discard   (1'b0),
    .score_read     (score_read),
    .score_index    (score_index),
    .score_pair     (score_pair),
    .draw_read      (1'b0),
    .draw_index     (9'd0),
    .draw_grant     (draw_grant),
    .draw_pair      (draw_pair)
  );

  tnr_scorer u_scorer (
    .clk              (clk),
    .rst_n_port       (rst_n_port),
    .rst_n_core       (rst_n_core),
    .scan_en          (scan_en),
    .fit_start        (fit_start),
    .fit_pairs        (fit_pairs),
    .fit_threshold    (fit_threshold),
    .fit_done         (fit_done),
    .fit_fail         (fit_fail),
    .fit_words        (fit_words),
    .fit_inliers      (fit_inliers),
    .fit_solved       (fit_solved),
    .fit_draws        (fit_draws),
    .hypothesis_valid (hypothesis_valid),
    .hypothesis_words (hypothesis_words),
    .hypothesis_take  (hypothesis_take),
    .solve_done       (solve_done),
    .solved_count     (solved_count),
    .draw_count       (draw_count),
    .score_read       (score_read),
    .score_index      (score_index),
    .score_pair       (score_pair)
  );

  // ------------------------------------------------------------------
  // Count of every hypothesis, seen at its compare
  // ------------------------------------------------------------------

  int counts[$];
  int takes = 0;

  always @(posedge clk) begin
    if (u_scorer.hypothesis_done) begin
      counts.push_back(int'(u_scorer.count));
    end
    if (hypothesis_take) begin
      takes <= takes + 1;
    end
  end

  // ------------------------------------------------------------------
  // Lists
  // ------------------------------------------------------------------

  initial begin
    automatic int file;
    automatic int lists = 0;
    automatic int failed = 0;
    automatic int checked = 0;
    string       name;
    logic [31:0] count, hypotheses, threshold, best, best_count;
    logic [63:0] beat;
    logic [31:0] word [8];
    logic [31:0] expected_words [$][8];
    int          expected_counts [$];
    logic [31:0] inliers;
    string       path;
    logic        ready_seen;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fit/scorer.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (8) @(negedge clk);
    rst_n_port <= 1'b1;
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b1;
    repeat (4) @(negedge clk);

    while ($fscanf(file, "%s %h %h %h\n", name, count, hypotheses, threshold) == 4) begin

      // list in over the link
      for (int n = 0; n < int'(count); n++) begin
        void'($fscanf(file, "%h\n", beat));
        corr_valid <= 1'b1;
        corr_data  <= beat;
        corr_last  <= (n == int'(count) - 1);
        do begin
          ready_seen = corr_ready;
          @(negedge clk);
        end while (!ready_seen);
      end
      corr_valid <= 1'b0;
      corr_last  <= 1'b0;
      while (!list_ready) @(negedge clk);

      // hypotheses handed over one at a time, as the generator does
      expected_words.delete();
      expected_counts.delete();
      counts.delete();
      fit_pairs     <= pair_count;
      fit_threshold <= threshold[7:0];
      fit_start     <= 1'b1;
      takes         = 0;
      solved_count  <= 11'(hypotheses);
      draw_count    <= 12'(hypotheses);
      @(negedge clk);
      fit_start <= 1'b0;
      for (int h = 0; h < int'(hypotheses); h++) begin
        void'($fscanf(file, "%h %h %h %h %h %h %h %h %h\n", word[0], word[1], word[2], word[3],
                      word[4], word[5], word[6], word[7], inliers));
        expected_words.push_back(word);
        expected_counts.push_back(int'(inliers));
        repeat ($urandom_range(3)) @(negedge clk);
        for (int k = 0; k < 8; k++) begin
          hypothesis_words[k] <= word[k][29:0];
        end
        hypothesis_valid <= 1'b1;
        while (takes != h + 1) @(negedge clk);
        hypothesis_valid <= 1'b0;
        hypothesis_words <= 'x;
      end
      solve_done <= 1'b1;
      while (!fit_done) @(negedge clk);
      solve_done <= 1'b0;
      void'($fscanf(file, "%h %h\n", best, best_count));

      // every count, then the best hypothesis
      if (counts.size() != int'(hypotheses)) begin
        $display("%s: %0d compares for %0d hypotheses", name, counts.size(), hypotheses);
        failed++;
      end
      for (int h = 0; h < counts.size() && h < int'(hypotheses); h++) begin
        if (counts[h] != expected_counts[h]) begin
          $display("%s: hypothesis %0d has %0d inliers, expected %0d", name, h, counts[h],
                   expected_counts[h]);
          failed++;
        end
        checked++;
      end
      if (fit_fail || fit_inliers != best_count[9:0] || fit_solved != 11'(hypotheses)) begin
        $display("%s: fail %0d inliers %0d, expected %0d", name, fit_fail, fit_inliers,
                 best_count);
        failed++;
      end
      for (int k = 0; k < 8; k++) begin
        if (fit_words[k] !== expected_words[best][k]) begin
          $display("%s: best word %0d %08x, expected %08x", name, k, fit_words[k],
                   expected_words[best][k]);
          failed++;
        end
      end

      list_release <= 1'b1;
      @(negedge clk);
      list_release <= 1'b0;
      @(negedge clk);
      lists++;
    end
    $fclose(file);

    $display("tnr_scorer: %0d lists, %0d hypothesis counts", lists, checked);
    if (lists == 0) begin
      failed++;
    end
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "tnr_scorer mismatches");
    end
    $finish;
  end

endmodule
