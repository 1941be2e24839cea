// ----------------------------------------------------------------------
// tnr_tile_fetch.sv: footprint bound, AXI4 read master, buffer fill
// ----------------------------------------------------------------------

module tnr_tile_fetch #(
  parameter int LANES       = 1,
  parameter int SPEED_GRADE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n_port,
  input  logic                 rst_n_core,
  input  logic                 scan_en,

  // frame
  input  logic                 warp_start,
  input  logic [7:0]           frame_width_tiles,
  input  logic [8:0]           frame_height_tiles,
  input  logic [15:6]          frame_stride,
  input  logic [31:6]          frame_ref_luma,
  input  logic [31:6]          frame_ref_chroma,
  input  logic [31:6]          frame_cur_luma,
  input  logic [31:6]          frame_cur_chroma,
  input  logic [7:0][31:0]     frame_words,
  input  logic                 frame_unblend_all,
  output logic                 read_error_event,
  output logic [15:0]          unblended_count,

  // AXI4 read master
  output logic [31:0]          m_axi_rd_araddr,
  output logic [7:0]           m_axi_rd_arlen,
  output logic                 m_axi_rd_arvalid,
  input  logic                 m_axi_rd_arready,
  input  logic [127:0]         m_axi_rd_rdata,
  input  logic [1:0]           m_axi_rd_rresp,
  input  logic                 m_axi_rd_rlast,
  input  logic                 m_axi_rd_rvalid,
  output logic                 m_axi_rd_rready,

  // tile buffer write port
  output logic [1:0]           wr_valid,
  output logic [1:0]           wr_region,
  output logic                 wr_buffer,
  output logic [1:0][4:0]      wr_row,
  output logic [1:0][3:0]      wr_col,
  output logic [6:0]           wr_index,
  output logic [1:0][59:0]     wr_data,

  // tile hand-over, one descriptor per buffer
  output logic [1:0]           buffer_full,
  input  logic [1:0]           tile_done,
  output logic [1:0][6:0]      desc_tx,
  output logic [1:0][7:0]      desc_ty,
  output logic [1:0]           desc_unblended,
  output logic [1:0]           desc_steep,
  output logic [1:0][12:0]     desc_luma_x0,
  output logic [1:0][12:0]     desc_luma_x1,
  output logic [1:0][12:0]     desc_luma_y0,
  output logic [1:0][12:0]     desc_luma_y1,
  output logic [1:0][11:0]     desc_chroma_x0,
  output logic [1:0][11:0]     desc_chroma_x1,
  output logic [1:0][11:0]     desc_chroma_y0,
  output logic [1:0][11:0]     desc_chroma_y1
);

  localparam int OUTSTANDING_LIMIT = 32;

  localparam logic [1:0] REGION_LUMA    = 2'd0;
  localparam logic [1:0] REGION_CHROMA  = 2'd1;
  localparam logic [1:0] REGION_CURRENT = 2'd2;

  // ------------------------------------------------------------------
  // Reset and clock gate
  // ------------------------------------------------------------------

  logic reset_n;
  logic busy;
  logic gated_clk;
  logic frame_finished;

  always_ff @(posedge clk) begin
    reset_n <= rst_n_core;
  end

  tnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | warp_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (warp_start) begin
      busy <= 1'b1;
    end else if (frame_finished) begin
      busy <= 1'b0;
    end
  end

  // ==================================================================
  // Tile setup
  // ==================================================================

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_PROJECT,
    SETUP_CHROMA,
    SETUP_DERIVE,
    SETUP_READY
  } setup_state_t;

  setup_state_t setup_state;
  logic [6:0]   tile_tx;
  logic [7:0]   tile_ty;
  logic [17:0]  tile_row_offset;
  logic         tile_last;
  logic         tile_unblended;
  logic         desc_taken;
  logic         issue_done;
  logic         tile_release;

  assign tile_last    = ({1'b0, tile_tx} == frame_width_tiles - 8'd1)
                      & ({1'b0, tile_ty} == frame_height_tiles - 9'd1);
  assign tile_release = (setup_state == SETUP_READY) & desc_taken & issue_done;

  // ------------------------------------------------------------------
  // Corner projection
  // ------------------------------------------------------------------

  logic               project_start;
  logic               project_started;
  logic [3:0]         result_count;
  logic               projected_x_valid;
  logic               projected_y_valid;
  logic               projected_w_ok;
  logic signed [27:0] projected_position;

  assign project_start = (setup_state == SETUP_PROJECT) & ~project_started;

  tnr_corner_project u_corners (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .start        (project_start),
    .tile_tx      (tile_tx),
    .tile_ty      (tile_ty),
    .words        (frame_words),
    .out_x_valid  (projected_x_valid),
    .out_y_valid  (projected_y_valid),
    .out_w_ok     (projected_w_ok),
    .out_position (projected_position)
  );

  // Integer positions are saturated to 14 bits. A corner that saturates
  // lies more than 4,000 samples beyond the plane, so the footprint is
  // either wholly outside or over the size limit with or without it, and
  // every footprint that passes is exact.
  function automatic logic signed [13:0] saturate(input logic signed [22:0] whole);
    if (whole[22:13] == {10{whole[13]}}) begin
      return whole[13:0];
    end
    return whole[22] ? -14'sd8192 : 14'sd8191;
  endfunction

  logic signed [13:0] corner_whole;
  logic signed [13:0] min_x;
  logic signed [13:0] max_x;
  logic signed [13:0] min_y;
  logic signed [13:0] max_y;
  logic               corners_w_ok;

  assign corner_whole = saturate(projected_position[27:5]);

  always_ff @(posedge gated_clk) begin
    if (projected_x_valid) begin
      if ((result_count[1:0] == 2'd0) || (corner_whole < min_x)) begin
        min_x <= corner_whole;
      end
      if ((result_count[1:0] == 2'd0) || (corner_whole > max_x)) begin
        max_x <= corner_whole;
      end
    end
    if (projected_y_valid) begin
      if ((result_count[1:0] == 2'd0) || (corner_whole < min_y)) begin
        min_y <= corner_whole;
      end
      if ((result_count[1:0] == 2'd0) || (corner_whole > max_y)) begin
        max_y <= corner_whole;
      end
    end
  end

  // ------------------------------------------------------------------
  // Footprint rule
  // ------------------------------------------------------------------

  // One plane at a time: luma while the first chroma corner's xq
  // arrives, chroma once the last yq has
  logic               bound_chroma;
  logic signed [14:0] bound_width;
  logic signed [14:0] bound_height;
  logic signed [14:0] plane_width;
  logic signed [14:0] plane_height;
  logic signed [14:0] bound_x1;
  logic signed [14:0] bound_y1;
  logic               bound_fail;
  logic [11:0]        bound_x0_clamped;
  logic [11:0]        bound_x1_clamped;
  logic [11:0]        bound_y0_clamped;
  logic [11:0]        bound_y1_clamped;

  assign bound_chroma = setup_state == SETUP_CHROMA;
  assign bound_width  = 15'(max_x) - 15'(min_x);
  assign bound_height = 15'(max_y) - 15'(min_y);
  assign plane_width  = bound_chroma ? $signed({3'd0, frame_width_tiles, 4'd0})
                                     : $signed({2'd0, frame_width_tiles, 5'd0});
  assign plane_height = bound_chroma ? $signed({3'd0, frame_height_tiles, 3'd0})
                                     : $signed({2'd0, frame_height_tiles, 4'd0});
  assign bound_x1     = 15'(max_x) + 15'sd1;
  assign bound_y1     = 15'(max_y) + 15'sd1;

  assign bound_fail = (bound_width > (bound_chroma ? 15'sd26 : 15'sd46))
                    | (bound_height > (bound_chroma ? 15'sd12 : 15'sd22))
                    | (max_x < -14'sd1)
                    | (max_y < -14'sd1)
                    | (15'(min_x) >= plane_width)
                    | (15'(min_y) >= plane_height);

  assign bound_x0_clamped = min_x[13] ? 12'd0 : min_x[11:0];
  assign bound_y0_clamped = min_y[13] ? 12'd0 : min_y[11:0];
  assign bound_x1_clamped = (bound_x1 >= plane_width) ? 12'(plane_width - 15'sd1) : bound_x1[11:0];
  assign bound_y1_clamped = (bound_y1 >= plane_height) ? 12'(plane_height - 15'sd1) : bound_y1[11:0];

  // ------------------------------------------------------------------
  // Tile descriptor
  // ------------------------------------------------------------------

  logic [11:0] luma_x0;
  logic [11:0] luma_x1;
  logic [11:0] luma_y0;
  logic [11:0] luma_y1;
  logic [10:0] chroma_x0;
  logic [10:0] chroma_x1;
  logic [10:0] chroma_y0;
  logic [10:0] chroma_y1;

  // Rows, beats a row, first-beat offset and last word column of each
  // footprint. A footprint that passes is at most 48 samples or 28
  // positions wide, so the low bits of its bounds are enough.
  logic [4:0]  luma_rows;
  logic [2:0]  luma_beats;
  logic [2:0]  luma_offset;
  logic [5:0]  luma_span;
  logic [3:0]  luma_last_col;
  logic [7:0]  luma_total;
  logic [3:0]  chroma_rows;
  logic [3:0]  chroma_beats;
  logic [1:0]  chroma_offset;
  logic [5:0]  chroma_span;
  logic [3:0]  chroma_last_col;
  logic [6:0]  chroma_total;

  assign luma_rows       = luma_y1[4:0] - luma_y0[4:0] + 5'd1;
  assign luma_beats      = luma_x1[5:3] - luma_x0[5:3] + 3'd1;
  assign luma_offset     = luma_x0[2:0];
  assign luma_span       = luma_x1[5:0] - luma_x0[5:0];
  assign luma_last_col   = 4'(luma_span / 6'd6);
  assign luma_total      = luma_rows * luma_beats;
  assign chroma_rows     = chroma_y1[3:0] - chroma_y0[3:0] + 4'd1;
  assign chroma_beats    = {1'b0, chroma_x1[4:2] - chroma_x0[4:2]} + 4'd1;
  assign chroma_offset   = chroma_x0[1:0];
  assign chroma_span     = {chroma_x1[4:0] - chroma_x0[4:0], 1'b1};
  assign chroma_last_col = 4'(chroma_span / 6'd6);
  assign chroma_total    = chroma_rows * chroma_beats;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      setup_state     <= SETUP_IDLE;
      project_started <= 1'b0;
      result_count    <= 4'd0;
    end else if (warp_start) begin
      tile_tx         <= 7'd0;
      tile_ty         <= 8'd0;
      tile_row_offset <= 18'd0;
      tile_unblended  <= frame_unblend_all;
      corners_w_ok    <= 1'b1;
      project_started <= 1'b0;
      result_count    <= 4'd0;
      if ((frame_width_tiles == 8'd0) || (frame_height_tiles == 9'd0)) begin
        setup_state <= SETUP_IDLE;
      end else if (frame_unblend_all) begin
        setup_state <= SETUP_DERIVE;
      end else begin
        setup_state <= SETUP_PROJECT;
      end
    end else begin
      case (setup_state)
        SETUP_PROJECT: begin
          project_started <= 1'b1;
          if (projected_y_valid) begin
            result_count <= result_count + 4'd1;
            corners_w_ok <= corners_w_ok & projected_w_ok;
            if (result_count == 4'd7) begin
              setup_state <= SETUP_CHROMA;
            end
          end
          if (projected_x_valid && (result_count == 4'd4)) begin
            luma_x0        <= bound_x0_clamped;
            luma_x1        <= bound_x1_clamped;
            luma_y0        <= bound_y0_clamped;
            luma_y1        <= bound_y1_clamped;
            tile_unblended <= bound_fail;
          end
        end

        SETUP_CHROMA: begin
          chroma_x0      <= bound_x0_clamped[10:0];
          chroma_x1      <= bound_x1_clamped[10:0];
          chroma_y0      <= bound_y0_clamped[10:0];
          chroma_y1      <= bound_y1_clamped[10:0];
          tile_unblended <= tile_unblended | bound_fail | ~corners_w_ok;
          setup_state    <= SETUP_DERIVE;
        end

        SETUP_DERIVE: begin
          setup_state <= SETUP_READY;
        end

        SETUP_READY: begin
          if (tile_release) begin
            project_started <= 1'b0;
            result_count    <= 4'd0;
            corners_w_ok    <= 1'b1;
            tile_unblended  <= frame_unblend_all;
            if (tile_last) begin
              setup_state <= SETUP_IDLE;
            end else if (frame_unblend_all) begin
              setup_state <= SETUP_DERIVE;
            end else begin
              setup_state <= SETUP_PROJECT;
            end
            if ({1'b0, tile_tx} == frame_width_tiles - 8'd1) begin
              tile_tx         <= 7'd0;
              tile_ty         <= tile_ty + 8'd1;
              tile_row_offset <= tile_row_offset + 18'(frame_stride);
            end else begin
              tile_tx <= tile_tx + 7'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n || warp_start) begin
      unblended_count <= 16'd0;
    end else if ((setup_state == SETUP_DERIVE) && tile_unblended) begin
      unblended_count <= unblended_count + 16'd1;
    end
  end

  // ==================================================================
  // Read requests
  // ==================================================================

  // A tile reads its current luma rows, current CbCr rows, then the luma
  // and CbCr footprint rows. Each sequence walks down the plane by one
  // stride a row from a start row address in 64-byte units, and its
  // first beat lies a column offset in 16-byte units to the right.
  logic [1:0]  sequence_index;
  logic        sequence_start;
  logic [4:0]  sequence_row;
  logic [4:0]  sequence_rows;
  logic [3:0]  sequence_beats;
  logic [8:0]  sequence_column;
  logic        sequence_last;
  logic [31:6] row_address;
  logic        start_ready;
  logic [31:6] start_address;

  always_comb begin
    case (sequence_index)
      2'd0: begin
        sequence_rows   = 5'd16;
        sequence_beats  = 4'd4;
        sequence_column = {tile_tx, 2'd0};
      end
      2'd1: begin
        sequence_rows   = 5'd8;
        sequence_beats  = 4'd4;
        sequence_column = {tile_tx, 2'd0};
      end
      2'd2: begin
        sequence_rows   = luma_rows;
        sequence_beats  = {1'b0, luma_beats};
        sequence_column = luma_x0[11:3];
      end
      default: begin
        sequence_rows   = {1'b0, chroma_rows};
        sequence_beats  = chroma_beats;
        sequence_column = chroma_x0[10:2];
      end
    endcase
  end

  assign sequence_last = sequence_index == (tile_unblended ? 2'd1 : 2'd3);

  // ------------------------------------------------------------------
  // Footprint start rows
  // ------------------------------------------------------------------

  // First footprint row times the stride, one bit a cycle from the top,
  // for luma while the current rows go out and for CbCr after that
  logic [21:0] product;
  logic [11:0] multiplier;
  logic [3:0]  multiply_count;
  logic        multiply_done;
  logic        multiply_luma;
  logic        multiply_chroma;

  assign multiply_luma   = setup_state == SETUP_DERIVE;
  assign multiply_chroma = (setup_state == SETUP_READY) & sequence_start & (sequence_index == 2'd2)
                         & multiply_done;
  assign multiply_done   = multiply_count == 4'd12;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      multiply_count <= 4'd12;
    end else if (multiply_luma || multiply_chroma) begin
      product        <= 22'd0;
      multiplier     <= multiply_luma ? luma_y0 : {1'b0, chroma_y0};
      multiply_count <= 4'd0;
    end else if (!multiply_done) begin
      product        <= {product[20:0], 1'b0} + (multiplier[11] ? 22'(frame_stride) : 22'd0);
      multiplier     <= {multiplier[10:0], 1'b0};
      multiply_count <= multiply_count + 4'd1;
    end
  end

  always_comb begin
    start_ready = 1'b1;
    case (sequence_index)
      2'd0: start_address = frame_cur_luma + 26'({tile_row_offset, 4'd0});
      2'd1: start_address = frame_cur_chroma + 26'({tile_row_offset, 3'd0});
      2'd2: begin
        start_address = frame_ref_luma + 26'(product);
        start_ready   = multiply_done;
      end
      default: begin
        start_address = frame_ref_chroma + 26'(product);
        start_ready   = multiply_done;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Row requests and 4 KB split
  // ------------------------------------------------------------------

  // The AR register holds one burst. A row that crosses a 4 KB boundary
  // is split when it is loaded, and its second burst follows once the
  // first is taken. ARVALID is raised only while fewer than 32 bursts are
  // outstanding. Behind the port slices the count is taken on the unit's
  // side, where it is never below the count at the port.
  logic        ar_valid;
  logic        ar_ready;
  logic        ar_held;
  logic [31:4] ar_address;
  logic [2:0]  ar_length;
  logic [2:0]  ar_rest;
  logic        ar_taken;
  logic        ar_free;
  logic        ar_held_next;
  logic [5:0]  outstanding;
  logic [5:0]  outstanding_next;
  logic        burst_end;
  logic        row_issue;

  logic [31:4] row_start;
  logic [8:0]  page_room;
  logic        row_crosses;

  assign ar_taken  = ar_valid & ar_ready;
  assign ar_free   = ~ar_held | (ar_taken & (ar_rest == 3'd0));
  assign row_issue = (setup_state == SETUP_READY) & ~issue_done & ~sequence_start & ar_free;

  assign row_start   = {row_address, 2'd0} + 28'(sequence_column);
  assign page_room   = 9'd256 - {1'b0, row_start[11:4]};
  assign row_crosses = {5'd0, sequence_beats} > page_room;

  assign ar_held_next     = row_issue | (ar_held & ~(ar_taken & (ar_rest == 3'd0)));
  assign outstanding_next = outstanding + {5'd0, ar_taken} - {5'd0, burst_end};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
    end

    if (row_issue) begin
      ar_address <= row_start;
      ar_length  <= row_crosses ? 3'(page_room - 9'd1) : 3'(sequence_beats - 4'd1);
      ar_rest    <= row_crosses ? 3'(9'(sequence_beats) - page_room) : 3'd0;
    end else if (ar_taken && (ar_rest != 3'd0)) begin
      ar_address <= {ar_address[31:12] + 20'd1, 8'd0};
      ar_length  <= ar_rest - 3'd1;
      ar_rest    <= 3'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      issue_done <= 1'b1;
    end else if (setup_state == SETUP_DERIVE) begin
      issue_done     <= 1'b0;
      sequence_index <= 2'd0;
      sequence_start <= 1'b1;
      sequence_row   <= 5'd0;
    end else if (setup_state == SETUP_READY) begin
      if (sequence_start) begin
        if (start_ready) begin
          row_address    <= start_address;
          sequence_start <= 1'b0;
        end
      end else if (row_issue) begin
        row_address <= row_address + 26'(frame_stride);
        if (sequence_row == sequence_rows - 5'd1) begin
          sequence_row   <= 5'd0;
          sequence_index <= sequence_index + 2'd1;
          sequence_start <= 1'b1;
          if (sequence_last) begin
            issue_done <= 1'b1;
          end
        end else begin
          sequence_row <= sequence_row + 5'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Read address port
  // ------------------------------------------------------------------

  // The 1.2 GHz grade takes the port through a register slice, so the
  // unit's AR register hands over to the slice and not to the port. Like
  // the port registers, the slice is reset by the port and by the unit.
  if (SPEED_GRADE == 0) begin : g_ar_port
    assign m_axi_rd_arvalid = ar_valid;
    assign m_axi_rd_araddr  = {ar_address, 4'd0};
    assign m_axi_rd_arlen   = {5'd0, ar_length};
    assign ar_ready         = m_axi_rd_arready;
  end else begin : g_ar_slice
    logic [30:0] port_request;

    tnr_axi_slice #(
      .WIDTH (31)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n_port & reset_n),
      .in_valid  (ar_valid),
      .in_ready  (ar_ready),
      .in_data   ({ar_address, ar_length}),
      .out_valid (m_axi_rd_arvalid),
      .out_ready (m_axi_rd_arready),
      .out_data  (port_request)
    );

    assign m_axi_rd_araddr = {port_request[30:3], 4'd0};
    assign m_axi_rd_arlen  = {5'd0, port_request[2:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n_port || !reset_n) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= (ar_valid & ~ar_ready)
                | (ar_held_next & (outstanding_next < 6'(OUTSTANDING_LIMIT)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n || warp_start) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // ==================================================================
  // Read data
  // ==================================================================

  // Beats are written from the port into a two-beat queue. RREADY is
  // registered, so it is raised only while the queue can take a beat in
  // this cycle and another in the next.
  logic             r_valid;
  logic             r_ready;
  logic             r_accept;
  logic [127:0]     r_data;
  logic [1:0]       r_resp;
  logic             r_last;
  logic [1:0][79:0] queue_samples;
  logic [1:0]       queue_count;
  logic [1:0]       queue_count_next;
  logic             queue_read;
  logic             queue_write;
  logic             head_valid;
  logic [79:0]      head_samples;
  logic             beat_pop;

  // The 1.2 GHz grade takes the beats through a register slice, whose own
  // flop raises RREADY. Only the bits that the queue and the error event
  // use go through it.
  if (SPEED_GRADE == 0) begin : g_r_port
    assign r_valid         = m_axi_rd_rvalid;
    assign r_data          = m_axi_rd_rdata;
    assign r_resp          = m_axi_rd_rresp;
    assign r_last          = m_axi_rd_rlast;
    assign m_axi_rd_rready = r_ready;
  end else begin : g_r_slice
    logic [82:0] port_beat;
    logic [82:0] unit_beat;

    always_comb begin
      port_beat = {80'd0, m_axi_rd_rresp, m_axi_rd_rlast};
      r_data    = '0;
      for (int k = 0; k < 8; k++) begin
        port_beat[3 + 10 * k +: 10] = m_axi_rd_rdata[16 * k +: 10];
        r_data[16 * k +: 10]        = unit_beat[3 + 10 * k +: 10];
      end
    end

    tnr_axi_slice #(
      .WIDTH (83)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n_port & reset_n),
      .in_valid  (m_axi_rd_rvalid),
      .in_ready  (m_axi_rd_rready),
      .in_data   (port_beat),
      .out_valid (r_valid),
      .out_ready (r_ready),
      .out_data  (unit_beat)
    );

    assign r_resp = unit_beat[2:1];
    assign r_last = unit_beat[0];
  end

  assign r_accept  = r_valid & r_ready;
  assign burst_end = r_accept & r_last;

  assign head_valid       = queue_count != 2'd0;
  assign head_samples     = queue_samples[queue_read];
  assign queue_count_next = queue_count + {1'b0, r_accept} - {1'b0, beat_pop};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (r_accept) begin
        queue_write <= ~queue_write;
      end
      if (beat_pop) begin
        queue_read <= ~queue_read;
      end
    end
    if (r_accept) begin
      for (int k = 0; k < 8; k++) begin
        queue_samples[queue_write][10 * k +: 10] <= r_data[16 * k +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_error_event <= 1'b0;
    end else begin
      read_error_event <= r_accept & (r_resp != 2'b00);
    end
  end

  // ------------------------------------------------------------------
  // Read ready
  // ------------------------------------------------------------------

  // open_beats counts the beats of the tile being filled that are still
  // to be accepted, so RREADY stays low for a tile whose buffer is busy
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_ACTIVE,
    FILL_CLOSE
  } fill_state_t;

  fill_state_t fill_state;
  logic [8:0]  open_beats;
  logic        ready_without_beat;
  logic        ready_with_beat;

  assign ready_without_beat = (fill_state == FILL_ACTIVE) & (open_beats != 9'd0)
                            & ((queue_count - {1'b0, beat_pop}) <= 2'd1);
  assign ready_with_beat    = (fill_state == FILL_ACTIVE) & (open_beats > 9'd1)
                            & ((queue_count - {1'b0, beat_pop}) == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_port || !reset_n) begin
      r_ready <= 1'b0;
    end else begin
      r_ready <= r_accept ? ready_with_beat : ready_without_beat;
    end
  end

  // ==================================================================
  // Buffer fill
  // ==================================================================

  logic        fill_start;
  logic        fill_buffer;
  logic        fill_last_tile;
  logic        fill_finished;
  logic        fill_unblended;
  logic [4:0]  fill_luma_rows;
  logic [2:0]  fill_luma_beats;
  logic [2:0]  fill_luma_offset;
  logic [3:0]  fill_luma_last_col;
  logic [3:0]  fill_chroma_rows;
  logic [3:0]  fill_chroma_beats;
  logic [1:0]  fill_chroma_offset;
  logic [3:0]  fill_chroma_last_col;

  assign fill_start = (fill_state == FILL_IDLE) & (setup_state == SETUP_READY) & ~desc_taken
                    & ~buffer_full[fill_buffer];

  assign frame_finished = busy & ~warp_start & fill_finished & (buffer_full == 2'b00);

  // ------------------------------------------------------------------
  // Unpacker
  // ------------------------------------------------------------------

  // The window holds the previous beat in samples 0 to 7 and the head
  // beat in 8 to 15. No word starts before position 3, so only the last
  // five samples of the previous beat are kept. A word starting at
  // position 10 or before ends in the head beat, and the row's last beat
  // may also close partial words. A second cycle on the same beat writes
  // the word that finds no slot (a second current word, or the third
  // footprint word at a row end).
  logic [1:0]  region;
  logic [4:0]  row;
  logic [2:0]  beat;
  logic [3:0]  start;
  logic [3:0]  column;
  logic        second;
  logic [6:0]  word_index;
  logic [49:0] previous_samples;

  logic        region_current;
  logic [4:0]  region_rows;
  logic [2:0]  row_beats_last;
  logic [2:0]  region_offset;
  logic [3:0]  region_last_col;
  logic        row_end;
  logic        need_0;
  logic        need_1;
  logic        need_2;
  logic        need_extra;
  logic [1:0]  beat_words;
  logic        slot_0;
  logic        slot_1;
  logic [3:0]  slot_0_position;
  logic [3:0]  slot_0_column;
  logic        fill_cycle;
  logic        region_end;
  logic        tile_end;

  assign region_current  = region == REGION_CURRENT;
  assign region_rows     = region_current ? 5'd24
                         : (region == REGION_LUMA) ? fill_luma_rows : {1'b0, fill_chroma_rows};
  assign row_beats_last  = region_current ? 3'd3
                         : (region == REGION_LUMA) ? fill_luma_beats - 3'd1 : 3'(fill_chroma_beats - 4'd1);
  assign region_offset   = (region == REGION_LUMA) ? fill_luma_offset : {fill_chroma_offset, 1'b0};
  assign region_last_col = (region == REGION_LUMA) ? fill_luma_last_col : fill_chroma_last_col;
  assign row_end         = ~region_current & (beat == row_beats_last);

  always_comb begin
    if (region_current) begin
      need_0 = start <= 4'd10;
      need_1 = start <= 4'd4;
      need_2 = 1'b0;
    end else begin
      need_0 = ((start <= 4'd10) | row_end) & (column <= region_last_col);
      need_1 = ((start <= 4'd4) | (row_end & (start <= 4'd9))) & (column + 4'd1 <= region_last_col);
      need_2 = row_end & (start <= 4'd3) & (column + 4'd2 <= region_last_col);
    end
  end

  assign need_extra = region_current ? need_1 : need_2;
  assign beat_words = {1'b0, need_0} + {1'b0, need_1} + {1'b0, need_2};
  assign fill_cycle = (fill_state == FILL_ACTIVE) & head_valid;
  assign beat_pop   = fill_cycle & (second | ~need_extra);

  assign slot_0          = second | need_0;
  assign slot_1          = ~second & ~region_current & need_1;
  assign slot_0_position = ~second ? start : (region_current ? start + 4'd6 : start + 4'd12);
  assign slot_0_column   = second ? column + 4'd2 : column;

  assign region_end = (row == region_rows - 5'd1)
                    & (region_current ? (beat == 3'd3) : row_end);
  assign tile_end   = region_end & ((region == REGION_CHROMA) | (region_current & fill_unblended));

  // six samples from a window position
  logic [20:0][9:0] window;

  assign window = {50'd0, head_samples, previous_samples, 30'd0};

  function automatic logic [59:0] word_at(input logic [20:0][9:0] samples, input logic [3:0] position);
    logic [59:0] word;
    for (int j = 0; j < 6; j++) begin
      word[10 * j +: 10] = samples[5'(position) + 5'(j)];
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Fill sequence
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fill_state    <= FILL_IDLE;
      fill_buffer   <= 1'b0;
      fill_finished <= 1'b1;
      desc_taken    <= 1'b0;
      open_beats    <= 9'd0;
    end else if (warp_start) begin
      fill_buffer   <= 1'b0;
      fill_finished <= (frame_width_tiles == 8'd0) | (frame_height_tiles == 9'd0);
      desc_taken    <= 1'b0;
    end else begin
      if (tile_release) begin
        desc_taken <= 1'b0;
      end

      case (fill_state)
        FILL_IDLE: begin
          if (fill_start) begin
            fill_state     <= FILL_ACTIVE;
            desc_taken     <= 1'b1;
            fill_last_tile <= tile_last;
            open_beats     <= 9'd96 + (tile_unblended ? 9'd0 : 9'(luma_total) + 9'(chroma_total));
            region         <= REGION_CURRENT;
            row            <= 5'd0;
            beat           <= 3'd0;
            start          <= 4'd8;
            column         <= 4'd0;
            second         <= 1'b0;
            word_index     <= 7'd0;
          end
        end

        FILL_ACTIVE: begin
          if (r_accept) begin
            open_beats <= open_beats - 9'd1;
          end
          if (fill_cycle && !beat_pop) begin
            second <= 1'b1;
          end
          if (fill_cycle && region_current) begin
            word_index <= word_index + 7'd1;
          end
          if (beat_pop) begin
            second           <= 1'b0;
            previous_samples <= head_samples[79:30];

            if (region_end) begin
              row    <= 5'd0;
              beat   <= 3'd0;
              column <= 4'd0;
              if (tile_end) begin
                fill_state <= FILL_CLOSE;
              end else if (region_current) begin
                region <= REGION_LUMA;
                start  <= 4'd8 + {1'b0, fill_luma_offset};
              end else begin
                region <= REGION_CHROMA;
                start  <= 4'd8 + {1'b0, fill_chroma_offset, 1'b0};
              end
            end else if (row_end) begin
              row    <= row + 5'd1;
              beat   <= 3'd0;
              column <= 4'd0;
              start  <= 4'd8 + {1'b0, region_offset};
            end else begin
              start  <= start + 4'd6 * {2'd0, beat_words} - 4'd8;
              column <= column + {2'd0, beat_words};
              if (region_current && (beat == 3'd3)) begin
                row  <= row + 5'd1;
                beat <= 3'd0;
              end else begin
                beat <= beat + 3'd1;
              end
            end
          end
        end

        default: begin
          fill_state  <= FILL_IDLE;
          fill_buffer <= ~fill_buffer;
          if (fill_last_tile) begin
            fill_finished <= 1'b1;
          end
        end
      endcase

      if (fill_start) begin
        fill_finished <= 1'b0;
      end
    end

    if (fill_start) begin
      fill_unblended       <= tile_unblended;
      fill_luma_rows       <= luma_rows;
      fill_luma_beats      <= luma_beats;
      fill_luma_offset     <= luma_offset;
      fill_luma_last_col   <= luma_last_col;
      fill_chroma_rows     <= chroma_rows;
      fill_chroma_beats    <= chroma_beats;
      fill_chroma_offset   <= chroma_offset;
      fill_chroma_last_col <= chroma_last_col;
    end
  end

  // ------------------------------------------------------------------
  // Buffer write port
  // ------------------------------------------------------------------

  logic [4:0] write_row;

  assign wr_row[0] = write_row;
  assign wr_row[1] = write_row;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      wr_valid <= 2'b00;
    end else begin
      wr_valid <= {fill_cycle & slot_1, fill_cycle & slot_0};
    end
    wr_region  <= region;
    wr_buffer  <= fill_buffer;
    write_row  <= row;
    wr_col[0]  <= slot_0_column;
    wr_col[1]  <= column + 4'd1;
    wr_index   <= word_index;
    wr_data[0] <= word_at(window, slot_0_position);
    wr_data[1] <= word_at(window, start + 4'd6);
  end

  // ------------------------------------------------------------------
  // Hand-over
  // ------------------------------------------------------------------

  logic [1:0][11:0] held_luma_x0;
  logic [1:0][11:0] held_luma_x1;
  logic [1:0][11:0] held_luma_y0;
  logic [1:0][11:0] held_luma_y1;
  logic [1:0][10:0] held_chroma_x0;
  logic [1:0][10:0] held_chroma_x1;
  logic [1:0][10:0] held_chroma_y0;
  logic [1:0][10:0] held_chroma_y1;

  // The buffer is marked full in the cycle after its last write is on the
  // port, so the lanes never read a bank in the cycle that writes it
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!reset_n) begin
        buffer_full[b] <= 1'b0;
      end else if ((fill_state == FILL_CLOSE) && (fill_buffer == 1'(b))) begin
        buffer_full[b] <= 1'b1;
      end else if (tile_done[b]) begin
        buffer_full[b] <= 1'b0;
      end

      if (fill_start && (fill_buffer == 1'(b))) begin
        desc_tx[b]        <= tile_tx;
        desc_ty[b]        <= tile_ty;
        desc_unblended[b] <= tile_unblended;
        held_luma_x0[b]   <= luma_x0;
        held_luma_x1[b]   <= luma_x1;
        held_luma_y0[b]   <= luma_y0;
        held_luma_y1[b]   <= luma_y1;
        held_chroma_x0[b] <= chroma_x0;
        held_chroma_x1[b] <= chroma_x1;
        held_chroma_y0[b] <= chroma_y0;
        held_chroma_y1[b] <= chroma_y1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      desc_luma_x0[b]   = {1'b0, held_luma_x0[b]};
      desc_luma_x1[b]   = {1'b0, held_luma_x1[b]};
      desc_luma_y0[b]   = {1'b0, held_luma_y0[b]};
      desc_luma_y1[b]   = {1'b0, held_luma_y1[b]};
      desc_chroma_x0[b] = {1'b0, held_chroma_x0[b]};
      desc_chroma_x1[b] = {1'b0, held_chroma_x1[b]};
      desc_chroma_y0[b] = {1'b0, held_chroma_y0[b]};
      desc_chroma_y1[b] = {1'b0, held_chroma_y1[b]};
    end
  end

  // ------------------------------------------------------------------
  // Steep mark
  // ------------------------------------------------------------------

  // At two lanes a tile whose source rows advance more than half a row a
  // sample along its top or bottom output row is issued one sample a
  // group, because such a row needs more bank reads than two samples a
  // cycle leave room for. The corners' rows are compared in 1/32 row,
  // against 15.5 rows over 31 samples.
  if (LANES == 2) begin : steep_mark
    localparam int STEEP_SPAN = 496;

    logic signed [27:0] left_row;
    logic signed [28:0] top_rise;
    logic signed [28:0] bottom_rise;
    logic               corner_steep;
    logic               tile_steep;
    logic [1:0]         held_steep;

    // Corners 0 and 1 are the top row's ends, 2 and 3 the bottom row's
    always_ff @(posedge gated_clk) begin
      if (projected_y_valid && result_count < 4'd4) begin
        if (!result_count[0]) begin
          left_row <= projected_position;
        end else if (!result_count[1]) begin
          top_rise <= 29'(projected_position) - 29'(left_row);
        end else begin
          bottom_rise <= 29'(projected_position) - 29'(left_row);
        end
      end
    end

    assign corner_steep = top_rise > 29'(STEEP_SPAN) || top_rise < -29'(STEEP_SPAN)
                          || bottom_rise > 29'(STEEP_SPAN) || bottom_rise < -29'(STEEP_SPAN);

    // The luma corners are done two states before the descriptor is taken
    always_ff @(posedge gated_clk) begin
      if (setup_state == SETUP_CHROMA) begin
        tile_steep <= corner_steep;
      end
    end

    always_ff @(posedge gated_clk) begin
      for (int b = 0; b < 2; b++) begin
        if (fill_start && (fill_buffer == 1'(b))) begin
          held_steep[b] <= tile_steep && !tile_unblended;
        end
      end
    end

    assign desc_steep = held_steep;
  end else begin : no_steep_mark
    assign desc_steep = 2'b00;
  end

endmodule
