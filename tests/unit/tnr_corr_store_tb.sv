// ----------------------------------------------------------------------
// tnr_corr_store_tb.sv: link receiver, list states and the read ports
// ----------------------------------------------------------------------

module tnr_corr_store_tb;

  logic        clk = 1'b0;
  logic        rst_n_port = 1'b0;
  logic        rst_n_stage = 1'b0;
  logic        rst_n_core = 1'b0;

  logic        corr_valid = 1'b0;
  logic        corr_ready;
  logic [63:0] corr_data = '0;
  logic        corr_last = 1'b0;
  logic        corr_empty = 1'b0;
  logic        list_ready;
  logic [9:0]  pair_count;
  logic        overflow_event;
  logic        list_release = 1'b0;
  logic        list_discard = 1'b0;
  logic        score_read = 1'b0;
  logic [8:0]  score_index = '0;
  logic [63:0] score_pair;
  logic        draw_read = 1'b0;
  logic [8:0]  draw_index = '0;
  logic        draw_grant;
  logic [63:0] draw_pair;

  always #1 clk = ~clk;

  // core reset two edges behind the port, as in the top
  always @(posedge clk) begin
    rst_n_stage <= rst_n_port;
    rst_n_core  <= rst_n_stage;
  end

  tnr_corr_store dut (
    .clk            (clk),
    .rst_n_port     (rst_n_port),
    .rst_n_core     (rst_n_core),
    .scan_en        (1'b0),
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

  // ------------------------------------------------------------------
  // Checks on every edge
  // ------------------------------------------------------------------

  int   failed = 0;
  int   checks = 0;
  int   overflows = 0;
  int   accepted = 0;
  logic granted = 1'b0;
  logic conflict = 1'b0;
  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    granted  <= draw_grant;
    conflict <= draw_read && score_read && draw_index[0] == score_index[0];
    if (draw_grant && score_read && draw_index[0] == score_index[0]) begin
      $display("generator granted the scorer's SRAM");
      failed++;
    end
    if (overflow_event) begin
      overflows <= overflows + 1;
    end
    if (corr_valid && corr_ready) begin
      accepted <= accepted + 1;
    end
    // corr_ready falls at the first edge that samples rst_n low
    reset_seen <= !rst_n_port;
    if (reset_seen && corr_ready) begin
      $display("corr_ready high after an edge with rst_n low");
      failed++;
    end
    if (!dut.reset_n && corr_ready) begin
      $display("corr_ready high in the store's reset");
      failed++;
    end
  end

  task automatic expect_true(input logic condition, input string what);
    checks++;
    if (!condition) begin
      $display("failed: %s", what);
      failed++;
    end
  endtask

  // ------------------------------------------------------------------
  // Link and reads; the bench works on the falling edge
  // ------------------------------------------------------------------

  function automatic logic [63:0] pattern(input int list, input int n);
    return {16'(list), 16'(n * 3), 16'(n), 16'(n ^ 16'h5A5A)};
  endfunction

  task automatic send(input logic [63:0] data, input logic last, input logic empty);
    logic ready_seen;
    corr_valid <= 1'b1;
    corr_data  <= data;
    corr_last  <= last;
    corr_empty <= empty;
    do begin
      ready_seen = corr_ready;
      @(negedge clk);
    end while (!ready_seen);
    corr_valid <= 1'b0;
    corr_last  <= 1'b0;
    corr_empty <= 1'b0;
  endtask

  task automatic send_list(input int list, input int count);
    for (int n = 0; n < count; n++) begin
      send(pattern(list, n), n == count - 1, n % 5 == 2 && n != count - 1);
    end
  endtask

  // Reads every stored pair on the scorer port while the generator port
  // asks for pair (i * 7 + 3) % count, and checks both
  // Data of a read is on the port at the falling edge after the rising
  // edge that took the address
  task automatic read_back(input int list, input int count);
    int want_draw;
    for (int i = 0; i < count; i++) begin
      want_draw   = (i * 7 + 3) % count;
      score_read  <= 1'b1;
      score_index <= 9'(i);
      draw_read   <= 1'b1;
      draw_index  <= 9'(want_draw);
      @(negedge clk);
      expect_true(score_pair == pattern(list, i), $sformatf("scorer pair %0d", i));
      expect_true(granted == !conflict, "generator refused a free SRAM");
      if (granted) begin
        expect_true(draw_pair == pattern(list, want_draw), $sformatf("generator pair %0d", want_draw));
      end
    end
    score_read <= 1'b0;
    draw_read  <= 1'b0;
  endtask

  task automatic pulse_release();
    list_release <= 1'b1;
    @(negedge clk);
    list_release <= 1'b0;
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  initial begin
    int taken;

    // ready stays low until the store's own reset has ended
    repeat (8) @(negedge clk);
    rst_n_port <= 1'b1;
    @(negedge clk);
    expect_true(!corr_ready, "ready while the core reset is in the pipeline");
    while (!corr_ready) @(negedge clk);

    // a list, with corr_empty on beats that are not last, then both reads
    send_list(1, 37);
    @(negedge clk);
    expect_true(list_ready && pair_count == 37, "37 pairs stored");
    expect_true(!corr_ready, "ready low with a complete list");

    // a beat offered while the list is complete waits for the release
    corr_valid <= 1'b1;
    corr_data  <= pattern(9, 0);
    corr_last  <= 1'b1;
    taken = accepted;
    repeat (5) @(negedge clk);
    expect_true(accepted == taken && pair_count == 37, "beat taken while closed");
    corr_valid <= 1'b0;
    corr_last  <= 1'b0;
    read_back(1, 37);
    pulse_release();
    expect_true(corr_ready && !list_ready && pair_count == 0, "open after the release");

    // an empty list
    send(64'hFFFF_FFFF_FFFF_FFFF, 1'b1, 1'b1);
    @(negedge clk);
    expect_true(list_ready && pair_count == 0, "empty list");
    pulse_release();

    // more than 512 pairs: the first 512 kept, each later one counted
    overflows = 0;
    send_list(2, 600);
    repeat (2) @(negedge clk);
    expect_true(list_ready && pair_count == 512 && overflows == 88, "600 pairs");
    read_back(2, 512);
    pulse_release();

    // a discard drops a complete list, not one that is still arriving
    send_list(3, 4);
    @(negedge clk);
    list_discard <= 1'b1;
    @(negedge clk);
    list_discard <= 1'b0;
    @(negedge clk);
    expect_true(corr_ready && !list_ready && pair_count == 0, "discard of a complete list");
    send(pattern(4, 0), 1'b0, 1'b0);
    list_discard <= 1'b1;
    @(negedge clk);
    list_discard <= 1'b0;
    expect_true(pair_count == 1 && corr_ready, "discard of a partial list");
    send(pattern(4, 1), 1'b1, 1'b0);
    @(negedge clk);
    expect_true(list_ready && pair_count == 2, "list after the ignored discard");
    read_back(4, 2);
    pulse_release();

    // a core reset in mid-list empties the store
    for (int n = 0; n < 10; n++) begin
      send(pattern(5, 20 + n), 1'b0, 1'b0);
    end
    corr_valid <= 1'b1;
    corr_data  <= pattern(5, 10);
    rst_n_port <= 1'b0;
    repeat (8) @(negedge clk);
    rst_n_port <= 1'b1;
    expect_true(!list_ready && pair_count == 0, "store empty after the reset");

    // the beat held through the reset is taken in the first cycle that
    // corr_ready allows, as pair 0 of a new list
    while (!corr_ready) @(negedge clk);
    corr_last <= 1'b1;
    @(negedge clk);
    corr_valid <= 1'b0;
    corr_last  <= 1'b0;
    @(negedge clk);
    expect_true(list_ready && pair_count == 1, "first beat after the reset");
    score_read  <= 1'b1;
    score_index <= 9'd0;
    @(negedge clk);
    score_read <= 1'b0;
    expect_true(score_pair == pattern(5, 10), "pair taken after the reset");
    pulse_release();

    $display("tnr_corr_store: %0d checks", checks);
    $display("%0d passed, %0d failed", checks - failed, failed);
    if (failed != 0) begin
      $fatal(1, "tnr_corr_store failures");
    end
    $finish;
  end

endmodule
