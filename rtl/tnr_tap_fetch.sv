// ----------------------------------------------------------------------
// tnr_tap_fetch.sv: tile buffers, tap fetch and warp lanes
// ----------------------------------------------------------------------

module tnr_tap_fetch
  import tnr_pkg::warp_group_t;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n_port,
  input  logic                   rst_n_core,
  input  logic                   scan_en,

  // frame
  input  logic                   warp_start,
  input  logic [7:0]             frame_width_tiles,
  input  logic [8:0]             frame_height_tiles,
  input  logic [7:0][31:0]       frame_words,
  input  logic [15:0][7:0]       frame_curve,

  // buffer fill
  input  logic [1:0]             wr_valid,
  input  logic [1:0]             wr_region,
  input  logic                   wr_buffer,
  input  logic [1:0][4:0]        wr_row,
  input  logic [1:0][3:0]        wr_col,
  input  logic [6:0]             wr_index,
  input  logic [1:0][59:0]       wr_data,

  // tile hand-over, by buffer
  input  logic [1:0]             buffer_full,
  input  logic [1:0]             desc_unblended,
  input  logic [1:0]             desc_steep,
  input  logic [1:0][12:0]       desc_luma_x0,
  input  logic [1:0][12:0]       desc_luma_x1,
  input  logic [1:0][12:0]       desc_luma_y0,
  input  logic [1:0][12:0]       desc_luma_y1,
  input  logic [1:0][11:0]       desc_chroma_x0,
  input  logic [1:0][11:0]       desc_chroma_x1,
  input  logic [1:0][11:0]       desc_chroma_y0,
  input  logic [1:0][11:0]       desc_chroma_y1,
  output logic [1:0]             tile_done,

  // output samples
  output logic                   out_valid,
  output logic [1:0]             out_count,
  output logic [LANES-1:0][9:0]  out_sample,
  input  logic                   out_ready
);

  localparam int DRAIN_CYCLES = 24;

  // ------------------------------------------------------------------
  // Reset and clock gate
  // ------------------------------------------------------------------

  logic reset_n;
  logic busy;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_n_core;
  end

  tnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | warp_start | (|wr_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Pipeline enables
  // ------------------------------------------------------------------

  // Every stage holds while the writer is not ready. The stages up to
  // the projected-coordinate register also hold while a group waits
  // for its taps.
  logic advance;
  logic coord_hold;
  logic front_enable;

  assign advance      = out_ready;
  assign front_enable = out_ready & ~coord_hold;

  // ------------------------------------------------------------------
  // Footprint geometry, by buffer and pass
  // ------------------------------------------------------------------

  logic [1:0][1:0][12:0] geometry_x0;
  logic [1:0][1:0][12:0] geometry_y0;
  logic [1:0][1:0][5:0]  geometry_width;
  logic [1:0][1:0][4:0]  geometry_height;
  logic [1:0][1:0][3:0]  geometry_last_word;

  // The descriptor is stable while its buffer is full, and a tile
  // reaches the clamp five cycles after its buffer is seen full, so the
  // differences are registered without an enable
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [12:0] luma_width;
      logic [11:0] chroma_width;
      luma_width   = desc_luma_x1[b] - desc_luma_x0[b];
      chroma_width = desc_chroma_x1[b] - desc_chroma_x0[b];
      geometry_width[b][0]     <= luma_width[5:0];
      geometry_width[b][1]     <= 6'(chroma_width[4:0]);
      geometry_height[b][0]    <= 5'(desc_luma_y1[b] - desc_luma_y0[b]);
      geometry_height[b][1]    <= 5'(desc_chroma_y1[b] - desc_chroma_y0[b]);
      geometry_last_word[b][0] <= 4'(luma_width[5:0] / 6'd6);
      geometry_last_word[b][1] <= 4'(chroma_width[4:0] / 5'd3);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      geometry_x0[b][0] = desc_luma_x0[b];
      geometry_x0[b][1] = {1'b0, desc_chroma_x0[b]};
      geometry_y0[b][0] = desc_luma_y0[b];
      geometry_y0[b][1] = {1'b0, desc_chroma_y0[b]};
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  warp_group_t        issue_group;
  logic               issue_probe;
  logic               step_load;
  logic               step_hold;
  logic signed [39:0] line_u;
  logic signed [39:0] line_v;
  logic signed [39:0] line_w;
  logic signed [39:0] luma_step_u;
  logic signed [39:0] luma_step_v;
  logic signed [39:0] luma_step_w;
  logic               frame_busy;

  tnr_warp_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (gated_clk),
    .reset_n            (reset_n),
    .enable             (front_enable),
    .warp_start         (warp_start),
    .frame_width_tiles  (frame_width_tiles),
    .frame_height_tiles (frame_height_tiles),
    .frame_words        (frame_words),
    .buffer_full        (buffer_full),
    .desc_unblended     (desc_unblended),
    .desc_steep         (desc_steep),
    .group              (issue_group),
    .group_probe        (issue_probe),
    .step_load          (step_load),
    .step_hold          (step_hold),
    .line_u             (line_u),
    .line_v             (line_v),
    .line_w             (line_w),
    .luma_step_u        (luma_step_u),
    .luma_step_v        (luma_step_v),
    .luma_step_w        (luma_step_w),
    .frame_busy         (frame_busy)
  );

  // ------------------------------------------------------------------
  // Groups through the projection
  // ------------------------------------------------------------------

  // Stage k holds the group whose lane registers were loaded k + 1
  // cycles after its issue; stage 5 is the projected-coordinate register
  warp_group_t [5:0] front_group;
  logic [5:0]        front_probe;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      front_group <= '0;
    end else if (front_enable) begin
      front_group <= {front_group[4:0], issue_group};
    end
  end

  // Row start probes are issued at one lane only
  if (LANES == 1) begin : probe_stages
    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        front_probe <= '0;
      end else if (front_enable) begin
        front_probe <= {front_probe[4:0], issue_probe};
      end
    end
  end else begin : no_probe_stages
    assign front_probe = '0;
  end

  logic [12:0] bound_x0;
  logic [5:0]  bound_width;
  logic [12:0] bound_y0;
  logic [4:0]  bound_height;

  assign bound_x0     = geometry_x0[front_group[4].buffer][front_group[4].chroma];
  assign bound_width  = geometry_width[front_group[4].buffer][front_group[4].chroma];
  assign bound_y0     = geometry_y0[front_group[4].buffer][front_group[4].chroma];
  assign bound_height = geometry_height[front_group[4].buffer][front_group[4].chroma];

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic [LANES-1:0][3:0] coord_word_a;
  logic [LANES-1:0][3:0] coord_word_b;
  logic [LANES-1:0][2:0] coord_place_a;
  logic [LANES-1:0][2:0] coord_place_b;
  logic [LANES-1:0][4:0] coord_row_a;
  logic [LANES-1:0][4:0] coord_row_b;
  logic [LANES-1:0][4:0] coord_fx;
  logic [LANES-1:0][4:0] coord_fy;
  logic [LANES-1:0][9:0] tap_00;
  logic [LANES-1:0][9:0] tap_10;
  logic [LANES-1:0][9:0] tap_01;
  logic [LANES-1:0][9:0] tap_11;
  logic [LANES-1:0][4:0] tap_fx;
  logic [LANES-1:0][4:0] tap_fy;
  logic [LANES-1:0][9:0] tap_current;
  warp_group_t [4:0]     back_group;

  for (genvar i = 0; i < LANES; i++) begin : lane
    tnr_warp_lane #(
      .LANE (i)
    ) u_lane (
      .clk            (gated_clk),
      .reset_n        (reset_n),
      .front_enable   (front_enable),
      .back_enable    (advance),
      .words          (frame_words),
      .curve          (frame_curve),
      .luma_step_u    (luma_step_u),
      .luma_step_v    (luma_step_v),
      .luma_step_w    (luma_step_w),
      .step_valid     (issue_group.valid),
      .step_load      (step_load),
      .step_hold      (step_hold),
      .step_chroma    (issue_group.chroma),
      .line_u         (line_u),
      .line_v         (line_v),
      .line_w         (line_w),
      .bound_chroma   (front_group[4].chroma),
      .bound_x0       (bound_x0),
      .bound_width    (bound_width),
      .bound_y0       (bound_y0),
      .bound_height   (bound_height),
      .coord_word_a   (coord_word_a[i]),
      .coord_word_b   (coord_word_b[i]),
      .coord_place_a  (coord_place_a[i]),
      .coord_place_b  (coord_place_b[i]),
      .coord_row_a    (coord_row_a[i]),
      .coord_row_b    (coord_row_b[i]),
      .coord_fx       (coord_fx[i]),
      .coord_fy       (coord_fy[i]),
      .tap_00         (tap_00[i]),
      .tap_10         (tap_10[i]),
      .tap_01         (tap_01[i]),
      .tap_11         (tap_11[i]),
      .tap_fx         (tap_fx[i]),
      .tap_fy         (tap_fy[i]),
      .tap_current    (tap_current[i]),
      .tap_blend      (back_group[0].blend),
      .sample         (out_sample[i])
    );
  end

  // ------------------------------------------------------------------
  // Row window
  // ------------------------------------------------------------------

  logic [1:0]       read_enable;
  logic [1:0][6:0]  read_address;
  logic             read_buffer;
  logic             read_chroma;
  logic             data_buffer;
  logic             data_chroma;
  logic [1:0][59:0] read_data;
  warp_group_t      select_group;

  tnr_tap_window #(
    .LANES (LANES)
  ) u_window (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .advance        (advance),
    .coord_group    (front_group[5]),
    .coord_probe    (front_probe[5]),
    .coord_word_a   (coord_word_a),
    .coord_word_b   (coord_word_b),
    .coord_place_a  (coord_place_a),
    .coord_place_b  (coord_place_b),
    .coord_row_a    (coord_row_a),
    .coord_row_b    (coord_row_b),
    .coord_fx       (coord_fx),
    .coord_fy       (coord_fy),
    .coord_hold     (coord_hold),
    .last_row       (geometry_height),
    .last_word      (geometry_last_word),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_buffer    (read_buffer),
    .read_chroma    (read_chroma),
    .data_buffer    (data_buffer),
    .data_chroma    (data_chroma),
    .read_data      (read_data),
    .select_group   (select_group),
    .tap_00         (tap_00),
    .tap_10         (tap_10),
    .tap_01         (tap_01),
    .tap_11         (tap_11),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy)
  );

  // ------------------------------------------------------------------
  // Fill port
  // ------------------------------------------------------------------

  // The two words of a fill cycle sit at neighbouring columns of one
  // row, so one goes to each bank of the pair
  logic [1:0]       fill_valid;
  logic [1:0][6:0]  fill_luma_address;
  logic [1:0][6:0]  fill_chroma_address;
  logic [1:0][59:0] fill_data;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      int k;
      k = wr_valid[0] && (wr_row[0][0] ^ wr_col[0][0]) == q[0] ? 0 : 1;
      fill_valid[q]          = wr_valid[k] && (wr_row[k][0] ^ wr_col[k][0]) == q[0];
      fill_luma_address[q]   = 7'(wr_row[k] * 7'd4) + 7'(wr_col[k][3:1]);
      fill_chroma_address[q] = 7'(wr_row[k] * 7'd5) + 7'(wr_col[k][3:1]);
      fill_data[q]           = wr_data[k];
    end
  end

  // ------------------------------------------------------------------
  // Footprint banks
  // ------------------------------------------------------------------

  logic [3:0][63:0] luma_read_data;
  logic [3:0][63:0] chroma_read_data;

  for (genvar i = 0; i < 4; i++) begin : luma_bank
    localparam int BUFFER = i / 2;
    localparam int BANK   = i % 2;

    logic       write;
    logic       read;
    logic [6:0] address;

    assign write   = fill_valid[BANK] && wr_region == 2'd0 && wr_buffer == BUFFER[0];
    assign read    = read_enable[BANK] && !read_chroma && read_buffer == BUFFER[0];
    assign address = write ? fill_luma_address[BANK] : read_address[BANK];

    tnr_sram_128x64 u_sram (
      .clk          (gated_clk),
      .clock_enable (write | read),
      .scan_en      (scan_en),
      .enable       (write | read),
      .write        (write),
      .address      (address),
      .write_data   ({4'd0, fill_data[BANK]}),
      .read_data    (luma_read_data[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : chroma_bank
    localparam int BUFFER = i / 2;
    localparam int BANK   = i % 2;

    logic       write;
    logic       read;
    logic [6:0] address;

    assign write   = fill_valid[BANK] && wr_region == 2'd1 && wr_buffer == BUFFER[0];
    assign read    = read_enable[BANK] && read_chroma && read_buffer == BUFFER[0];
    assign address = write ? fill_chroma_address[BANK] : read_address[BANK];

    tnr_sram_128x64 u_sram (
      .clk          (gated_clk),
      .clock_enable (write | read),
      .scan_en      (scan_en),
      .enable       (write | read),
      .write        (write),
      .address      (address),
      .write_data   ({4'd0, fill_data[BANK]}),
      .read_data    (chroma_read_data[i])
    );
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (data_chroma) begin
        read_data[q] = chroma_read_data[2 * int'(data_buffer) + q][59:0];
      end else begin
        read_data[q] = luma_read_data[2 * int'(data_buffer) + q][59:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Current tile banks
  // ------------------------------------------------------------------

  logic [1:0][63:0] cur_read_data;
  logic             reader_buffer;
  logic [6:0]       reader_index;
  logic             reader_issue;

  for (genvar i = 0; i < 2; i++) begin : cur_bank
    logic       write;
    logic       read;
    logic [6:0] address;

    assign write   = wr_valid[0] && wr_region == 2'd2 && wr_buffer == i[0];
    assign read    = reader_issue && reader_buffer == i[0];
    assign address = write ? wr_index : reader_index;

    tnr_sram_128x64 u_sram (
      .clk          (gated_clk),
      .clock_enable (write | read),
      .scan_en      (scan_en),
      .enable       (write | read),
      .write        (write),
      .address      (address),
      .write_data   ({4'd0, wr_data[0]}),
      .read_data    (cur_read_data[i])
    );
  end

  // ------------------------------------------------------------------
  // Current samples
  // ------------------------------------------------------------------

  // The current tile is read in output order, one word ahead of the
  // select stage, into a queue of two words
  logic [1:0][5:0][9:0] queue_word;
  logic [1:0]           queue_valid;
  logic [2:0]           queue_offset;
  logic                 queue_flight;
  logic                 flight_buffer;
  logic                 consume;
  logic [3:0]           consumed_end;
  logic                 queue_shift;
  logic [1:0]           kept_valid;
  logic [1:0]           stored;

  assign consume      = advance && select_group.valid;
  assign consumed_end = {1'b0, queue_offset} + {2'b0, select_group.count};
  assign queue_shift  = consume && consumed_end >= 4'd6;
  assign kept_valid   = queue_shift ? {1'b0, queue_valid[1]} : queue_valid;
  assign stored       = queue_flight ? (kept_valid[0] ? 2'b11 : 2'b01) | kept_valid : kept_valid;
  assign reader_issue = advance && stored != 2'b11 && buffer_full[reader_buffer];

  always_ff @(posedge gated_clk) begin
    if (!reset_n || warp_start) begin
      queue_valid   <= 2'b00;
      queue_offset  <= 3'd0;
      queue_flight  <= 1'b0;
      reader_buffer <= 1'b0;
      reader_index  <= 7'd0;
    end else if (advance) begin
      queue_valid  <= stored;
      queue_flight <= reader_issue;
      if (consume) begin
        queue_offset <= queue_shift ? 3'(consumed_end - 4'd6) : consumed_end[2:0];
      end
      if (reader_issue) begin
        reader_index <= reader_index + 7'd1;
        if (reader_index == 7'd127) begin
          reader_buffer <= !reader_buffer;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      flight_buffer <= reader_buffer;
      if (queue_shift) begin
        queue_word[0] <= queue_word[1];
      end
      if (queue_flight) begin
        if (!kept_valid[0]) begin
          queue_word[0] <= cur_read_data[flight_buffer][59:0];
        end else begin
          queue_word[1] <= cur_read_data[flight_buffer][59:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Tap register: current samples and group
  // ------------------------------------------------------------------

  logic [11:0][9:0] queue_samples;

  assign queue_samples = {queue_word[1], queue_word[0]};

  // The reader runs at least one word ahead of the select stage. The
  // check waits until the unit's reset has been seen low, because a
  // random start state can hold a group in flight before that.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && reset_n && consume) begin
      assert (queue_valid[0] && (consumed_end <= 4'd6 || queue_valid[1]))
        else $error("current sample read before its word arrived");
    end
  end
`endif

  always_ff @(posedge gated_clk) begin
    if (consume) begin
      for (int l = 0; l < LANES; l++) begin
        tap_current[l] <= queue_samples[int'(queue_offset) + l];
      end
    end
  end

  // ------------------------------------------------------------------
  // Groups through bilinear and blend
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      back_group <= '0;
    end else if (advance) begin
      back_group <= {back_group[3:0], select_group};
    end
  end

  assign out_valid = back_group[4].valid;
  assign out_count = back_group[4].count;

  // ------------------------------------------------------------------
  // Tile done
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      tile_done <= 2'b00;
    end else begin
      tile_done <= 2'b00;
      if (consume && select_group.tile_last) begin
        tile_done[select_group.buffer] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------

  logic [4:0] drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy  <= 1'b0;
      drain <= 5'd0;
    end else if (warp_start || frame_busy) begin
      busy  <= 1'b1;
      drain <= 5'(DRAIN_CYCLES);
    end else if (busy && advance) begin
      if (drain == 5'd0) begin
        busy <= 1'b0;
      end
      drain <= drain - 5'd1;
    end
  end

endmodule
