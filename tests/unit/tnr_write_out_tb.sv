// ----------------------------------------------------------------------
// tnr_write_out_tb.sv: tnr_write_out against an AXI4 write slave
// ----------------------------------------------------------------------

module tnr_write_out_tb;

  parameter int LANES = 2;

  localparam int ROWS_PER_TILE = 24;
  localparam int B_QUEUE       = 64;

  logic                  clk = 1'b0;
  logic                  rst_n_port = 1'b0;
  logic                  rst_n_core = 1'b0;
  logic                  scan_en = 1'b0;

  logic                  warp_start = 1'b0;
  logic [7:0]            frame_width_tiles = '0;
  logic [8:0]            frame_height_tiles = '0;
  logic [15:6]           frame_stride = '0;
  logic [31:6]           frame_out_luma = '0;
  logic [31:6]           frame_out_chroma = '0;
  logic                  warp_done;
  logic                  write_error_event;

  logic                  out_valid = 1'b0;
  logic [1:0]            out_count = '0;
  logic [LANES-1:0][9:0] out_sample = '0;
  logic                  out_ready;

  logic [31:0]           awaddr;
  logic [7:0]            awlen;
  logic                  awvalid;
  logic                  awready = 1'b0;
  logic [127:0]          wdata;
  logic                  wlast;
  logic                  wvalid;
  logic                  wready = 1'b0;
  logic [1:0]            bresp = '0;
  logic                  bvalid = 1'b0;
  logic                  bready;

  always #1 clk = ~clk;

  tnr_write_out #(.LANES(LANES)) dut (
    .clk                (clk),
    .rst_n_port         (rst_n_port),
    .rst_n_core         (rst_n_core),
    .scan_en            (scan_en),
    .warp_start         (warp_start),
    .frame_width_tiles  (frame_width_tiles),
    .frame_height_tiles (frame_height_tiles),
    .frame_stride       (frame_stride),
    .frame_out_luma     (frame_out_luma),
    .frame_out_chroma   (frame_out_chroma),
    .warp_done          (warp_done),
    .write_error_event  (write_error_event),
    .out_valid          (out_valid),
    .out_count          (out_count),
    .out_sample         (out_sample),
    .out_ready          (out_ready),
    .m_axi_wr_awaddr    (awaddr),
    .m_axi_wr_awlen     (awlen),
    .m_axi_wr_awvalid   (awvalid),
    .m_axi_wr_awready   (awready),
    .m_axi_wr_wdata     (wdata),
    .m_axi_wr_wlast     (wlast),
    .m_axi_wr_wvalid    (wvalid),
    .m_axi_wr_wready    (wready),
    .m_axi_wr_bresp     (bresp),
    .m_axi_wr_bvalid    (bvalid),
    .m_axi_wr_bready    (bready)
  );

  // ------------------------------------------------------------------
  // Expected stream
  // ------------------------------------------------------------------

  int errors = 0;
  int stall_percent = 30;
  int error_every = 0;

  function automatic logic [9:0] sample_value(int tile, int index);
    return 10'((tile * 389 + index * 37 + (index >> 5) * 11) ^ (tile << 3));
  endfunction

  function automatic logic [31:0] burst_address(int burst);
    int tile = burst / ROWS_PER_TILE;
    int row  = burst % ROWS_PER_TILE;
    int tx   = tile % int'(frame_width_tiles);
    int ty   = tile / int'(frame_width_tiles);
    int stride = int'(frame_stride) * 64;
    if (row < 16) begin
      return {frame_out_luma, 6'd0} + 32'((16 * ty + row) * stride + 64 * tx);
    end
    return {frame_out_chroma, 6'd0} + 32'((8 * ty + row - 16) * stride + 64 * tx);
  endfunction

  task automatic fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // Lane source
  // ------------------------------------------------------------------

  int total_samples = 0;
  int sent_samples = 0;
  int idle_percent = 10;
  bit full_rate = 1'b0;
  int refused = 0;

  always @(posedge clk) begin
    int count;
    if (out_valid && out_ready) begin
      sent_samples = sent_samples + int'(out_count);
    end
    if (out_valid && !out_ready) begin
      refused = refused + 1;
    end else if (sent_samples < total_samples && ($urandom % 100) >= idle_percent) begin
      count = full_rate ? LANES : 1 + int'($urandom % LANES);
      if (count > total_samples - sent_samples) begin
        count = total_samples - sent_samples;
      end
      out_valid <= 1'b1;
      out_count <= 2'(count);
      for (int i = 0; i < LANES; i++) begin
        int position;
        position = sent_samples + i;
        out_sample[i] <= (i < count) ? sample_value(position / 768, position % 768) : 10'h3FF;
      end
    end else begin
      out_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Write slave
  // ------------------------------------------------------------------

  int          aw_count = 0;
  int          w_bursts = 0;
  int          w_beat = 0;
  int          b_sent = 0;
  int          error_responses = 0;
  int          error_events = 0;
  int          done_count = 0;
  int          b_due[B_QUEUE];
  logic [1:0]  b_code[B_QUEUE];
  logic        awvalid_seen = 1'b0;
  logic [31:0] awaddr_seen;
  logic        wvalid_seen = 1'b0;
  logic [127:0] wdata_seen;
  logic        wlast_seen;
  int          cycle = 0;
  logic        port_reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // port rules
    if (port_reset_seen && (awvalid || wvalid || bready)) begin
      fail("valid or ready high after the port reset was sampled low");
    end
    port_reset_seen <= !rst_n_port;
    if (cycle > 2 && $isunknown({awvalid, wvalid, bready, out_ready, warp_done, write_error_event})) begin
      fail("a control output is unknown after reset");
    end
    if (awvalid_seen && !awvalid) begin
      fail("AWVALID dropped before AWREADY");
    end
    if (awvalid_seen && awvalid && awaddr != awaddr_seen) begin
      fail("AWADDR changed while waiting");
    end
    if (wvalid_seen && !wvalid) begin
      fail("WVALID dropped before WREADY");
    end
    if (wvalid_seen && wvalid && (wdata != wdata_seen || wlast != wlast_seen)) begin
      fail("W payload changed while waiting");
    end
    awvalid_seen <= awvalid && !awready && rst_n_port;
    awaddr_seen  <= awaddr;
    wvalid_seen  <= wvalid && !wready && rst_n_port;
    wdata_seen   <= wdata;
    wlast_seen   <= wlast;

    // addresses
    if (awvalid && awready) begin
      if (awlen != 8'd3) begin
        fail($sformatf("AWLEN %0d", awlen));
      end
      if (awaddr != burst_address(aw_count)) begin
        fail($sformatf("burst %0d AWADDR %h, expected %h", aw_count, awaddr, burst_address(aw_count)));
      end
      if (awaddr[11:0] > 12'd4032 || awaddr[5:0] != 6'd0) begin
        fail($sformatf("burst %0d at %h crosses 4 KB or is unaligned", aw_count, awaddr));
      end
      aw_count = aw_count + 1;
    end

    // data
    if (wvalid && wready) begin
      int tile;
      int first;
      tile  = w_bursts / ROWS_PER_TILE;
      first = (w_bursts % ROWS_PER_TILE) * 32 + w_beat * 8;
      if (w_bursts >= aw_count + (awvalid ? 1 : 0)) begin
        fail($sformatf("W of burst %0d before its address", w_bursts));
      end
      for (int k = 0; k < 8; k++) begin
        logic [15:0] container;
        logic [15:0] expected;
        container = wdata[16 * k +: 16];
        expected  = {6'd0, sample_value(tile, first + k)};
        if (container != expected) begin
          fail($sformatf("burst %0d beat %0d sample %0d: %h, expected %h",
                         w_bursts, w_beat, k, container, expected));
        end
      end
      if (wlast != (w_beat == 3)) begin
        fail($sformatf("burst %0d beat %0d WLAST %0d", w_bursts, w_beat, wlast));
      end
      if (w_beat == 3) begin
        int delay;
        delay = int'($urandom % 40);
        if (w_bursts - b_sent >= B_QUEUE) begin
          fail("more bursts waiting for B than the slave holds");
        end
        b_due[w_bursts % B_QUEUE] = cycle + 2 + delay;
        b_code[w_bursts % B_QUEUE] = (error_every != 0 && (w_bursts % error_every) == 5) ? 2'b10 : 2'b00;
        w_bursts = w_bursts + 1;
        w_beat = 0;
      end else begin
        w_beat = w_beat + 1;
      end
    end
    if (aw_count - w_bursts > 4 + 1) begin
      fail("AW more than four bursts ahead of W");
    end

    // responses
    if (bvalid && bready) begin
      b_sent = b_sent + 1;
    end
    if (!(bvalid && !bready)) begin
      if (b_sent < w_bursts && b_sent < aw_count && cycle >= b_due[b_sent % B_QUEUE]) begin
        bvalid <= 1'b1;
        bresp  <= b_code[b_sent % B_QUEUE];
        if (b_code[b_sent % B_QUEUE] != 2'b00) begin
          error_responses = error_responses + 1;
        end
      end else begin
        bvalid <= 1'b0;
      end
    end

    if (write_error_event) begin
      error_events = error_events + 1;
    end
    if (warp_done) begin
      done_count = done_count + 1;
      if (b_sent != aw_count || b_sent != total_samples / 32) begin
        fail($sformatf("warp_done after %0d of %0d responses", b_sent, total_samples / 32));
      end
    end

    awready <= ($urandom % 100) >= stall_percent;
    wready  <= ($urandom % 100) >= stall_percent;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // The sequence drives on the falling edge, because under Verilator a
  // write made after a rising edge in an initial block races the flops.

  task automatic reset_slave();
    aw_count = 0;
    w_bursts = 0;
    w_beat = 0;
    b_sent = 0;
    sent_samples = 0;
    total_samples = 0;
    error_responses = 0;
    error_events = 0;
    done_count = 0;
    bvalid <= 1'b0;
    out_valid <= 1'b0;
  endtask

  task automatic start_frame(int width, int height, int stride, int luma, int chroma);
    reset_slave();
    frame_width_tiles  = 8'(width);
    frame_height_tiles = 9'(height);
    frame_stride       = 10'(stride / 64);
    frame_out_luma     = 26'(luma / 64);
    frame_out_chroma   = 26'(chroma / 64);
    warp_start <= 1'b1;
    @(negedge clk);
    warp_start <= 1'b0;
    total_samples = width * height * 768;
  endtask

  task automatic run_frame(int width, int height, int stride, int luma, int chroma, int limit);
    int start_cycle;
    @(negedge clk);
    start_frame(width, height, stride, luma, chroma);
    start_cycle = cycle;
    while (done_count == 0 && cycle - start_cycle < limit) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    if (done_count != 1) begin
      fail($sformatf("%0dx%0d tiles: warp_done seen %0d times", width, height, done_count));
    end
    if (aw_count != width * height * ROWS_PER_TILE || w_bursts != aw_count) begin
      fail($sformatf("%0dx%0d tiles: %0d addresses and %0d bursts", width, height, aw_count, w_bursts));
    end
    if (error_events != error_responses) begin
      fail($sformatf("%0d error events for %0d error responses", error_events, error_responses));
    end
    $display("frame %0dx%0d tiles, LANES %0d: %0d bursts, %0d error responses, %0d cycles",
             width, height, LANES, w_bursts, error_responses, cycle - start_cycle);
  endtask

  // The top delays the core reset by two registers, and the unit adds one
  logic core_in_reset = 1'b1;

  always @(negedge clk) begin
    core_in_reset <= !rst_n_core;
    if (core_in_reset && (bready || awvalid || wvalid)) begin
      fail("port active while the unit is in reset");
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n_port <= 1'b1;
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b1;
    repeat (4) @(negedge clk);

    // a small frame with slave stalls and error responses
    error_every = 7;
    run_frame(3, 2, 4096, 32'h0010_0000, 32'h0020_0000, 20000);

    // no tiles: warp_done with no traffic
    error_every = 0;
    run_frame(0, 5, 4096, 32'h0010_0000, 32'h0020_0000, 100);
    run_frame(4, 0, 4096, 32'h0010_0000, 32'h0020_0000, 100);

    // odd stride and a single tile column, at full rate without stalls:
    // the lanes must never be held
    stall_percent = 0;
    idle_percent = 0;
    full_rate = 1'b1;
    refused = 0;
    run_frame(1, 3, 64 * 37, 32'h1234_5640, 32'h7654_3200, 20000);
    if (refused != 0) begin
      fail($sformatf("lanes held for %0d cycles with a free slave", refused));
    end
    idle_percent = 10;
    full_rate = 1'b0;

    // minimum-width reset in mid-frame, then a frame in the first cycle
    // after the unit leaves reset
    stall_percent = 30;
    @(negedge clk);
    start_frame(5, 2, 8192, 32'h0040_0000, 32'h0080_0000);
    repeat (1500) @(negedge clk);
    rst_n_port <= 1'b0;
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b0;
    repeat (6) @(negedge clk);
    rst_n_port <= 1'b1;
    reset_slave();
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b1;
    @(negedge clk);
    if (done_count != 0) begin
      fail("warp_done from the frame cut by the reset");
    end
    start_frame(2, 2, 4096, 32'h0040_0000, 32'h0080_0000);
    begin
      int start_cycle;
      start_cycle = cycle;
      while (done_count == 0 && cycle - start_cycle < 20000) begin
        @(negedge clk);
      end
      repeat (50) @(negedge clk);
      if (done_count != 1 || aw_count != 96 || w_bursts != 96) begin
        fail($sformatf("frame after reset: %0d done, %0d addresses, %0d bursts",
                       done_count, aw_count, w_bursts));
      end
    end

    if (errors == 0) begin
      $display("tnr_write_out_tb: PASS");
    end else begin
      $display("tnr_write_out_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
