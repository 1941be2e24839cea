// ----------------------------------------------------------------------
// tnr_regs.sv: AXI4-Lite slave and register file
// ----------------------------------------------------------------------

module tnr_regs #(
  parameter int LANES = 2
) (
  // clock and resets
  input  logic              cfg_clk,
  input  logic              cfg_rst_n_port,
  input  logic              cfg_rst_n_core,
  input  logic              rst_n_port,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic [7:0]        s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [7:0]        s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  // frame parameters
  output logic [12:5]       cfg_width,
  output logic [12:4]       cfg_height,
  output logic [15:6]       cfg_stride,
  output logic [31:6]       cfg_ref_luma,
  output logic [31:6]       cfg_ref_chroma,
  output logic [31:6]       cfg_cur_luma,
  output logic [31:6]       cfg_cur_chroma,
  output logic [31:6]       cfg_out_luma,
  output logic [31:6]       cfg_out_chroma,
  output logic [9:0]        cfg_hypotheses,
  output logic [7:0]        cfg_threshold,
  output logic [31:0]       cfg_seed,
  output logic [15:0]       cfg_collinear_min,
  output logic [15:0][7:0]  cfg_curve,
  output logic [5:0]        cfg_irq_enable,
  output logic              cfg_irq_mask,

  // commands to the core
  output logic              start_pulse,
  output logic              discard_pulse,
  output logic              clear_pulse,
  output logic [5:0]        clear_mask,

  // core status
  input  logic [2:0]        status,
  input  logic [5:0]        events,
  input  logic [9:0]        result_pairs,
  input  logic [9:0]        result_inliers,
  input  logic [10:0]       result_solved,
  input  logic [11:0]       result_draws,
  input  logic [15:0]       result_unblended,
  input  logic [7:0][31:0]  h_words,
  input  logic              core_in_reset
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  // Register number is address bits 6:2, and bit 7 set is unmapped
  localparam logic [4:0] REG_CTRL          = 5'h00;
  localparam logic [4:0] REG_IRQ_ENABLE    = 5'h01;
  localparam logic [4:0] REG_STATUS        = 5'h02;
  localparam logic [4:0] REG_EVENTS        = 5'h03;
  localparam logic [4:0] REG_PAIR_COUNT    = 5'h04;
  localparam logic [4:0] REG_FIT_INLIERS   = 5'h05;
  localparam logic [4:0] REG_FIT_COUNTS    = 5'h06;
  localparam logic [4:0] REG_FIT_UNBLENDED = 5'h07;
  localparam logic [4:0] REG_FRAME_SIZE    = 5'h08;
  localparam logic [4:0] REG_STRIDE        = 5'h09;
  localparam logic [4:0] REG_REF_LUMA      = 5'h0A;
  localparam logic [4:0] REG_REF_CHROMA    = 5'h0B;
  localparam logic [4:0] REG_CUR_LUMA      = 5'h0C;
  localparam logic [4:0] REG_CUR_CHROMA    = 5'h0D;
  localparam logic [4:0] REG_OUT_LUMA      = 5'h0E;
  localparam logic [4:0] REG_OUT_CHROMA    = 5'h0F;
  localparam logic [4:0] REG_FIT_CONFIG    = 5'h10;
  localparam logic [4:0] REG_SEED          = 5'h11;
  localparam logic [4:0] REG_COLLINEAR_MIN = 5'h12;
  localparam logic [4:0] REG_HW_CONFIG     = 5'h13;
  localparam logic [4:0] REG_CURVE0        = 5'h14;
  localparam logic [4:0] REG_CURVE1        = 5'h15;
  localparam logic [4:0] REG_CURVE2        = 5'h16;
  localparam logic [4:0] REG_CURVE3        = 5'h17;
  localparam logic [4:0] REG_H_A           = 5'h18;
  localparam logic [4:0] REG_H_B           = 5'h19;
  localparam logic [4:0] REG_H_C           = 5'h1A;
  localparam logic [4:0] REG_H_D           = 5'h1B;
  localparam logic [4:0] REG_H_E           = 5'h1C;
  localparam logic [4:0] REG_H_F           = 5'h1D;
  localparam logic [4:0] REG_H_G           = 5'h1E;
  localparam logic [4:0] REG_H_H           = 5'h1F;

  // IRQ_MASK is the first word above the file, so a driver written for
  // the earlier revision, which got SLVERR there, never writes it
  localparam logic [5:0] REG_IRQ_MASK      = 6'h20;

  localparam logic [3:0] REVISION          = 4'd1;

  // Reset values
  localparam logic [9:0]        HYPOTHESES_RESET    = 10'd256;
  localparam logic [7:0]        THRESHOLD_RESET     = 8'd16;
  localparam logic [31:0]       SEED_RESET          = 32'd1;
  localparam logic [15:0]       COLLINEAR_MIN_RESET = 16'd64;
  localparam logic [15:0][7:0]  CURVE_RESET         = {64'd0, 64'h1020_3040_5060_7080};

  // ------------------------------------------------------------------
  // Resets and access window
  // ------------------------------------------------------------------

  logic reset_n;
  logic core_reset_tail;

  always_ff @(posedge cfg_clk) begin
    reset_n         <= cfg_rst_n_core;
    core_reset_tail <= core_in_reset;
  end

  // The readies fall at the first edge that samples rst_n low and stay
  // low while the core's internal reset lasts and one cycle after it, so
  // no access reaches the core in reset. They also wait for this unit's
  // own reset, which ends on the third edge that samples cfg_rst_n high.
  logic access_open;

  assign access_open = rst_n_port & reset_n & !core_in_reset & !core_reset_tail;

  // ------------------------------------------------------------------
  // Write channels
  // ------------------------------------------------------------------

  logic        aw_full;
  logic [5:0]  aw_index;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic aw_take;
  logic w_take;
  logic write_do;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;

  assign aw_take      = s_axil_awvalid & s_axil_awready;
  assign w_take       = s_axil_wvalid & s_axil_wready;
  assign write_do     = aw_full & w_full;
  assign aw_full_next = !write_do & (aw_full | aw_take);
  assign w_full_next  = !write_do & (w_full | w_take);
  assign bvalid_next  = write_do | (s_axil_bvalid & !s_axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_port) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_full        <= aw_full_next;
      w_full         <= w_full_next;
      s_axil_bvalid  <= bvalid_next;
      s_axil_awready <= access_open & !aw_full_next & !bvalid_next;
      s_axil_wready  <= access_open & !w_full_next & !bvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_index <= s_axil_awaddr[7:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // Responses are OKAY (00) or SLVERR (10), so bit 0 is tied low
  logic write_unmapped;
  logic write_error;

  assign write_unmapped = aw_index[5] & (aw_index[4:0] != 5'h00);

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      write_error <= 1'b0;
    end else if (write_do) begin
      write_error <= write_unmapped;
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic [31:0] select;
  logic [31:0] byte_mask;
  logic [31:0] kept;
  logic [31:0] written;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      select[i] = write_do & !aw_index[5] & (aw_index[4:0] == 5'(i));
    end
  end

  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign kept      = ~byte_mask;
  assign written   = w_data & byte_mask;

  // The file is clocked only for a write or in reset
  logic regs_clk;

  tnr_clock_gate u_regs_gate (
    .clk         (cfg_clk),
    .enable      (write_do | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!reset_n) begin
      cfg_irq_enable    <= '0;
      cfg_width         <= '0;
      cfg_height        <= '0;
      cfg_stride        <= '0;
      cfg_ref_luma      <= '0;
      cfg_ref_chroma    <= '0;
      cfg_cur_luma      <= '0;
      cfg_cur_chroma    <= '0;
      cfg_out_luma      <= '0;
      cfg_out_chroma    <= '0;
      cfg_hypotheses    <= HYPOTHESES_RESET;
      cfg_threshold     <= THRESHOLD_RESET;
      cfg_seed          <= SEED_RESET;
      cfg_collinear_min <= COLLINEAR_MIN_RESET;
      cfg_curve         <= CURVE_RESET;
    end else begin
      if (select[REG_IRQ_ENABLE]) begin
        cfg_irq_enable <= cfg_irq_enable & kept[5:0] | written[5:0];
      end
      if (select[REG_FRAME_SIZE]) begin
        cfg_width  <= cfg_width & kept[12:5] | written[12:5];
        cfg_height <= cfg_height & kept[28:20] | written[28:20];
      end
      if (select[REG_STRIDE]) begin
        cfg_stride <= cfg_stride & kept[15:6] | written[15:6];
      end
      if (select[REG_REF_LUMA]) begin
        cfg_ref_luma <= cfg_ref_luma & kept[31:6] | written[31:6];
      end
      if (select[REG_REF_CHROMA]) begin
        cfg_ref_chroma <= cfg_ref_chroma & kept[31:6] | written[31:6];
      end
      if (select[REG_CUR_LUMA]) begin
        cfg_cur_luma <= cfg_cur_luma & kept[31:6] | written[31:6];
      end
      if (select[REG_CUR_CHROMA]) begin
        cfg_cur_chroma <= cfg_cur_chroma & kept[31:6] | written[31:6];
      end
      if (select[REG_OUT_LUMA]) begin
        cfg_out_luma <= cfg_out_luma & kept[31:6] | written[31:6];
      end
      if (select[REG_OUT_CHROMA]) begin
        cfg_out_chroma <= cfg_out_chroma & kept[31:6] | written[31:6];
      end
      if (select[REG_FIT_CONFIG]) begin
        cfg_hypotheses <= cfg_hypotheses & kept[9:0] | written[9:0];
        cfg_threshold  <= cfg_threshold & kept[23:16] | written[23:16];
      end
      if (select[REG_SEED]) begin
        cfg_seed <= cfg_seed & kept | written;
      end
      if (select[REG_COLLINEAR_MIN]) begin
        cfg_collinear_min <= cfg_collinear_min & kept[15:0] | written[15:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (select[int'(REG_CURVE0) + i]) begin
          cfg_curve[4 * i +: 4] <= cfg_curve[4 * i +: 4] & kept | written;
        end
      end
    end
  end

  // Interrupt mask
  logic mask_write;

  assign mask_write = write_do & (aw_index == REG_IRQ_MASK) & w_strb[0];

  always_ff @(posedge regs_clk) begin
    if (!reset_n) begin
      cfg_irq_mask <= 1'b0;
    end else if (mask_write) begin
      cfg_irq_mask <= w_data[0];
    end
  end

  // ------------------------------------------------------------------
  // Commands to the core
  // ------------------------------------------------------------------

  // Each pulse lasts one cfg_clk cycle, and writes are at least three
  // cycles apart, so the core sees exactly one rising edge per write.
  // The pulses take the port reset directly, so a write still held when
  // cfg_rst_n is sampled low sends nothing to the core.
  logic events_write;

  assign events_write = select[REG_EVENTS] & w_strb[0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_port) begin
      start_pulse   <= 1'b0;
      discard_pulse <= 1'b0;
      clear_pulse   <= 1'b0;
      clear_mask    <= '0;
    end else begin
      start_pulse   <= select[REG_CTRL] & w_strb[0] & w_data[0];
      discard_pulse <= select[REG_CTRL] & w_strb[0] & w_data[1];
      clear_pulse   <= events_write;
      clear_mask    <= w_data[5:0] & {6{events_write}};
    end
  end

  // ------------------------------------------------------------------
  // Read channels
  // ------------------------------------------------------------------

  logic       ar_full;
  logic [5:0] ar_index;

  logic ar_take;
  logic rvalid_next;

  assign ar_take     = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_full | (s_axil_rvalid & !s_axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_port) begin
      ar_full        <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      ar_full        <= ar_take;
      s_axil_rvalid  <= rvalid_next;
      s_axil_arready <= access_open & !ar_take & !rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_index <= s_axil_araddr[7:2];
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ar_index[4:0])
      REG_IRQ_ENABLE:    read_value[5:0]   = cfg_irq_enable;
      REG_STATUS:        read_value[2:0]   = status;
      REG_EVENTS:        read_value[5:0]   = events;
      REG_PAIR_COUNT:    read_value[9:0]   = result_pairs;
      REG_FIT_INLIERS:   read_value[9:0]   = result_inliers;
      REG_FIT_COUNTS:    read_value        = {4'd0, result_draws, 5'd0, result_solved};
      REG_FIT_UNBLENDED: read_value[15:0]  = result_unblended;
      REG_FRAME_SIZE:    read_value        = {3'd0, cfg_height, 7'd0, cfg_width, 5'd0};
      REG_STRIDE:        read_value[15:6]  = cfg_stride;
      REG_REF_LUMA:      read_value[31:6]  = cfg_ref_luma;
      REG_REF_CHROMA:    read_value[31:6]  = cfg_ref_chroma;
      REG_CUR_LUMA:      read_value[31:6]  = cfg_cur_luma;
      REG_CUR_CHROMA:    read_value[31:6]  = cfg_cur_chroma;
      REG_OUT_LUMA:      read_value[31:6]  = cfg_out_luma;
      REG_OUT_CHROMA:    read_value[31:6]  = cfg_out_chroma;
      REG_FIT_CONFIG:    read_value        = {8'd0, cfg_threshold, 6'd0, cfg_hypotheses};
      REG_SEED:          read_value        = cfg_seed;
      REG_COLLINEAR_MIN: read_value[15:0]  = cfg_collinear_min;
      REG_HW_CONFIG:     read_value[11:0]  = {REVISION, 6'd0, 2'(LANES)};
      REG_CURVE0:        read_value        = cfg_curve[3:0];
      REG_CURVE1:        read_value        = cfg_curve[7:4];
      REG_CURVE2:        read_value        = cfg_curve[11:8];
      REG_CURVE3:        read_value        = cfg_curve[15:12];
      REG_H_A:           read_value        = h_words[0];
      REG_H_B:           read_value        = h_words[1];
      REG_H_C:           read_value        = h_words[2];
      REG_H_D:           read_value        = h_words[3];
      REG_H_E:           read_value        = h_words[4];
      REG_H_F:           read_value        = h_words[5];
      REG_H_G:           read_value        = h_words[6];
      REG_H_H:           read_value        = h_words[7];
      default:           read_value        = '0;
    endcase
    if (ar_index[5]) begin
      read_value = '0;
    end
    if (ar_index == REG_IRQ_MASK) begin
      read_value[0] = cfg_irq_mask;
    end
  end

  logic read_unmapped;
  logic read_error;

  assign read_unmapped = ar_index[5] & (ar_index[4:0] != 5'h00);

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      s_axil_rdata <= '0;
      read_error   <= 1'b0;
    end else if (ar_full) begin
      s_axil_rdata <= read_value;
      read_error   <= read_unmapped;
    end
  end

  assign s_axil_rresp = {read_error, 1'b0};

endmodule
