// ----------------------------------------------------------------------
// tnr_warp_sequencer.sv: tile order, output groups and row starts
// ----------------------------------------------------------------------

module tnr_warp_sequencer
  import tnr_pkg::warp_group_t;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               enable,

  // frame
  input  logic               warp_start,
  input  logic [7:0]         frame_width_tiles,
  input  logic [8:0]         frame_height_tiles,
  input  logic [7:0][31:0]   frame_words,

  // tile buffers
  input  logic [1:0]         buffer_full,
  input  logic [1:0]         desc_unblended,
  input  logic [1:0]         desc_steep,

  // group issued this cycle, and whether it is a row start's probe
  output warp_group_t        group,
  output logic               group_probe,
  output logic               step_load,
  output logic               step_hold,

  // row starts and steps for the lanes
  output logic signed [39:0] line_u,
  output logic signed [39:0] line_v,
  output logic signed [39:0] line_w,
  output logic signed [39:0] luma_step_u,
  output logic signed [39:0] luma_step_v,
  output logic signed [39:0] luma_step_w,

  output logic               frame_busy
);

  localparam int LUMA_GROUPS     = (32 + LANES - 1) / LANES;
  localparam int LUMA_LAST_COUNT = 32 - LANES * (LUMA_GROUPS - 1);
  localparam int CHROMA_GROUPS   = LANES == 1 ? 32 : 16;
  localparam int CHROMA_COUNT    = LANES == 1 ? 1 : 2;

  // ------------------------------------------------------------------
  // Homography words
  // ------------------------------------------------------------------

  logic signed [39:0] word_a;
  logic signed [39:0] word_b;
  logic signed [39:0] word_c;
  logic signed [39:0] word_d;
  logic signed [39:0] word_e;
  logic signed [39:0] word_f;
  logic signed [39:0] word_g;
  logic signed [39:0] word_h;

  assign word_a = 40'($signed(frame_words[0][25:0]));
  assign word_b = 40'($signed(frame_words[1][25:0]));
  assign word_c = 40'($signed(frame_words[2][29:0]));
  assign word_d = 40'($signed(frame_words[3][25:0]));
  assign word_e = 40'($signed(frame_words[4][25:0]));
  assign word_f = 40'($signed(frame_words[5][29:0]));
  assign word_g = 40'($signed(frame_words[6][25:0]));
  assign word_h = 40'($signed(frame_words[7][25:0]));

  // ------------------------------------------------------------------
  // Luma steps along a row
  // ------------------------------------------------------------------

  // At two lanes the luma pass of a steep tile is issued one sample a
  // group. The mode follows the tile being issued, and it changes only
  // while a chroma pass runs, which steps by its own size.
  logic steep;

  if (LANES == 3) begin : triple_step
    // The words are stable through the frame, so the sum is registered
    // and ready well before the first tile
    always_ff @(posedge clk) begin
      luma_step_u <= word_a + (word_a <<< 1);
      luma_step_v <= word_d + (word_d <<< 1);
      luma_step_w <= word_g + (word_g <<< 1);
    end
  end else begin : shifted_step
    assign luma_step_u = steep ? word_a : word_a <<< (LANES - 1);
    assign luma_step_v = steep ? word_d : word_d <<< (LANES - 1);
    assign luma_step_w = steep ? word_g : word_g <<< (LANES - 1);
  end

  // ------------------------------------------------------------------
  // Tile and group state
  // ------------------------------------------------------------------

  logic       frame_pending;
  logic       active;
  logic       next_buffer;
  logic [7:0] tile_x;
  logic [8:0] tile_y;
  logic       buffer;
  logic       chroma;
  logic [3:0] row;
  logic [4:0] position;

  logic       start;
  logic       issue;
  logic       issue_buffer;
  logic       issue_chroma;
  logic [3:0] issue_row;
  logic [4:0] issue_position;
  logic       last_position;
  logic       last_row;
  logic       tile_end;
  logic       new_tile_row;
  logic       frame_end;

  assign start = !active && frame_pending && buffer_full[next_buffer];
  assign issue = active || start;

  assign issue_buffer   = active ? buffer : next_buffer;
  assign issue_chroma   = active && chroma;
  assign issue_row      = active ? row : 4'd0;
  assign issue_position = active ? position : 5'd0;

  logic issue_steep;

  // At one lane the first group of each blended output row is issued
  // twice: first as a probe, which the lanes project and the tap window
  // reads for but which makes no output, then as the group itself. Both
  // load the row start, so the probe's taps are the group's bit for bit.
  logic probe_issue;

  if (LANES == 1) begin : row_probe
    logic probed;

    assign probe_issue = issue && issue_position == 5'd0 && !desc_unblended[issue_buffer] && !probed;

    always_ff @(posedge clk) begin
      if (!reset_n || warp_start) begin
        probed <= 1'b0;
      end else if (enable && issue) begin
        probed <= probe_issue;
      end
    end
  end else begin : no_row_probe
    assign probe_issue = 1'b0;
  end

  assign group_probe = probe_issue;

  assign steep         = LANES == 2 && desc_steep[buffer];
  assign issue_steep   = LANES == 2 && desc_steep[issue_buffer];
  assign last_position = issue_position == (issue_chroma ? 5'(CHROMA_GROUPS - 1)
                                            : issue_steep ? 5'd31 : 5'(LUMA_GROUPS - 1));
  assign last_row      = issue_row == (issue_chroma ? 4'd7 : 4'd15);
  assign tile_end      = issue && issue_chroma && last_row && last_position;
  assign new_tile_row  = tile_x == frame_width_tiles - 8'd1;
  assign frame_end     = new_tile_row && (tile_y == frame_height_tiles - 9'd1);

  always_comb begin
    group            = '0;
    group.valid      = issue;
    group.buffer     = issue_buffer;
    group.chroma     = issue_chroma;
    group.blend      = !desc_unblended[issue_buffer];
    group.count      = 2'(LANES);
    group.row_first  = issue_position == 5'd0;
    group.pass_first = issue_position == 5'd0 && issue_row == 4'd0;
    group.tile_last  = tile_end;
    if (issue_chroma) begin
      group.count = 2'(CHROMA_COUNT);
    end else if (issue_steep) begin
      group.count = 2'd1;
    end else if (last_position) begin
      group.count = 2'(LUMA_LAST_COUNT);
    end
    if (LANES == 1) begin
      group.component = issue_chroma && issue_position[0];
    end
  end

  assign step_load = issue_position == 5'd0;
  assign step_hold = LANES == 1 && issue_chroma && issue_position[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_pending <= 1'b0;
      active        <= 1'b0;
    end else if (warp_start) begin
      frame_pending <= frame_width_tiles != 8'd0 && frame_height_tiles != 9'd0;
      active        <= 1'b0;
    end else if (enable && issue) begin
      active <= !tile_end;
      if (tile_end && frame_end) begin
        frame_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (warp_start) begin
      next_buffer <= 1'b0;
      tile_x      <= 8'd0;
      tile_y      <= 9'd0;
    end else if (enable && issue) begin
      buffer <= issue_buffer;
      if (probe_issue) begin
        position <= 5'd0;
        row      <= issue_row;
        chroma   <= issue_chroma;
      end else if (last_position) begin
        position <= 5'd0;
        if (last_row) begin
          row    <= 4'd0;
          chroma <= !issue_chroma;
        end else begin
          row    <= issue_row + 4'd1;
          chroma <= issue_chroma;
        end
      end else begin
        position <= issue_position + 5'd1;
        row      <= issue_row;
        chroma   <= issue_chroma;
      end
      if (tile_end) begin
        next_buffer <= !issue_buffer;
        if (new_tile_row) begin
          tile_x <= 8'd0;
          tile_y <= tile_y + 9'd1;
        end else begin
          tile_x <= tile_x + 8'd1;
        end
      end
    end
  end

  assign frame_busy = frame_pending || active;

  // ------------------------------------------------------------------
  // Row starts
  // ------------------------------------------------------------------

  // base is the origin of the tile row, tile that of the tile and line
  // that of the output row being issued
  logic signed [39:0] base_u;
  logic signed [39:0] base_v;
  logic signed [39:0] base_w;
  logic signed [39:0] tile_u;
  logic signed [39:0] tile_v;
  logic signed [39:0] tile_w;
  logic signed [39:0] next_tile_u;
  logic signed [39:0] next_tile_v;
  logic signed [39:0] next_tile_w;

  assign next_tile_u = new_tile_row ? base_u + (word_b <<< 4) : tile_u + (word_a <<< 5);
  assign next_tile_v = new_tile_row ? base_v + (word_e <<< 4) : tile_v + (word_d <<< 5);
  assign next_tile_w = new_tile_row ? base_w + (word_h <<< 4) : tile_w + (word_g <<< 5);

  always_ff @(posedge clk) begin
    if (warp_start) begin
      base_u <= word_c <<< 6;
      base_v <= word_f <<< 6;
      base_w <= 40'sd1 <<< 34;
      tile_u <= word_c <<< 6;
      tile_v <= word_f <<< 6;
      tile_w <= 40'sd1 <<< 34;
      line_u <= word_c <<< 6;
      line_v <= word_f <<< 6;
      line_w <= 40'sd1 <<< 34;
    end else if (enable && issue && last_position) begin
      if (tile_end) begin
        tile_u <= next_tile_u;
        tile_v <= next_tile_v;
        tile_w <= next_tile_w;
        line_u <= next_tile_u;
        line_v <= next_tile_v;
        line_w <= next_tile_w;
        if (new_tile_row) begin
          base_u <= next_tile_u;
          base_v <= next_tile_v;
          base_w <= next_tile_w;
        end
      end else if (last_row) begin
        line_u <= tile_u;
        line_v <= tile_v;
        line_w <= tile_w;
      end else if (issue_chroma) begin
        line_u <= line_u + (word_b <<< 1);
        line_v <= line_v + (word_e <<< 1);
        line_w <= line_w + (word_h <<< 1);
      end else begin
        line_u <= line_u + word_b;
        line_v <= line_v + word_e;
        line_w <= line_w + word_h;
      end
    end
  end

endmodule
