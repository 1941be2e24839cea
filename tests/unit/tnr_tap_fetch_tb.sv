// ----------------------------------------------------------------------
// tnr_tap_fetch_tb.sv: warp datapath against the reference model
// ----------------------------------------------------------------------

module tnr_tap_fetch_tb;

  parameter int LANES = 2;

  localparam int DESCRIPTOR   = 9;
  localparam int LUMA_WORDS   = 24 * 8;
  localparam int CHROMA_WORDS = 14 * 10;
  localparam int RECORD       = DESCRIPTOR + LUMA_WORDS + CHROMA_WORDS + 128 + 768;
  localparam int MAX_TILES    = 128;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  warp_start = 1'b0;
  logic [7:0]            frame_width_tiles;
  logic [8:0]            frame_height_tiles;
  logic [7:0][31:0]      frame_words;
  logic [15:0][7:0]      frame_curve;
  logic [1:0]            wr_valid = '0;
  logic [1:0]            wr_region = '0;
  logic                  wr_buffer = 1'b0;
  logic [1:0][4:0]       wr_row = '0;
  logic [1:0][3:0]       wr_col = '0;
  logic [6:0]            wr_index = '0;
  logic [1:0][59:0]      wr_data = '0;
  logic [1:0]            buffer_full = '0;
  logic [1:0]            desc_unblended = '0;
  logic [1:0][12:0]      desc_luma_x0 = '0;
  logic [1:0][12:0]      desc_luma_x1 = '0;
  logic [1:0][12:0]      desc_luma_y0 = '0;
  logic [1:0][12:0]      desc_luma_y1 = '0;
  logic [1:0][11:0]      desc_chroma_x0 = '0;
  logic [1:0][11:0]      desc_chroma_x1 = '0;
  logic [1:0][11:0]      desc_chroma_y0 = '0;
  logic [1:0][11:0]      desc_chroma_y1 = '0;
  logic [1:0]            tile_done;
  logic                  out_valid;
  logic [1:0]            out_count;
  logic [LANES-1:0][9:0] out_sample;
  logic                  out_ready = 1'b1;

  always #1 clk = ~clk;

  tnr_tap_fetch #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n_port         (rst_n),
    .rst_n_core         (rst_n),
    .scan_en            (1'b0),
    .warp_start         (warp_start),
    .frame_width_tiles  (frame_width_tiles),
    .frame_height_tiles (frame_height_tiles),
    .frame_words        (frame_words),
    .frame_curve        (frame_curve),
    .wr_valid           (wr_valid),
    .wr_region          (wr_region),
    .wr_buffer          (wr_buffer),
    .wr_row             (wr_row),
    .wr_col             (wr_col),
    .wr_index           (wr_index),
    .wr_data            (wr_data),
    .buffer_full        (buffer_full),
    .desc_unblended     (desc_unblended),
    .desc_luma_x0       (desc_luma_x0),
    .desc_luma_x1       (desc_luma_x1),
    .desc_luma_y0       (desc_luma_y0),
    .desc_luma_y1       (desc_luma_y1),
    .desc_chroma_x0     (desc_chroma_x0),
    .desc_chroma_x1     (desc_chroma_x1),
    .desc_chroma_y0     (desc_chroma_y0),
    .desc_chroma_y1     (desc_chroma_y1),
    .tile_done          (tile_done),
    .out_valid          (out_valid),
    .out_count          (out_count),
    .out_sample         (out_sample),
    .out_ready          (out_ready)
  );

  // ------------------------------------------------------------------
  // Case
  // ------------------------------------------------------------------

  logic [31:0] config_words [0:26];
  logic [63:0] tiles [0:RECORD*MAX_TILES-1];
  int          tile_count;
  string       folder;
  int          stall_percent;
  int          gap_percent;
  int          reset_cycle;
  int          seed;

  function automatic logic [63:0] field(int tile, int index);
    return tiles[tile * RECORD + index];
  endfunction

  // ------------------------------------------------------------------
  // Tile fill, as the fetcher does it
  // ------------------------------------------------------------------

  logic [1:0] buffer_free = 2'b11;

  // The bench drives its inputs on the falling edge, so that they never
  // race the gated clock inside the unit
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (tile_done[b]) begin
        if (!buffer_full[b]) begin
          $error("tile_done for buffer %0d, which is not full", b);
        end
        buffer_full[b] <= 1'b0;
        buffer_free[b] <= 1'b1;
      end
    end
  end

  // Idle fill cycles, as when the memory is slow
  task automatic fill_gap();
    while (($urandom % 100) < gap_percent) begin
      wr_valid = 2'b00;
      @(negedge clk);
    end
  endtask

  task automatic fill_region(int tile, int region, int base, int rows, int columns, int stride);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column += 2) begin
        fill_gap();
        wr_valid  = {column + 1 < columns, 1'b1};
        wr_region = 2'(region);
        wr_row[0] = 5'(row);
        wr_row[1] = 5'(row);
        wr_col[0] = 4'(column);
        wr_col[1] = 4'(column + 1);
        wr_data[0] = field(tile, base + row * stride + column)[59:0];
        wr_data[1] = field(tile, base + row * stride + column + 1)[59:0];
        @(negedge clk);
      end
    end
  endtask

  task automatic fill_tile(int tile);
    int b;
    b = tile % 2;
    while (!buffer_free[b]) begin
      @(negedge clk);
    end
    buffer_free[b] = 1'b0;
    wr_buffer = b[0];
    if (field(tile, 0) == 0) begin
      fill_region(tile, 0, DESCRIPTOR, 32'(field(tile, 4) - field(tile, 3)) + 1,
                  32'(field(tile, 2) - field(tile, 1)) / 6 + 1, 8);
      fill_region(tile, 1, DESCRIPTOR + LUMA_WORDS, 32'(field(tile, 8) - field(tile, 7)) + 1,
                  32'(field(tile, 6) - field(tile, 5)) / 3 + 1, 10);
    end
    for (int k = 0; k < 128; k++) begin
      fill_gap();
      wr_valid   = 2'b01;
      wr_region  = 2'd2;
      wr_index   = 7'(k);
      wr_data[0] = field(tile, DESCRIPTOR + LUMA_WORDS + CHROMA_WORDS + k)[59:0];
      @(negedge clk);
    end
    wr_valid = 2'b00;
    desc_unblended[b] = field(tile, 0)[0];
    desc_luma_x0[b]   = field(tile, 1)[12:0];
    desc_luma_x1[b]   = field(tile, 2)[12:0];
    desc_luma_y0[b]   = field(tile, 3)[12:0];
    desc_luma_y1[b]   = field(tile, 4)[12:0];
    desc_chroma_x0[b] = field(tile, 5)[11:0];
    desc_chroma_x1[b] = field(tile, 6)[11:0];
    desc_chroma_y0[b] = field(tile, 7)[11:0];
    desc_chroma_y1[b] = field(tile, 8)[11:0];
    buffer_full[b]    = 1'b1;
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Writer
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (stall_percent > 0) begin
      out_ready <= ($urandom % 100) >= stall_percent;
    end
  end

  int      received = 0;
  int      failed = 0;
  int      first_cycle = -1;
  int      last_cycle = 0;
  int      cycle = 0;
  longint  groups = 0;

  int splits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_window.detect && dut.u_window.advance) begin
      splits++;
    end
    if (out_valid && out_ready) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      groups++;
      if (out_count == 0 || int'(out_count) > LANES) begin
        $error("out_count %0d", out_count);
        failed++;
      end
      for (int i = 0; i < int'(out_count); i++) begin
        int tile;
        int index;
        tile  = received / 768;
        index = received % 768;
        if (tile >= tile_count) begin
          $error("sample beyond the frame");
          failed++;
        end else if (out_sample[i] !== field(tile, RECORD - 768 + index)[9:0]) begin
          if (failed < 10) begin
            $display("tile %0d sample %0d: %0d, expected %0d", tile, index, out_sample[i],
                     field(tile, RECORD - 768 + index)[9:0]);
          end
          failed++;
        end
        received++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  task automatic run_frame();
    int start;
    start = cycle;
    warp_start = 1'b1;
    @(negedge clk);
    warp_start = 1'b0;
    fork
      begin
        for (int tile = 0; tile < tile_count; tile++) begin
          fill_tile(tile);
        end
      end
      begin
        while (received < 768 * tile_count && cycle < start + 2000 * tile_count + 5000) begin
          @(negedge clk);
        end
      end
    join
  endtask

  initial begin
    int ideal;
    int span;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/tiles.hex"}, tiles);
    frame_width_tiles  = config_words[0][7:0];
    frame_height_tiles = config_words[1][8:0];
    tile_count         = int'(config_words[2]);
    if ($isunknown(config_words[2]) || tile_count <= 0 || tile_count > MAX_TILES
        || tile_count != int'(frame_width_tiles) * int'(frame_height_tiles)) begin
      $fatal(1, "%s holds no usable case", folder);
    end
    for (int k = 0; k < 8; k++) begin
      frame_words[k] = config_words[3 + k];
    end
    for (int k = 0; k < 16; k++) begin
      frame_curve[k] = config_words[11 + k][7:0];
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // A core reset in mid-frame aborts the frame, which then runs again
    // from its start
    if (reset_cycle > 0) begin
      fork
        run_frame();
        wait (cycle >= reset_cycle);
      join_any
      disable fork;
      rst_n = 1'b0;
      wr_valid = 2'b00;
      buffer_full = 2'b00;
      buffer_free = 2'b11;
      repeat (8) @(negedge clk);
      if (out_valid !== 1'b0 || tile_done !== 2'b00) begin
        $display("outputs active in reset");
        failed++;
      end
      received = 0;
      first_cycle = -1;
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
    end
    run_frame();

    repeat (40) @(posedge clk);
    if (received != 768 * tile_count) begin
      $display("received %0d samples of %0d", received, 768 * tile_count);
      failed++;
    end
    if (dut.busy) begin
      $display("clock gate still open after the frame");
      failed++;
    end

    // a tile takes 16 luma rows of ceil(32 / LANES) groups and 8 chroma
    // rows of 16 groups, or 32 at one lane
    ideal = tile_count * (16 * ((32 + LANES - 1) / LANES) + 8 * (LANES == 1 ? 32 : 16));
    span  = last_cycle - first_cycle + 1;
    $display("%s, LANES=%0d: %0d samples, %0d cycles, lane use %.1f%%, stall %.2f%% of %0d cycles, %0d split groups",
             folder, LANES, received, span, 100.0 * received / (LANES * span),
             100.0 * (span - ideal) / span, ideal, splits);
    $display("%0d passed, %0d failed", received - failed, failed);
    if (failed != 0) begin
      $fatal(1, "warp datapath mismatches");
    end
    $finish;
  end

endmodule
