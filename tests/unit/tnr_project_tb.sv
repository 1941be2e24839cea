// ----------------------------------------------------------------------
// tnr_project_tb.sv: tnr_project against reference vectors
// ----------------------------------------------------------------------

module tnr_project_tb;

  logic                clk = 1'b0;
  logic                reset_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [12:0]         in_x = '0;
  logic [12:0]         in_y = '0;
  logic                in_chroma = 1'b0;
  logic [7:0][31:0]    words = '0;
  logic                out_valid;
  logic                out_w_ok;
  logic signed [27:0]  out_xq;
  logic signed [27:0]  out_yq;

  always #1 clk = ~clk;

  tnr_project dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_chroma (in_chroma),
    .words     (words),
    .out_valid (out_valid),
    .out_w_ok  (out_w_ok),
    .out_xq    (out_xq),
    .out_yq    (out_yq)
  );

  // ------------------------------------------------------------------
  // Expected results
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        ok;
    logic [27:0] xq;
    logic [27:0] yq;
  } result_t;

  result_t expected[$];
  int      checked = 0;
  int      failed = 0;
  int      sent = 0;
  int      latency_seen = -1;
  int      first_sent_cycle = -1;
  int      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n && in_valid && first_sent_cycle < 0) begin
      first_sent_cycle = cycle;
    end
    if (reset_n && out_valid) begin
      result_t want;
      if (latency_seen < 0) begin
        latency_seen = cycle - first_sent_cycle;
      end
      if (expected.size() == 0) begin
        $error("output with no input");
        failed++;
      end else begin
        want = expected.pop_front();
        if (out_w_ok !== want.ok || (want.ok && (out_xq !== want.xq || out_yq !== want.yq))) begin
          if (failed < 10) begin
            $display("mismatch %0d: ok %0d xq %0d yq %0d, expected ok %0d xq %0d yq %0d",
                     checked, out_w_ok, out_xq, out_yq, want.ok,
                     $signed(want.xq), $signed(want.yq));
          end
          failed++;
        end
        checked++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  initial begin
    int          file;
    int          count;
    logic [31:0] x, y, s, ok, xq, yq;
    logic [31:0] word [8];
    logic [31:0] previous [8];
    string       path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/warp/project.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    @(posedge clk);

    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", x, y, s,
                      word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                      ok, xq, yq);
      if (count != 14) begin
        break;
      end
      // The words are held while positions are in flight, as in use
      if (sent != 0 && word != previous) begin
        in_valid <= 1'b0;
        repeat (dut.LATENCY + 2) @(posedge clk);
      end
      previous = word;
      in_valid  <= 1'b1;
      in_x      <= x[12:0];
      in_y      <= y[12:0];
      in_chroma <= s[0];
      for (int k = 0; k < 8; k++) begin
        words[k] <= word[k];
      end
      expected.push_back({ok[0], xq[27:0], yq[27:0]});
      sent++;
      @(posedge clk);
      if (sent % 97 == 0) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    $fclose(file);

    repeat (20) @(posedge clk);
    if (sent == 0 || checked != sent || expected.size() != 0) begin
      $display("sent %0d, checked %0d", sent, checked);
      failed++;
    end
    if (latency_seen != dut.LATENCY) begin
      $display("latency %0d, expected %0d", latency_seen, dut.LATENCY);
      failed++;
    end
    $display("tnr_project: %0d vectors, latency %0d", checked, latency_seen);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "tnr_project mismatches");
    end
    $finish;
  end

endmodule
