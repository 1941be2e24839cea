// ----------------------------------------------------------------------
// tnr_fit_tb.sv: fit engine against the reference model's fit
// ----------------------------------------------------------------------

module tnr_fit_tb;

  logic              clk = 1'b0;
  logic              rst_n_port = 1'b0;
  logic              rst_n_core;
  logic              scan_en = 1'b0;

  logic              corr_valid = 1'b0;
  logic              corr_ready;
  logic [63:0]       corr_data = '0;
  logic              corr_last = 1'b0;
  logic              corr_empty = 1'b0;

  logic              list_ready;
  logic [9:0]        pair_count;
  logic              overflow_event;
  logic              list_release = 1'b0;
  logic              list_discard = 1'b0;

  logic              fit_start = 1'b0;
  logic [9:0]        fit_pairs = '0;
  logic [9:0]        fit_hypotheses = '0;
  logic [7:0]        fit_threshold = '0;
  logic [31:0]       fit_seed = 32'd1;
  logic [15:0]       fit_collinear_min = '0;
  logic              fit_done;
  logic              fit_fail;
  logic [7:0][31:0]  fit_words;
  logic [9:0]        fit_inliers;
  logic [10:0]       fit_solved;
  logic [11:0]       fit_draws;

  logic              score_read;
  logic [8:0]        score_index;
  logic [63:0]       score_pair;
  logic              draw_read;
  logic [8:0]        draw_index;
  logic              draw_grant;
  logic [63:0]       draw_pair;
  logic              hypothesis_valid;
  logic [7:0][29:0]  hypothesis_words;
  logic              hypothesis_take;
  logic              solve_done;
  logic [10:0]       solved_count;
  logic [11:0]       draw_count;

  always #1 clk = ~clk;

  // a bench that stops making progress fails
  int   watchdog = 0;
  logic list_ready_seen = 1'b0;

  always @(posedge clk) begin
    watchdog <= (fit_done || list_ready != list_ready_seen) ? 0 : watchdog + 1;
    if (watchdog > 2_000_000) begin
      $fatal(1, "no progress for %0d cycles", watchdog);
    end
  end

  always @(posedge clk) begin
    list_ready_seen <= list_ready;
  end

  // ------------------------------------------------------------------
  // Fit engine
  // ------------------------------------------------------------------

  // core reset two edges behind the port, as in the top
  logic rst_n_stage;

  always @(posedge clk) begin
    rst_n_stage <= rst_n_port;
    rst_n_core  <= rst_n_stage;
  end

  tnr_corr_store u_store (
    .clk            (clk),
    .rst_n_port     (rst_n_port),
    .rst_n_core     (rst_n_core),
    .scan_en        (scan_en),
    .corr_valid     (corr_valid),
    .corr_ready     (corr_ready),
    .corr_data      (corr_data),
    .corr_last      (corr_last),
    .corr_empty     (corr_empty),
    .list_ready     (list_ready),
    .pair_count     (pair_count),
    .overflow_event (overflow_event),
    .list_release   (list_release),
    .list_discard   (list_discard),
    .score_read     (score_read),
    .score_index    (score_index),
    .score_pair     (score_pair),
    .draw_read      (draw_read),
    .draw_index     (draw_index),
    .draw_grant     (draw_grant),
    .draw_pair      (draw_pair)
  );

  tnr_hyp_gen u_gen (
    .clk               (clk),
    .rst_n_port        (rst_n_port),
    .rst_n_core        (rst_n_core),
    .scan_en           (scan_en),
    .fit_start         (fit_start),
    .fit_pairs         (fit_pairs),
    .fit_hypotheses    (fit_hypotheses),
    .fit_seed          (fit_seed),
    .fit_collinear_min (fit_collinear_min),
    .draw_read         (draw_read),
    .draw_index        (draw_index),
    .draw_grant        (draw_grant),
    .draw_pair         (draw_pair),
    .hypothesis_valid  (hypothesis_valid),
    .hypothesis_words  (hypothesis_words),
    .hypothesis_take   (hypothesis_take),
    .solve_done        (solve_done),
    .solved_count      (solved_count),
    .draw_count        (draw_count)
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
  // Checks on every cycle
  // ------------------------------------------------------------------

  int cycle = 0;
  int failed = 0;
  int overflows = 0;
  int done_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (overflow_event) begin
      overflows <= overflows + 1;
    end
    done_cycles <= fit_done ? done_cycles + 1 : 0;
    if (rst_n_core) begin
      if ((score_read || draw_grant) && !list_ready) begin
        $display("cycle %0d: store read while the list is open", cycle);
        failed++;
      end
      if (corr_ready && list_ready) begin
        $display("cycle %0d: corr_ready high with a complete list", cycle);
        failed++;
      end
      if (draw_grant && score_read && draw_index[0] == score_index[0]) begin
        $display("cycle %0d: both reads on one SRAM", cycle);
        failed++;
      end
      if (done_cycles > 1) begin
        $display("cycle %0d: fit_done longer than one cycle", cycle);
        failed++;
      end
    end
    if (!rst_n_port && corr_ready) begin
      $display("cycle %0d: corr_ready high in reset", cycle);
      failed++;
    end
  end

  // ------------------------------------------------------------------
  // Cycles of each solved draw
  // ------------------------------------------------------------------

  // From the draw's first index operation to its hand-over, less the
  // cycles spent waiting for the scorer to free the buffer
  int draw_cycles = 0;
  int buffer_wait = 0;
  int solved_draws = 0;
  int solved_cycles = 0;
  int solved_fastest = 1 << 30;
  int solved_slowest = 0;
  int rejected_draws = 0;
  int rejected_cycles = 0;
  logic in_draw = 1'b0;

  always @(posedge clk) begin
    if (u_gen.phase == u_gen.PHASE_INDEX && u_gen.step == 0) begin
      in_draw     <= 1'b1;
      draw_cycles <= 1;
      buffer_wait <= 0;
    end else if (in_draw) begin
      draw_cycles <= draw_cycles + 1;
      if (u_gen.phase == u_gen.PHASE_WAIT_BUFFER && u_gen.hold) begin
        buffer_wait <= buffer_wait + 1;
      end
      if (u_gen.solve_ok) begin
        in_draw       <= 1'b0;
        solved_draws  <= solved_draws + 1;
        solved_cycles <= solved_cycles + draw_cycles - buffer_wait;
        if (draw_cycles - buffer_wait < solved_fastest) solved_fastest <= draw_cycles - buffer_wait;
        if (draw_cycles - buffer_wait > solved_slowest) solved_slowest <= draw_cycles - buffer_wait;
      end else if (u_gen.phase == u_gen.PHASE_DECIDE) begin
        in_draw <= 1'b0;
        if (u_gen.collinear) begin
          rejected_draws  <= rejected_draws + 1;
          rejected_cycles <= rejected_cycles + draw_cycles;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  int gen_edges = 0;
  int scorer_edges = 0;

  always @(posedge u_gen.gated_clk) begin
    gen_edges <= gen_edges + 1;
  end

  always @(posedge u_scorer.gated_clk) begin
    scorer_edges <= scorer_edges + 1;
  end

  // ------------------------------------------------------------------
  // Link
  // ------------------------------------------------------------------

  // The bench drives and samples on the falling edge: a beat is taken at
  // the rising edge that follows a falling edge with corr_ready high
  task automatic send_beat(input logic [63:0] data, input logic last, input logic empty);
    logic ready_seen;
    corr_valid <= 1'b1;
    corr_data  <= data;
    corr_last  <= last;
    corr_empty <= empty;
    do begin
      ready_seen = corr_ready;
      @(negedge clk);
    end while (!ready_seen);
  endtask

  task automatic send_list(input logic [63:0] beats [$], input int gaps);
    if (beats.size() == 0) begin
      send_beat(64'h5A5A_0000_A5A5_FFFF, 1'b1, 1'b1);
    end else begin
      for (int n = 0; n < beats.size(); n++) begin
        while (gaps != 0 && $urandom_range(99) < gaps) begin
          corr_valid <= 1'b0;
          @(negedge clk);
        end
        send_beat(beats[n], n == beats.size() - 1, (n % 7 == 3) && (n != beats.size() - 1));
      end
    end
    corr_valid <= 1'b0;
    corr_last  <= 1'b0;
    corr_empty <= 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  initial begin
    int          file;
    int          count;
    automatic int cases = 0;
    automatic int total_cycles = 0;
    automatic int total_solved = 0;
    string       path;
    string       name;
    logic [31:0] beats, hypotheses, threshold, seed, collinear_min;
    logic [31:0] fail, inliers, solved, draws;
    logic [31:0] words [8];
    logic [63:0] list [$];
    logic [63:0] beat;
    int          stored;
    int          start_cycle;
    int          limit;
    int          wrong;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fit/fit.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (8) @(negedge clk);
    rst_n_port <= 1'b1;
    repeat (2) @(negedge clk);
    if (corr_ready) begin
      $display("corr_ready high while the core reset is still active");
      failed++;
    end
    repeat (4) @(negedge clk);

    while (!$feof(file)) begin
      count = $fscanf(file, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", name,
                      beats, hypotheses, threshold, seed, collinear_min, fail, inliers,
                      solved, draws, words[0], words[1], words[2], words[3], words[4],
                      words[5], words[6], words[7]);
      if (count != 18) begin
        break;
      end
      list.delete();
      for (int n = 0; n < int'(beats); n++) begin
        void'($fscanf(file, "%h\n", beat));
        list.push_back(beat);
      end
      stored = (beats > 512) ? 512 : int'(beats);

      // One case is first cut short by a core reset in mid-fit, during
      // which both clock gates must be open, and then run in full
      if (cases == 20) begin
        send_list(list, 0);
        while (!list_ready) @(negedge clk);
        fit_pairs         <= pair_count;
        fit_hypotheses    <= hypotheses[9:0];
        fit_threshold     <= threshold[7:0];
        fit_seed          <= (seed == 0) ? 32'd1 : seed;
        fit_collinear_min <= collinear_min[15:0];
        fit_start         <= 1'b1;
        @(negedge clk);
        fit_start <= 1'b0;
        repeat (300 + $urandom_range(900)) @(negedge clk);
        rst_n_port <= 1'b0;
        repeat (3) @(negedge clk);
        start_cycle = gen_edges + scorer_edges;
        repeat (5) @(negedge clk);
        if (gen_edges + scorer_edges - start_cycle != 10) begin
          $display("%s: a clock gate closed in reset", name);
          failed++;
        end
        rst_n_port <= 1'b1;
        repeat (4) @(negedge clk);
        if (list_ready || pair_count != 0 || hypothesis_valid || solve_done) begin
          $display("%s: fit engine not cleared by the reset", name);
          failed++;
        end
        name = {name, " after a reset"};
      end

      // list in over the link
      overflows = 0;
      send_list(list, cases % 3 == 0 ? 0 : 30);
      while (!list_ready) @(negedge clk);
      @(negedge clk);
      if (int'(pair_count) != stored || overflows != int'(beats) - stored) begin
        $display("%s: %0d pairs stored, %0d dropped, expected %0d and %0d", name,
                 pair_count, overflows, stored, int'(beats) - stored);
        failed++;
      end

      // fit
      fit_pairs         <= pair_count;
      fit_hypotheses    <= hypotheses[9:0];
      fit_threshold     <= threshold[7:0];
      fit_seed          <= (seed == 0) ? 32'd1 : seed;
      fit_collinear_min <= collinear_min[15:0];
      fit_start         <= 1'b1;
      @(negedge clk);
      fit_start   <= 1'b0;
      start_cycle = cycle;
      limit = 4000 + 4 * int'(hypotheses) * 320 + int'(hypotheses) * (stored + 16);
      while (!fit_done && cycle - start_cycle < limit) @(negedge clk);
      if (!fit_done) begin
        $display("%s: no fit_done after %0d cycles", name, limit);
        failed++;
        break;
      end

      wrong = 0;
      if (fit_fail !== fail[0] || fit_inliers !== inliers[9:0] || fit_solved !== solved[10:0]
          || fit_draws !== draws[11:0]) begin
        wrong++;
      end
      for (int k = 0; k < 8; k++) begin
        if (fit_words[k] !== words[k]) begin
          wrong++;
        end
      end
      if ((stored < 4 || hypotheses == 0) && cycle - start_cycle > 8) begin
        $display("%s: degenerate fit took %0d cycles", name, cycle - start_cycle);
        wrong++;
      end
      if (wrong != 0) begin
        $display("%s: fail %0d inliers %0d solved %0d draws %0d, expected %0d %0d %0d %0d",
                 name, fit_fail, fit_inliers, fit_solved, fit_draws, fail[0], inliers,
                 solved, draws);
        for (int k = 0; k < 8; k++) begin
          $display("  word %0d: %08x, expected %08x", k, fit_words[k], words[k]);
        end
        failed++;
      end
      if (solved >= 8) begin
        $display("%s: pairs %0d, solved %0d, draws %0d, %0d cycles, %0d per hypothesis", name,
                 stored, solved, draws, cycle - start_cycle,
                 (cycle - start_cycle) / int'(solved));
      end
      total_cycles += cycle - start_cycle;
      total_solved += int'(solved);
      cases++;

      // both clock gates close once the fit has ended
      start_cycle = gen_edges + scorer_edges;
      repeat (4) @(negedge clk);
      if (gen_edges + scorer_edges != start_cycle) begin
        $display("%s: fit clocks still running after the fit", name);
        failed++;
      end

      // release the list, and the store opens again
      @(negedge clk);
      list_release <= 1'b1;
      @(negedge clk);
      list_release <= 1'b0;
      repeat (2) @(negedge clk);
      if (!corr_ready || list_ready || pair_count != 0) begin
        $display("%s: store not open after the release", name);
        failed++;
      end
    end
    $fclose(file);

    // a complete list is dropped by a discard
    list.delete();
    for (int n = 0; n < 5; n++) begin
      list.push_back(64'(n) * 64'h0001_0001_0001_0001);
    end
    send_list(list, 0);
    while (!list_ready) @(negedge clk);
    list_discard <= 1'b1;
    @(negedge clk);
    list_discard <= 1'b0;
    repeat (2) @(negedge clk);
    if (!corr_ready || list_ready || pair_count != 0) begin
      $display("discard: store not open");
      failed++;
    end

    $display("tnr_fit: %0d cases, %0d hypotheses in %0d cycles", cases, total_solved,
             total_cycles);
    if (solved_draws != 0) begin
      $display("solved draws: %0d, %0d cycles on average, %0d to %0d", solved_draws,
               solved_cycles / solved_draws, solved_fastest, solved_slowest);
    end
    if (rejected_draws != 0) begin
      $display("collinear draws: %0d, %0d cycles on average", rejected_draws,
               rejected_cycles / rejected_draws);
    end
    if (cases == 0) begin
      failed++;
    end
    $display("%0d passed, %0d failed", cases - failed, failed);
    if (failed != 0) begin
      $fatal(1, "tnr_fit mismatches");
    end
    $finish;
  end

endmodule
