// ----------------------------------------------------------------------
// tnr_tile_fetch_tb.sv: tnr_tile_fetch against a memory and buffer model
// ----------------------------------------------------------------------

module tnr_tile_fetch_tb;

  localparam int LATENCY      = 150;
  localparam int HEADER_WORDS = 20;
  localparam int TILE_WORDS   = 9;
  localparam int BURST_QUEUE  = 64;
  localparam int MAX_TILES    = 256;

  logic               clk = 1'b0;
  logic               rst_n_port = 1'b0;
  logic               rst_n_core = 1'b0;
  logic               scan_en = 1'b0;

  logic               warp_start = 1'b0;
  logic [7:0]         frame_width_tiles = '0;
  logic [8:0]         frame_height_tiles = '0;
  logic [15:6]        frame_stride = '0;
  logic [31:6]        frame_ref_luma = '0;
  logic [31:6]        frame_ref_chroma = '0;
  logic [31:6]        frame_cur_luma = '0;
  logic [31:6]        frame_cur_chroma = '0;
  logic [7:0][31:0]   frame_words = '0;
  logic               frame_unblend_all = 1'b0;
  logic               read_error_event;
  logic [15:0]        unblended_count;

  logic [31:0]        araddr;
  logic [7:0]         arlen;
  logic               arvalid;
  logic               arready = 1'b0;
  logic [127:0]       rdata = '0;
  logic [1:0]         rresp = '0;
  logic               rlast = 1'b0;
  logic               rvalid = 1'b0;
  logic               rready;

  logic [1:0]         wr_valid;
  logic [1:0]         wr_region;
  logic               wr_buffer;
  logic [1:0][4:0]    wr_row;
  logic [1:0][3:0]    wr_col;
  logic [6:0]         wr_index;
  logic [1:0][59:0]   wr_data;

  logic [1:0]         buffer_full;
  logic [1:0]         tile_done = '0;
  logic [1:0][6:0]    desc_tx;
  logic [1:0][7:0]    desc_ty;
  logic [1:0]         desc_unblended;
  logic [1:0][12:0]   desc_luma_x0;
  logic [1:0][12:0]   desc_luma_x1;
  logic [1:0][12:0]   desc_luma_y0;
  logic [1:0][12:0]   desc_luma_y1;
  logic [1:0][11:0]   desc_chroma_x0;
  logic [1:0][11:0]   desc_chroma_x1;
  logic [1:0][11:0]   desc_chroma_y0;
  logic [1:0][11:0]   desc_chroma_y1;

  always #1 clk = ~clk;

  tnr_tile_fetch dut (
    .clk                (clk),
    .rst_n_port         (rst_n_port),
    .rst_n_core         (rst_n_core),
    .scan_en            (scan_en),
    .warp_start         (warp_start),
    .frame_width_tiles  (frame_width_tiles),
    .frame_height_tiles (frame_height_tiles),
    .frame_stride       (frame_stride),
    .frame_ref_luma     (frame_ref_luma),
    .frame_ref_chroma   (frame_ref_chroma),
    .frame_cur_luma     (frame_cur_luma),
    .frame_cur_chroma   (frame_cur_chroma),
    .frame_words        (frame_words),
    .frame_unblend_all  (frame_unblend_all),
    .read_error_event   (read_error_event),
    .unblended_count    (unblended_count),
    .m_axi_rd_araddr    (araddr),
    .m_axi_rd_arlen     (arlen),
    .m_axi_rd_arvalid   (arvalid),
    .m_axi_rd_arready   (arready),
    .m_axi_rd_rdata     (rdata),
    .m_axi_rd_rresp     (rresp),
    .m_axi_rd_rlast     (rlast),
    .m_axi_rd_rvalid    (rvalid),
    .m_axi_rd_rready    (rready),
    .wr_valid           (wr_valid),
    .wr_region          (wr_region),
    .wr_buffer          (wr_buffer),
    .wr_row             (wr_row),
    .wr_col             (wr_col),
    .wr_index           (wr_index),
    .wr_data            (wr_data),
    .buffer_full        (buffer_full),
    .tile_done          (tile_done),
    .desc_tx            (desc_tx),
    .desc_ty            (desc_ty),
    .desc_unblended     (desc_unblended),
    .desc_luma_x0       (desc_luma_x0),
    .desc_luma_x1       (desc_luma_x1),
    .desc_luma_y0       (desc_luma_y0),
    .desc_luma_y1       (desc_luma_y1),
    .desc_chroma_x0     (desc_chroma_x0),
    .desc_chroma_x1     (desc_chroma_x1),
    .desc_chroma_y0     (desc_chroma_y0),
    .desc_chroma_y1     (desc_chroma_y1)
  );

  // ------------------------------------------------------------------
  // Case vectors
  // ------------------------------------------------------------------

  logic [31:0] vectors [0:65535];
  int          case_base;
  int          case_number;
  int          tiles;
  int          stall_percent;
  int          lane_cycles;
  int          errors = 0;

  // expected footprint of tile n: unblended, luma x0 x1 y0 y1, chroma
  function automatic int expected(int tile, int field);
    return int'(vectors[case_base + HEADER_WORDS + TILE_WORDS * tile + field]);
  endfunction

  function automatic int tile_beats(int tile);
    int beats;
    beats = 96;
    if (expected(tile, 0) == 0) begin
      beats += (expected(tile, 4) - expected(tile, 3) + 1) * ((expected(tile, 2) >> 3) - (expected(tile, 1) >> 3) + 1);
      beats += (expected(tile, 8) - expected(tile, 7) + 1) * ((expected(tile, 6) >> 2) - (expected(tile, 5) >> 2) + 1);
    end
    return beats;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // Memory contents
  // ------------------------------------------------------------------

  // Every container holds a hash of its address, with the upper six bits
  // set too, so an unpacker that keeps them is seen
  function automatic logic [15:0] container(logic [31:0] address);
    logic [31:0] value;
    value = address >> 1;
    value = value ^ (value >> 13);
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 16);
    return value[15:0];
  endfunction

  function automatic logic [9:0] plane_sample(logic [31:0] base, int row, int column);
    return container(base + 32'(row * int'(frame_stride) * 64) + 32'(2 * column))[9:0];
  endfunction

  // ------------------------------------------------------------------
  // Read slave
  // ------------------------------------------------------------------

  logic [31:0] burst_address [BURST_QUEUE];
  int          burst_beats   [BURST_QUEUE];
  int          burst_due     [BURST_QUEUE];
  int          bursts_accepted = 0;
  int          bursts_done = 0;
  int          beat_in_burst = 0;
  int          beats_accepted = 0;
  int          error_beats = 0;
  int          error_events = 0;
  int          page_splits = 0;
  int          beat_tile = 0;
  int          beat_tile_end = 0;
  logic [1:0]  lanes_reading = '0;
  int          cycle = 0;
  logic        arvalid_waiting = 1'b0;
  logic [31:0] araddr_waiting;
  logic [7:0]  arlen_waiting;
  logic        port_reset_seen = 1'b1;
  int          first_ar_cycle = -1;
  int          first_r_cycle = -1;

  function automatic bit inside_plane(logic [31:0] address, int beats, logic [31:0] base, int rows);
    longint offset;
    longint stride;
    offset = longint'(address) - longint'(base);
    stride = longint'(frame_stride) * 64;
    if (offset < 0 || offset >= stride * rows) begin
      return 1'b0;
    end
    return (offset % stride) + 16 * beats <= 64 * longint'(frame_width_tiles);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (port_reset_seen && (arvalid || rready)) begin
      fail("ARVALID or RREADY high after the port reset was sampled low");
    end
    port_reset_seen <= !rst_n_port;
    if (cycle > 2 && $isunknown({arvalid, rready, wr_valid, buffer_full, read_error_event, unblended_count})) begin
      fail("a control output is unknown after reset");
    end
    if (arvalid_waiting && (!arvalid || araddr != araddr_waiting || arlen != arlen_waiting)) begin
      fail("AR changed before it was taken");
    end
    arvalid_waiting <= arvalid && !arready && rst_n_port;
    araddr_waiting  <= araddr;
    arlen_waiting   <= arlen;

    // addresses
    if (arvalid && arready) begin
      int beats;
      int height;
      beats = int'(arlen) + 1;
      height = 16 * int'(frame_height_tiles);
      if (arlen > 8'd7 || araddr[3:0] != 4'd0) begin
        fail($sformatf("AR %h length %0d", araddr, arlen));
      end
      if ((araddr & 32'hFFF) + 32'(16 * beats) > 32'h1000) begin
        fail($sformatf("AR %h of %0d beats crosses 4 KB", araddr, beats));
      end
      if (((araddr + 32'(16 * beats)) & 32'hFFF) == 32'd0
          && araddr[31:24] <= 8'h02 && beats < 8) begin
        page_splits++;
      end
      if (!inside_plane(araddr, beats, {frame_ref_luma, 6'd0}, height)
          && !inside_plane(araddr, beats, {frame_ref_chroma, 6'd0}, height / 2)
          && !inside_plane(araddr, beats, {frame_cur_luma, 6'd0}, height)
          && !inside_plane(araddr, beats, {frame_cur_chroma, 6'd0}, height / 2)) begin
        fail($sformatf("AR %h of %0d beats outside the planes", araddr, beats));
      end
      if (bursts_accepted - bursts_done >= 32) begin
        fail("more than 32 bursts outstanding");
      end
      burst_address[bursts_accepted % BURST_QUEUE] = araddr;
      burst_beats[bursts_accepted % BURST_QUEUE]   = beats;
      // due one cycle early, since the beat is registered, so that it is
      // taken LATENCY cycles after its AR as at the top level
      burst_due[bursts_accepted % BURST_QUEUE]     = cycle + LATENCY - 1;
      if (first_ar_cycle < 0) begin
        first_ar_cycle = cycle;
      end
      bursts_accepted++;
    end
    arready <= ($urandom % 100) >= stall_percent;

    // data, in order, after the latency, each beat to a buffer that the
    // lanes have released
    if (rvalid && rready) begin
      while (beat_tile < tiles && beats_accepted >= beat_tile_end + tile_beats(beat_tile)) begin
        beat_tile_end += tile_beats(beat_tile);
        beat_tile++;
      end
      if (beat_tile >= tiles) begin
        fail("a beat beyond the frame's reads");
      end else if (lanes_reading[beat_tile % 2] || buffer_full[beat_tile % 2]) begin
        fail($sformatf("beat of tile %0d taken while its buffer is busy", beat_tile));
      end
      beats_accepted++;
      if (rresp != 2'b00) begin
        error_beats++;
      end
      if (beat_in_burst + 1 == burst_beats[bursts_done % BURST_QUEUE]) begin
        beat_in_burst = 0;
        bursts_done++;
      end else begin
        beat_in_burst++;
      end
    end
    if (!(rvalid && !rready)) begin
      if (bursts_done < bursts_accepted && cycle >= burst_due[bursts_done % BURST_QUEUE]
          && ($urandom % 100) >= stall_percent) begin
        logic [31:0] address;
        address = burst_address[bursts_done % BURST_QUEUE] + 32'(16 * beat_in_burst);
        for (int k = 0; k < 8; k++) begin
          rdata[16 * k +: 16] <= container(address + 32'(2 * k));
        end
        rvalid <= 1'b1;
        rlast  <= beat_in_burst + 1 == burst_beats[bursts_done % BURST_QUEUE];
        rresp  <= (($urandom % 1000) == 0) ? 2'b10 : 2'b00;
      end else begin
        rvalid <= 1'b0;
      end
    end

    if (rvalid && first_r_cycle < 0) begin
      first_r_cycle = cycle;
    end

    if (read_error_event) begin
      error_events++;
    end
  end

  // ------------------------------------------------------------------
  // Tile buffers
  // ------------------------------------------------------------------

  // Loop bounds are variables, which keeps Verilator from unrolling the
  // checks into a build of minutes
  int luma_rows_all = 24;
  int luma_columns_all = 8;
  int chroma_rows_all = 14;
  int chroma_columns_all = 10;
  int current_words_all = 128;
  int word_samples = 6;

  logic [59:0] luma_bank   [4][128];
  logic [59:0] chroma_bank [4][128];
  logic [59:0] cur_bank    [2][128];
  int          luma_writes   [2][24][8];
  int          chroma_writes [2][14][10];
  int          cur_writes    [2][128];

  task automatic clear_writes(int b);
    for (int r = 0; r < luma_rows_all; r++) begin
      for (int j = 0; j < luma_columns_all; j++) begin
        luma_writes[b][r][j] = 0;
      end
    end
    for (int r = 0; r < chroma_rows_all; r++) begin
      for (int j = 0; j < chroma_columns_all; j++) begin
        chroma_writes[b][r][j] = 0;
      end
    end
    for (int k = 0; k < current_words_all; k++) begin
      cur_writes[b][k] = 0;
    end
  endtask

  always @(posedge clk) begin
    if (wr_valid != 2'b00) begin
      int b;
      b = int'(wr_buffer);
      if (buffer_full[b] || lanes_reading[b]) begin
        fail($sformatf("write to buffer %0d while the lanes own it", b));
      end
      if (wr_valid == 2'b11 && (wr_region == 2'd2 || wr_row[0] != wr_row[1]
                                || wr_col[1] != wr_col[0] + 4'd1)) begin
        fail($sformatf("slots region %0d rows %0d %0d columns %0d %0d",
                       wr_region, wr_row[0], wr_row[1], wr_col[0], wr_col[1]));
      end
      if (wr_valid == 2'b10) begin
        fail("slot 1 without slot 0");
      end
      for (int k = 0; k < 2; k++) begin
        if (wr_valid[k]) begin
          int r;
          int j;
          r = int'(wr_row[k]);
          j = int'(wr_col[k]);
          case (wr_region)
            2'd0: begin
              if (r > 23 || j > 7) begin
                fail($sformatf("luma word %0d %0d", r, j));
              end else begin
                luma_bank[2 * b + (r + j) % 2][r * 4 + j / 2] = wr_data[k];
                luma_writes[b][r][j]++;
              end
            end
            2'd1: begin
              if (r > 13 || j > 9) begin
                fail($sformatf("chroma word %0d %0d", r, j));
              end else begin
                chroma_bank[2 * b + (r + j) % 2][r * 5 + j / 2] = wr_data[k];
                chroma_writes[b][r][j]++;
              end
            end
            2'd2: begin
              cur_bank[b][wr_index] = wr_data[k];
              cur_writes[b][wr_index]++;
            end
            default: fail("region 3");
          endcase
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Tile check
  // ------------------------------------------------------------------

  task automatic check_tile(int n, int b);
    int tx;
    int ty;
    int x0, x1, y0, y1, cx0, cx1, cy0, cy1;
    int mismatches;
    logic [31:0] cur_luma;
    logic [31:0] cur_chroma;
    mismatches = 0;
    tx = n % int'(frame_width_tiles);
    ty = n / int'(frame_width_tiles);
    if (int'(desc_tx[b]) != tx || int'(desc_ty[b]) != ty || int'(desc_unblended[b]) != expected(n, 0)) begin
      fail($sformatf("tile %0d: descriptor tile %0d,%0d unblended %0d, expected %0d,%0d unblended %0d",
                     n, desc_tx[b], desc_ty[b], desc_unblended[b], tx, ty, expected(n, 0)));
    end

    // current tile
    cur_luma   = {frame_cur_luma, 6'd0};
    cur_chroma = {frame_cur_chroma, 6'd0};
    for (int k = 0; k < current_words_all; k++) begin
      if (cur_writes[b][k] != 1) begin
        fail($sformatf("tile %0d: current word %0d written %0d times", n, k, cur_writes[b][k]));
      end
      for (int j = 0; j < word_samples; j++) begin
        int s;
        logic [9:0] want;
        s = 6 * k + j;
        if (s < 512) begin
          want = plane_sample(cur_luma, 16 * ty + s / 32, 32 * tx + s % 32);
        end else begin
          want = plane_sample(cur_chroma, 8 * ty + (s - 512) / 32, 32 * tx + (s - 512) % 32);
        end
        if (cur_bank[b][k][10 * j +: 10] != want) begin
          mismatches++;
        end
      end
    end

    if (expected(n, 0) == 0) begin
      x0 = expected(n, 1);  x1 = expected(n, 2);  y0 = expected(n, 3);  y1 = expected(n, 4);
      cx0 = expected(n, 5); cx1 = expected(n, 6); cy0 = expected(n, 7); cy1 = expected(n, 8);
      if (int'(desc_luma_x0[b]) != x0 || int'(desc_luma_x1[b]) != x1 || int'(desc_luma_y0[b]) != y0
          || int'(desc_luma_y1[b]) != y1 || int'(desc_chroma_x0[b]) != cx0 || int'(desc_chroma_x1[b]) != cx1
          || int'(desc_chroma_y0[b]) != cy0 || int'(desc_chroma_y1[b]) != cy1) begin
        fail($sformatf("tile %0d: footprint %0d %0d %0d %0d / %0d %0d %0d %0d, expected %0d %0d %0d %0d / %0d %0d %0d %0d",
                       n, desc_luma_x0[b], desc_luma_x1[b], desc_luma_y0[b], desc_luma_y1[b],
                       desc_chroma_x0[b], desc_chroma_x1[b], desc_chroma_y0[b], desc_chroma_y1[b],
                       x0, x1, y0, y1, cx0, cx1, cy0, cy1));
      end

      // luma footprint words
      for (int r = 0; r < luma_rows_all; r++) begin
        for (int j = 0; j < luma_columns_all; j++) begin
          bit needed;
          needed = (r <= y1 - y0) && (6 * j <= x1 - x0);
          if (luma_writes[b][r][j] != (needed ? 1 : 0)) begin
            fail($sformatf("tile %0d: luma word %0d,%0d written %0d times", n, r, j, luma_writes[b][r][j]));
          end
          for (int k = 0; k < word_samples; k++) begin
            if (needed && x0 + 6 * j + k <= x1
                && luma_bank[2 * b + (r + j) % 2][r * 4 + j / 2][10 * k +: 10]
                   != plane_sample({frame_ref_luma, 6'd0}, y0 + r, x0 + 6 * j + k)) begin
              mismatches++;
            end
          end
        end
      end

      // CbCr footprint words
      for (int r = 0; r < chroma_rows_all; r++) begin
        for (int j = 0; j < chroma_columns_all; j++) begin
          bit needed;
          needed = (r <= cy1 - cy0) && (6 * j <= 2 * (cx1 - cx0) + 1);
          if (chroma_writes[b][r][j] != (needed ? 1 : 0)) begin
            fail($sformatf("tile %0d: chroma word %0d,%0d written %0d times", n, r, j, chroma_writes[b][r][j]));
          end
          for (int k = 0; k < word_samples; k++) begin
            if (needed && 6 * j + k <= 2 * (cx1 - cx0) + 1
                && chroma_bank[2 * b + (r + j) % 2][r * 5 + j / 2][10 * k +: 10]
                   != plane_sample({frame_ref_chroma, 6'd0}, cy0 + r, 2 * cx0 + 6 * j + k)) begin
              mismatches++;
            end
          end
        end
      end
    end

    if (mismatches != 0) begin
      fail($sformatf("tile %0d: %0d samples differ from the frame", n, mismatches));
    end
  endtask

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  // The lanes take the tiles in order, read each for lane_cycles and
  // then release its buffer
  int   tiles_checked = 0;
  int   tiles_done = 0;
  int   lane_left = 0;
  int   lane_busy_cycles = 0;
  int   first_start = -1;
  int   last_done = 0;
  int   tile_end [MAX_TILES];
  logic [1:0] full_seen = '0;

  always @(posedge clk) begin
    tile_done <= 2'b00;

    // a tile is checked when its buffer turns full
    for (int b = 0; b < 2; b++) begin
      if (buffer_full[b] && !full_seen[b]) begin
        if (b != tiles_checked % 2) begin
          fail($sformatf("tile %0d handed over in buffer %0d", tiles_checked, b));
        end
        check_tile(tiles_checked, b);
        tiles_checked++;
      end
    end
    full_seen <= buffer_full;

    if (lane_left > 0) begin
      lane_busy_cycles++;
      lane_left--;
      if (lane_left == 0) begin
        tile_done[tiles_done % 2] <= 1'b1;
        lanes_reading[tiles_done % 2] <= 1'b0;
        clear_writes(tiles_done % 2);
        tile_end[tiles_done % MAX_TILES] = cycle;
        tiles_done++;
        last_done = cycle;
      end
    end else if (tiles_done < tiles && buffer_full[tiles_done % 2] && !tile_done[tiles_done % 2]
                 && tiles_done < tiles_checked) begin
      if (first_start < 0) begin
        first_start = cycle;
      end
      lanes_reading[tiles_done % 2] <= 1'b1;
      lane_left = lane_cycles;
    end
  end

  // ------------------------------------------------------------------
  // Coverage
  // ------------------------------------------------------------------

  // Rare unpacker paths: a row end with three words, a current beat with
  // two words, a one-beat row, and a row split at 4 KB
  int third_words = 0;
  int second_current = 0;
  int one_beat_rows = 0;

  // port cycles of each tile's fill, a beat or a second word each
  int fills_started = 0;
  int fill_cycles [MAX_TILES];

  always @(posedge clk) begin
    if (dut.fill_start) begin
      fill_cycles[fills_started % MAX_TILES] = 0;
      fills_started++;
    end
    if (dut.fill_cycle && fills_started > 0) begin
      fill_cycles[(fills_started - 1) % MAX_TILES]++;
    end
    if (dut.fill_cycle && dut.second) begin
      if (dut.region_current) begin
        second_current++;
      end else begin
        third_words++;
      end
    end
    if (dut.beat_pop && dut.row_end && dut.beat == 3'd0) begin
      one_beat_rows++;
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // The sequence drives on the falling edge, because under Verilator a
  // write made after a rising edge in an initial block races the flops.
  task automatic reset_models();
    bursts_accepted = 0;
    bursts_done = 0;
    beat_in_burst = 0;
    beats_accepted = 0;
    error_beats = 0;
    error_events = 0;
    page_splits = 0;
    tiles_checked = 0;
    tiles_done = 0;
    lane_left = 0;
    lane_busy_cycles = 0;
    first_start = -1;
    last_done = 0;
    beat_tile = 0;
    beat_tile_end = 0;
    lanes_reading = '0;
    first_ar_cycle = -1;
    first_r_cycle = -1;
    fills_started = 0;
    clear_writes(0);
    clear_writes(1);
    rvalid <= 1'b0;
  endtask

  task automatic start_case(int base);
    case_base = base;
    reset_models();
    frame_width_tiles  = 8'(vectors[base]);
    frame_height_tiles = 9'(vectors[base + 1]);
    frame_stride       = 10'(vectors[base + 2] >> 6);
    frame_ref_luma     = vectors[base + 3][31:6];
    frame_ref_chroma   = vectors[base + 4][31:6];
    frame_cur_luma     = vectors[base + 5][31:6];
    frame_cur_chroma   = vectors[base + 6][31:6];
    frame_unblend_all  = vectors[base + 7][0];
    for (int k = 0; k < 8; k++) begin
      frame_words[k] = vectors[base + 8 + k];
    end
    stall_percent = int'(vectors[base + 16]);
    lane_cycles   = int'(vectors[base + 17]);
    tiles         = int'(frame_width_tiles) * int'(frame_height_tiles);
    warp_start <= 1'b1;
    @(negedge clk);
    warp_start <= 1'b0;
  endtask

  task automatic run_case(int base);
    int limit;
    int expected_unblended;
    int expected_beats;
    int use_percent;
    int waiting;
    int largest;
    int steady;
    int steady_fill;
    int steady_period;
    start_case(base);
    limit = cycle + 2000 + tiles * 3000;
    while (tiles_done < tiles && cycle < limit) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    expected_unblended = 0;
    expected_beats = 0;
    for (int n = 0; n < tiles; n++) begin
      expected_unblended += expected(n, 0);
      expected_beats += tile_beats(n);
    end
    if (tiles_done != tiles || tiles_checked != tiles) begin
      fail($sformatf("%0d of %0d tiles handed over, %0d done", tiles_checked, tiles, tiles_done));
    end
    if (beats_accepted != expected_beats || bursts_done != bursts_accepted) begin
      fail($sformatf("%0d beats read, expected %0d; %0d of %0d bursts complete",
                     beats_accepted, expected_beats, bursts_done, bursts_accepted));
    end
    if (int'(unblended_count) != expected_unblended) begin
      fail($sformatf("unblended count %0d, expected %0d", unblended_count, expected_unblended));
    end
    if (error_events != error_beats) begin
      fail($sformatf("%0d read error events for %0d error beats", error_events, error_beats));
    end
    if (vectors[base + 19] != 0 && page_splits == 0) begin
      fail("no footprint row was split at a 4 KB boundary");
    end
    use_percent = (last_done > first_start) ? 100 * lane_busy_cycles / (last_done - first_start) : 0;
    waiting = last_done - first_start - lane_busy_cycles;
    $display("case %0d: %0d tiles, %0d unblended, %0d beats in %0d bursts, %0d split at 4 KB, lane use %0.2f%%, %0d cycles waiting, first beat %0d cycles after its AR",
             case_number, tiles, expected_unblended, beats_accepted, bursts_accepted, page_splits,
             (last_done > first_start) ? 100.0 * lane_busy_cycles / (last_done - first_start) : 0.0,
             waiting, first_r_cycle - first_ar_cycle);

    // Tiles of the case's largest footprint that follow two others, so
    // that neither buffer holds a smaller tile's slack
    largest = 0;
    for (int n = 0; n < tiles; n++) begin
      if (expected(n, 0) == 0 && tile_beats(n) > largest) begin
        largest = tile_beats(n);
      end
    end
    steady = 0;
    steady_fill = 0;
    steady_period = 0;
    for (int n = 2; n < tiles && n < MAX_TILES; n++) begin
      if (tile_beats(n) == largest && tile_beats(n - 1) == largest && tile_beats(n - 2) == largest
          && expected(n, 0) == 0) begin
        steady++;
        steady_fill += fill_cycles[n];
        steady_period += tile_end[n] - tile_end[n - 1];
      end
    end
    if (steady > 0) begin
      $display("case %0d: %0d tiles of %0d beats after two others, fill %0.1f port cycles a tile, lane use %0.2f%%, %0.1f cycles waiting a tile",
               case_number, steady, largest, real'(steady_fill) / steady,
               100.0 * lane_cycles * steady / steady_period, real'(steady_period - lane_cycles * steady) / steady);
    end
    if (use_percent < int'(vectors[base + 18])) begin
      fail($sformatf("lane use %0d%% below %0d%%", use_percent, vectors[base + 18]));
    end
  endtask

  initial begin
    string path;
    int    cases;
    int    base;
    int    first_case;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/axi/tile_fetch.hex";
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases == 0) begin
      fail($sformatf("no cases in %s", path));
    end

    repeat (4) @(negedge clk);
    rst_n_port <= 1'b1;
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b1;
    repeat (4) @(negedge clk);

    base = 1;
    first_case = base;
    for (int c = 0; c < cases; c++) begin
      case_number = c + 1;
      run_case(base);
      base += HEADER_WORDS + TILE_WORDS * int'(vectors[base]) * int'(vectors[base + 1]);
    end

    // minimum-width reset in mid-frame, then the first case again from
    // the first cycle after the unit leaves reset
    start_case(first_case);
    repeat (1200) @(negedge clk);
    rst_n_port <= 1'b0;
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b0;
    repeat (6) @(negedge clk);
    reset_models();
    rst_n_port <= 1'b1;
    repeat (2) @(negedge clk);
    rst_n_core <= 1'b1;
    @(negedge clk);
    if (buffer_full != 2'b00 || arvalid || rready) begin
      fail("state left over from the reset frame");
    end
    case_number = 1;
    run_case(first_case);

    $display("covered: %0d third words at a row end, %0d second current words, %0d one-beat rows",
             third_words, second_current, one_beat_rows);
    if (third_words == 0 || second_current == 0 || one_beat_rows == 0) begin
      fail("an unpacker path was not exercised");
    end

    if (errors == 0) begin
      $display("tnr_tile_fetch_tb: PASS");
    end else begin
      $display("tnr_tile_fetch_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
