// ----------------------------------------------------------------------
// tnr_axi_slice_tb.sv: tnr_axi_slice against a beat scoreboard
// ----------------------------------------------------------------------

// Inputs change 1 time unit after a rising edge, are inverted at 3 and
// restored at 5, and everything is sampled at 8, so the clock period must
// be 10. The inversion shows any output that follows an input within the
// cycle.
module tnr_axi_slice_bench #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  output logic finished,
  output int   errors
);

  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  tnr_axi_slice #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // ====================================================================
  // Stimulus
  // ====================================================================

  int offer_percent = 0;
  int ready_percent = 100;
  bit reset_request = 1'b1;

  // Numbers of offered beats, and of the beat at in_data
  int beats_offered = 0;
  int offered_beat = -1;

  // Set by sample() for the edge that follows it
  longint edge_number = 0;
  bit     in_taken = 1'b0;
  bit     out_given = 1'b0;

  initial begin
    finished = 1'b0;
    errors   = 0;
  end

  function automatic void fail(string message);
    errors++;
    $error("WIDTH %0d, edge %0d: %s", WIDTH, edge_number, message);
    if (errors == 20) $fatal(1, "WIDTH %0d: stopped after 20 errors", WIDTH);
  endfunction

  function automatic logic [WIDTH-1:0] random_beat();
    logic [WIDTH-1:0] beat = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      beat = (beat << 32) | WIDTH'($urandom);
    end
    return beat;
  endfunction

  // One clock cycle. The bench keeps an offered beat until it is taken,
  // as an AXI4 source must, and rst_n changes only after an edge.
  task automatic step();
    logic             reset_now;
    logic             valid_now;
    logic             ready_now;
    logic [WIDTH-1:0] data_now;

    @(posedge clk);
    #1;
    rst_n = !reset_request;
    if (!in_valid || in_taken) begin
      if ($urandom_range(99) < offer_percent) begin
        in_valid     = 1'b1;
        offered_beat = beats_offered;
        beats_offered++;
      end else begin
        in_valid = 1'b0;
      end
      in_data = random_beat();
    end
    out_ready = $urandom_range(99) < ready_percent;

    #2;
    reset_now = rst_n;
    valid_now = in_valid;
    ready_now = out_ready;
    data_now  = in_data;
    rst_n     = !rst_n;
    in_valid  = !in_valid;
    out_ready = !out_ready;
    in_data   = ~in_data;

    #2;
    rst_n     = reset_now;
    in_valid  = valid_now;
    out_ready = ready_now;
    in_data   = data_now;

    #3;
    sample();
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // ====================================================================
  // Scoreboard
  // ====================================================================

  // Beats that the slice holds after the last edge, oldest first
  logic [WIDTH-1:0] held_data [$];
  int               held_beat [$];

  // Edge on which each beat was taken and given, by beat number
  longint taken_edge [int];
  longint given_edge [int];

  bit               armed = 1'b0;
  bit               reset_before = 1'b0;
  logic             last_out_valid = 1'b0;
  logic [WIDTH-1:0] last_out_data = '0;

  int     beats_taken = 0;
  int     beats_given = 0;
  int     beats_dropped = 0;
  int     resets = 0;
  int     resets_with [3] = '{0, 0, 0};
  int     longest_stall = 0;
  int     stall = 0;
  longint change_time = -1;

  // Outputs left by the last edge, then the transfers of the next one
  function automatic void sample();
    int held = held_data.size();
    bit in_fire;
    bit out_fire;

    if (armed && reset_before) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b after an edge that sampled rst_n low", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b after an edge that sampled rst_n low", out_valid));
    end else if (armed) begin
      if (last_out_valid === 1'b1 && !out_given) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid fell without a transfer");
        end else if (out_data !== last_out_data) begin
          fail($sformatf("out_data changed from %h to %h while out_valid was held", last_out_data, out_data));
        end
      end
      if (in_ready !== (held < 2)) fail($sformatf("in_ready is %b with %0d beats held", in_ready, held));
      if (out_valid !== (held > 0)) fail($sformatf("out_valid is %b with %0d beats held", out_valid, held));
      if (held > 0 && out_valid === 1'b1 && out_data !== held_data[0]) begin
        fail($sformatf("out_data is %h, expected %h of beat %0d", out_data, held_data[0], held_beat[0]));
      end
    end

    in_fire  = in_valid === 1'b1 && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready === 1'b1;

    if (out_fire && held > 0) begin
      given_edge[held_beat[0]] = edge_number;
      void'(held_data.pop_front());
      void'(held_beat.pop_front());
      beats_given++;
    end

    if (rst_n === 1'b0) begin
      if (!reset_before) begin
        resets++;
        resets_with[held]++;
      end
      if (in_fire) beats_dropped++;
      beats_dropped += held_data.size();
      held_data.delete();
      held_beat.delete();
      armed        = 1'b1;
      reset_before = 1'b1;
    end else begin
      if (in_fire) begin
        held_data.push_back(in_data);
        held_beat.push_back(offered_beat);
        taken_edge[offered_beat] = edge_number;
        beats_taken++;
      end
      reset_before = 1'b0;
    end

    stall = (out_valid === 1'b1 && out_ready !== 1'b1 && in_valid === 1'b1) ? stall + 1 : 0;
    if (stall > longest_stall) longest_stall = stall;

    in_taken       = in_fire;
    out_given      = out_fire;
    last_out_valid = out_valid;
    last_out_data  = out_data;
    change_time    = $time + 2;
    edge_number++;
  endfunction

  // Registered outputs change only on the time step of an edge
  logic             seen_in_ready;
  logic             seen_out_valid;
  logic [WIDTH-1:0] seen_out_data;

  always @(in_ready or out_valid or out_data) begin
    if (armed && $time != change_time) begin
      if (in_ready !== seen_in_ready) fail("in_ready changed between clock edges");
      if (out_valid !== seen_out_valid) fail("out_valid changed between clock edges");
      if (out_data !== seen_out_data) fail("out_data changed between clock edges");
    end
    seen_in_ready  = in_ready;
    seen_out_valid = out_valid;
    seen_out_data  = out_data;
  end

  // ====================================================================
  // Tests
  // ====================================================================

  // rst_n low for low_cycles edges, then a beat offered from the cycle in
  // which rst_n rises. The slice must take it on the second edge that
  // samples rst_n high and give it on the next.
  task automatic reset_then_access(int low_cycles, int offer_during, int ready_during);
    int beat;
    offer_percent = offer_during;
    ready_percent = ready_during;
    reset_request = 1'b1;
    run(low_cycles);

    reset_request = 1'b0;
    offer_percent = 100;
    ready_percent = 100;
    run(2);
    if (!in_taken) begin
      fail("no beat taken in the first cycle after reset");
      return;
    end
    beat = offered_beat;
    step();
    if (!given_edge.exists(beat) || given_edge[beat] != taken_edge[beat] + 1) begin
      fail($sformatf("beat %0d, taken in the first cycle after reset, was not given on the next edge", beat));
    end
  endtask

  task automatic fill(int count);
    offer_percent = 0;
    ready_percent = 100;
    for (int cycle = 0; cycle < 4 && held_data.size() != 0; cycle++) step();
    offer_percent = 100;
    ready_percent = 0;
    for (int cycle = 0; cycle < 4 && held_data.size() < count; cycle++) step();
    if (held_data.size() != count) begin
      fail($sformatf("%0d beats held where %0d were wanted", held_data.size(), count));
    end
  endtask

  task automatic test_start();
    reset_then_access(4, 50, 50);
  endtask

  // out_ready low for 300 cycles with both entries full and a third beat
  // at in_valid, then one beat held for 200 cycles with nothing offered,
  // then the slice empty for 200 cycles with out_ready high
  task automatic test_stall();
    fill(2);
    run(300);
    if (longest_stall < 300) fail($sformatf("out_ready was low with in_valid held for only %0d cycles", longest_stall));
    ready_percent = 100;
    run(8);

    fill(1);
    offer_percent = 0;
    run(200);
    if (held_data.size() != 1) fail($sformatf("%0d beats held after 200 cycles with one", held_data.size()));

    ready_percent = 100;
    run(200);
  endtask

  // Bursts at full rate, each after a gap of 0, 1 or 2 cycles. Every beat
  // must be taken on the edge after the one before it and given on the
  // edge after it was taken.
  localparam int BURSTS = 24;

  int burst_first [BURSTS];
  int burst_length [BURSTS];
  int burst_beats = 0;
  int burst_cycles = 0;

  task automatic test_bursts();
    offer_percent = 0;
    ready_percent = 100;
    run(4);
    for (int burst = 0; burst < BURSTS; burst++) begin
      burst_first[burst]  = beats_offered;
      burst_length[burst] = burst < 4 ? burst + 1 : int'($urandom_range(5, 48));
      offer_percent = 100;
      while (beats_offered < burst_first[burst] + burst_length[burst]) step();
      offer_percent = 0;
      run(burst % 3);
    end
    run(4);

    for (int burst = 0; burst < BURSTS; burst++) begin
      int first = burst_first[burst];
      int last  = first + burst_length[burst] - 1;
      for (int beat = first; beat <= last; beat++) begin
        if (!taken_edge.exists(beat) || !given_edge.exists(beat)) begin
          fail($sformatf("burst %0d: beat %0d was not passed", burst, beat));
          return;
        end
        if (taken_edge[beat] != taken_edge[first] + beat - first || given_edge[beat] != taken_edge[beat] + 1) begin
          fail($sformatf("burst %0d: beat %0d taken on edge %0d and given on %0d, expected %0d and %0d",
                         burst, beat, taken_edge[beat], given_edge[beat], taken_edge[first] + beat - first,
                         taken_edge[first] + beat - first + 1));
          return;
        end
      end
      burst_beats  += burst_length[burst];
      burst_cycles += int'(given_edge[last] - given_edge[first]) + 1;
    end
  endtask

  // Random valid and ready, in phases of offered and ready percentages
  task automatic test_random();
    int percent [7][2] = '{'{50, 50}, '{90, 30}, '{30, 90}, '{100, 60}, '{60, 100}, '{95, 95}, '{10, 10}};
    foreach (percent[phase]) begin
      offer_percent = percent[phase][0];
      ready_percent = percent[phase][1];
      run(1500);
    end
  endtask

  // Resets with both entries full and with one, then random traffic cut
  // by resets of 1 to 3 edges
  task automatic test_reset_traffic();
    fill(2);
    reset_then_access(1, 100, 0);
    fill(2);
    reset_then_access(3, 100, 100);
    fill(1);
    reset_then_access(2, 0, 0);
    fill(1);
    reset_then_access(1, 100, 50);

    repeat (12) begin
      offer_percent = $urandom_range(30, 100);
      ready_percent = $urandom_range(30, 100);
      run($urandom_range(20, 80));
      reset_then_access($urandom_range(1, 3), offer_percent, $urandom_range(0, 100));
    end
    if (resets_with[2] < 2 || resets_with[1] < 2) begin
      fail($sformatf("resets with both entries full %0d, with one %0d, expected 2 or more of each",
                     resets_with[2], resets_with[1]));
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    test_start();
    test_stall();
    test_bursts();
    test_random();
    test_reset_traffic();

    offer_percent = 0;
    ready_percent = 100;
    run(4);
    if (held_data.size() != 0) fail($sformatf("%0d beats still held at the end", held_data.size()));

    $display("WIDTH %0d: %0d beats taken and %0d given in %0d cycles, %0d dropped by %0d resets (%0d with one entry held, %0d with two)",
             WIDTH, beats_taken, beats_given, edge_number, beats_dropped, resets, resets_with[1], resets_with[2]);
    $display("WIDTH %0d: out_ready low for %0d cycles with in_valid held, %0d full-rate bursts of %0d beats in %0d cycles",
             WIDTH, longest_stall, BURSTS, burst_beats, burst_cycles);
    finished = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------
// Top: slices of 1, 45 and 131 bits side by side
// ----------------------------------------------------------------------

module tnr_axi_slice_tb;

  localparam int BENCHES = 3;
  localparam int WIDTHS [BENCHES] = '{1, 45, 131};

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [BENCHES-1:0] finished;
  int                 errors [BENCHES];

  for (genvar index = 0; index < BENCHES; index++) begin : width
    tnr_axi_slice_bench #(.WIDTH(WIDTHS[index])) bench (
      .clk      (clk),
      .finished (finished[index]),
      .errors   (errors[index])
    );
  end

  initial begin
    int total;
    wait (&finished === 1'b1);
    total = 0;
    foreach (errors[index]) total += errors[index];
    if (total == 0) begin
      $display("tnr_axi_slice_tb: PASS");
    end else begin
      $error("tnr_axi_slice_tb: FAIL, %0d errors", total);
    end
    $finish;
  end

  initial begin
    #1000000;
    $error("tnr_axi_slice_tb: watchdog at %0t", $time);
    $finish;
  end

endmodule
