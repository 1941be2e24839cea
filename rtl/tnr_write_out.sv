// ----------------------------------------------------------------------
// tnr_write_out.sv: output packer and AXI4 write master
// ----------------------------------------------------------------------

module tnr_write_out #(
  parameter int LANES       = 2,
  parameter int SPEED_GRADE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n_port,
  input  logic                  rst_n_core,
  input  logic                  scan_en,

  // frame
  input  logic                  warp_start,
  input  logic [7:0]            frame_width_tiles,
  input  logic [8:0]            frame_height_tiles,
  input  logic [15:6]           frame_stride,
  input  logic [31:6]           frame_out_luma,
  input  logic [31:6]           frame_out_chroma,
  output logic                  warp_done,
  output logic                  write_error_event,

  // lanes
  input  logic                  out_valid,
  input  logic [1:0]            out_count,
  input  logic [LANES-1:0][9:0] out_sample,
  output logic                  out_ready,

  // AXI4 write master
  output logic [31:0]           m_axi_wr_awaddr,
  output logic [7:0]            m_axi_wr_awlen,
  output logic                  m_axi_wr_awvalid,
  input  logic                  m_axi_wr_awready,
  output logic [127:0]          m_axi_wr_wdata,
  output logic                  m_axi_wr_wlast,
  output logic                  m_axi_wr_wvalid,
  input  logic                  m_axi_wr_wready,
  input  logic [1:0]            m_axi_wr_bresp,
  input  logic                  m_axi_wr_bvalid,
  output logic                  m_axi_wr_bready
);

  localparam int AHEAD_LIMIT       = 4;
  localparam int OUTSTANDING_LIMIT = 32;
  localparam int ROWS_PER_TILE     = 24;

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
    .enable      (busy | warp_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic        aw_valid;
  logic        aw_ready;
  logic [31:6] row_address;
  logic        w_valid;
  logic [79:0] w_samples;
  logic        w_last;
  logic        b_ready;
  logic        b_valid;
  logic [1:0]  b_resp;

  assign m_axi_wr_awlen   = 8'd3;
  assign m_axi_wr_wvalid  = w_valid;
  assign m_axi_wr_wlast   = w_last;
  assign m_axi_wr_bready  = b_ready;

  // sample k in bits 16k+9:16k, the container's upper bits zero
  always_comb begin
    m_axi_wr_wdata = '0;
    for (int k = 0; k < 8; k++) begin
      m_axi_wr_wdata[16 * k +: 10] = w_samples[10 * k +: 10];
    end
  end

  logic aw_raise;
  logic aw_taken;
  logic w_load;

  assign aw_taken = aw_valid & aw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_port || !reset_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      b_ready  <= 1'b0;
      b_valid  <= 1'b0;
    end else begin
      if (aw_raise) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (w_load) begin
        w_valid <= 1'b1;
      end else if (m_axi_wr_wready) begin
        w_valid <= 1'b0;
      end
      b_ready <= 1'b1;
      b_valid <= m_axi_wr_bvalid & b_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= m_axi_wr_bresp;
  end

  // The 1.2 GHz grade takes AW through a register slice, so the unit's AW
  // register hands over to the slice and not to the port. Like the port
  // registers, the slice is reset by the port and by the unit.
  if (SPEED_GRADE == 0) begin : g_aw_port
    assign m_axi_wr_awvalid = aw_valid;
    assign m_axi_wr_awaddr  = {row_address, 6'd0};
    assign aw_ready         = m_axi_wr_awready;
  end else begin : g_aw_slice
    logic [31:6] port_address;

    tnr_axi_slice #(
      .WIDTH (26)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n_port & reset_n),
      .in_valid  (aw_valid),
      .in_ready  (aw_ready),
      .in_data   (row_address),
      .out_valid (m_axi_wr_awvalid),
      .out_ready (m_axi_wr_awready),
      .out_data  (port_address)
    );

    assign m_axi_wr_awaddr = {port_address, 6'd0};
  end

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------

  logic       aw_finished;
  logic [5:0] outstanding;
  logic       frame_end;

  assign frame_end = busy & aw_finished & (outstanding == 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy              <= 1'b0;
      warp_done         <= 1'b0;
      write_error_event <= 1'b0;
    end else begin
      if (warp_start) begin
        busy <= 1'b1;
      end else if (frame_end) begin
        busy <= 1'b0;
      end
      warp_done         <= frame_end & ~warp_start;
      write_error_event <= b_valid & (b_resp != 2'b00);
    end
  end

  // ------------------------------------------------------------------
  // Packer
  // ------------------------------------------------------------------

  // Up to LANES samples arrive a cycle in output order. A beat is full
  // at eight, and up to two samples spill into the next beat.
  logic [6:0][9:0] pack;
  logic [2:0]      pack_count;
  logic [9:0][9:0] merged;
  logic [3:0]      merged_count;
  logic            sample_take;
  logic            beat_push;

  assign sample_take  = out_valid & out_ready;
  assign merged_count = {1'b0, pack_count} + (sample_take ? {2'b0, out_count} : 4'd0);
  assign beat_push    = merged_count[3];

  always_comb begin
    merged = {30'd0, pack};
    for (int p = 0; p < 10; p++) begin
      for (int i = 0; i < LANES; i++) begin
        if (sample_take && (i < int'(out_count)) && (p == int'(pack_count) + i)) begin
          merged[p] = out_sample[i];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pack_count <= 3'd0;
    end else begin
      pack_count <= merged_count[2:0];
    end
    if (beat_push) begin
      pack[1:0] <= merged[9:8];
    end else begin
      pack <= merged[6:0];
    end
  end

  // ------------------------------------------------------------------
  // Beat queue
  // ------------------------------------------------------------------

  logic [1:0]      push_beat;
  logic [1:0][79:0] queue_samples;
  logic [1:0]      queue_last;
  logic            queue_write;
  logic            queue_read;
  logic [1:0]      queue_count;
  logic [1:0]      queue_count_next;
  logic            queue_pop;
  logic            w_first;
  logic            w_address_raised;
  logic [2:0]      aw_ahead;

  assign queue_pop = (queue_count != 2'd0)
                   & (~w_valid | m_axi_wr_wready)
                   & (~w_first | w_address_raised);
  assign w_load    = queue_pop;

  assign queue_count_next = queue_count + {1'b0, beat_push} - {1'b0, queue_pop};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      push_beat   <= 2'd0;
      w_first     <= 1'b1;
      w_last      <= 1'b0;
      out_ready   <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      out_ready   <= queue_count_next <= 2'd1;
      if (beat_push) begin
        queue_write <= ~queue_write;
        push_beat   <= push_beat + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
        w_first    <= queue_last[queue_read];
        w_last     <= queue_last[queue_read];
      end
    end
    if (beat_push) begin
      queue_samples[queue_write] <= merged[7:0];
      queue_last[queue_write]    <= push_beat == 2'd3;
    end
    if (queue_pop) begin
      w_samples <= queue_samples[queue_read];
    end
  end

  // ------------------------------------------------------------------
  // Row addresses
  // ------------------------------------------------------------------

  // The address register is the AW register, and it moves to the next
  // row when its address is taken. Row r + 1 of a tile is one stride
  // below row r, and row r of the next tile 64 bytes to the right, so only
  // the first tile of each tile row captures where the next one starts.
  logic [31:6] luma_start;
  logic [31:6] chroma_start;
  logic [31:6] next_luma_start;
  logic [31:6] next_chroma_start;
  logic [31:6] row_below;
  logic [4:0]  aw_row;
  logic [6:0]  aw_tx;
  logic [7:0]  aw_ty;
  logic        tile_last_in_row;
  logic        tile_last_in_frame;

  assign row_below          = row_address + 26'(frame_stride);
  assign tile_last_in_row   = {1'b0, aw_tx} == frame_width_tiles - 8'd1;
  assign tile_last_in_frame = tile_last_in_row & ({1'b0, aw_ty} == frame_height_tiles - 9'd1);

  assign aw_raise = busy & ~aw_finished
                  & ~(aw_taken & (aw_row == 5'(ROWS_PER_TILE - 1)) & tile_last_in_frame)
                  & (~aw_valid | aw_ready)
                  & (aw_ahead < 3'(AHEAD_LIMIT))
                  & (outstanding < 6'(OUTSTANDING_LIMIT));

  always_ff @(posedge gated_clk) begin
    if (warp_start) begin
      row_address  <= frame_out_luma;
      luma_start   <= frame_out_luma;
      chroma_start <= frame_out_chroma;
      aw_row       <= 5'd0;
      aw_tx        <= 7'd0;
      aw_ty        <= 8'd0;
    end else if (aw_taken) begin
      if (aw_row == 5'd15) begin
        row_address <= chroma_start;
        if (aw_tx == 7'd0) begin
          next_luma_start <= row_below;
        end
      end else if (aw_row == 5'(ROWS_PER_TILE - 1)) begin
        if (tile_last_in_row) begin
          row_address  <= next_luma_start;
          luma_start   <= next_luma_start;
          chroma_start <= (aw_tx == 7'd0) ? row_below : next_chroma_start;
        end else begin
          row_address  <= luma_start + 26'd1;
          luma_start   <= luma_start + 26'd1;
          chroma_start <= chroma_start + 26'd1;
        end
        if (aw_tx == 7'd0) begin
          next_chroma_start <= row_below;
        end
      end else begin
        row_address <= row_below;
      end

      if (aw_row == 5'(ROWS_PER_TILE - 1)) begin
        aw_row <= 5'd0;
        if (tile_last_in_row) begin
          aw_tx <= 7'd0;
          aw_ty <= aw_ty + 8'd1;
        end else begin
          aw_tx <= aw_tx + 7'd1;
        end
      end else begin
        aw_row <= aw_row + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Burst accounting
  // ------------------------------------------------------------------

  // aw_ahead counts addresses issued ahead of their first W beat. W never
  // waits for AWREADY, only for its own address to have been raised.
  logic w_burst_start;
  logic b_taken;

  assign w_burst_start = queue_pop & w_first;
  assign b_taken       = b_valid & (outstanding != 6'd0);

  // A burst's first W beat waits until its address has been raised at the
  // port. Behind the AW slice that is later than aw_raise, so the addresses
  // that the slice has raised at the port are counted apart: a new AWVALID
  // at the port is one after an idle or accepting cycle.
  if (SPEED_GRADE == 0) begin : g_w_start
    assign w_address_raised = aw_ahead != 3'd0;
  end else begin : g_w_start_slice
    logic       port_fresh;
    logic       port_raise;
    logic [2:0] port_ahead;

    assign port_raise       = m_axi_wr_awvalid & port_fresh;
    assign w_address_raised = (port_ahead != 3'd0) | port_raise;

    always_ff @(posedge clk) begin
      if (!rst_n_port || !reset_n) begin
        port_fresh <= 1'b1;
      end else begin
        port_fresh <= ~m_axi_wr_awvalid | m_axi_wr_awready;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        port_ahead <= 3'd0;
      end else begin
        port_ahead <= port_ahead + {2'b0, port_raise} - {2'b0, w_burst_start};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      aw_finished <= 1'b1;
      aw_ahead    <= 3'd0;
      outstanding <= 6'd0;
    end else begin
      if (warp_start) begin
        aw_finished <= (frame_width_tiles == 8'd0) | (frame_height_tiles == 9'd0);
      end else if (aw_taken & (aw_row == 5'(ROWS_PER_TILE - 1)) & tile_last_in_frame) begin
        aw_finished <= 1'b1;
      end
      aw_ahead    <= aw_ahead + {2'b0, aw_raise} - {2'b0, w_burst_start};
      outstanding <= outstanding + {5'b0, aw_raise} - {5'b0, b_taken};
    end
  end

endmodule
