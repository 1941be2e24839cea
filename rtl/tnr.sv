// ----------------------------------------------------------------------
// tnr.sv: temporal noise reduction engine, top level
// ----------------------------------------------------------------------

// Lanes and speed grade of a build, chosen by its configuration. Grade 0
// is the 1.0 GHz design and grade 1 adds the port slices of 1.2 GHz.
`ifndef TNR_LANES
`define TNR_LANES 1
`endif

`ifndef TNR_SPEED_GRADE
`define TNR_SPEED_GRADE 0
`endif

module tnr #(
  parameter int LANES       = `TNR_LANES,
  parameter int SPEED_GRADE = `TNR_SPEED_GRADE
) (
  // clocks and resets
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // AXI4 read master
  output logic [31:0]  m_axi_rd_araddr,
  output logic [7:0]   m_axi_rd_arlen,
  output logic         m_axi_rd_arvalid,
  input  logic         m_axi_rd_arready,
  input  logic [127:0] m_axi_rd_rdata,
  input  logic [1:0]   m_axi_rd_rresp,
  input  logic         m_axi_rd_rlast,
  input  logic         m_axi_rd_rvalid,
  output logic         m_axi_rd_rready,

  // AXI4 write master
  output logic [31:0]  m_axi_wr_awaddr,
  output logic [7:0]   m_axi_wr_awlen,
  output logic         m_axi_wr_awvalid,
  input  logic         m_axi_wr_awready,
  output logic [127:0] m_axi_wr_wdata,
  output logic         m_axi_wr_wlast,
  output logic         m_axi_wr_wvalid,
  input  logic         m_axi_wr_wready,
  input  logic [1:0]   m_axi_wr_bresp,
  input  logic         m_axi_wr_bvalid,
  output logic         m_axi_wr_bready,

  // correspondence link
  input  logic         corr_valid,
  output logic         corr_ready,
  input  logic [63:0]  corr_data,
  input  logic         corr_last,
  input  logic         corr_empty,

  // AXI4-Lite register slave
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // interrupt
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic rst_n_core;
  logic cfg_rst_n_core;

  tnr_reset_pipe u_core_reset (
    .clk        (clk),
    .rst_n_port (rst_n),
    .rst_n_core (rst_n_core)
  );

  tnr_reset_pipe u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_port (cfg_rst_n),
    .rst_n_core (cfg_rst_n_core)
  );

  // ------------------------------------------------------------------
  // Register file and frame control
  // ------------------------------------------------------------------

  logic [12:5]       cfg_width;
  logic [12:4]       cfg_height;
  logic [15:6]       cfg_stride;
  logic [31:6]       cfg_ref_luma;
  logic [31:6]       cfg_ref_chroma;
  logic [31:6]       cfg_cur_luma;
  logic [31:6]       cfg_cur_chroma;
  logic [31:6]       cfg_out_luma;
  logic [31:6]       cfg_out_chroma;
  logic [9:0]        cfg_hypotheses;
  logic [7:0]        cfg_threshold;
  logic [31:0]       cfg_seed;
  logic [15:0]       cfg_collinear_min;
  logic [15:0][7:0]  cfg_curve;
  logic [5:0]        cfg_irq_enable;
  logic              cfg_irq_mask;
  logic              start_pulse;
  logic              discard_pulse;
  logic              clear_pulse;
  logic [5:0]        clear_mask;

  logic [2:0]        status;
  logic [5:0]        events;
  logic [9:0]        result_pairs;
  logic [9:0]        result_inliers;
  logic [10:0]       result_solved;
  logic [11:0]       result_draws;
  logic [15:0]       result_unblended;
  logic              core_in_reset;

  // the best words of the last fit, read by the tile path and by H_A to H_H
  logic [7:0][31:0]  frame_words;

  tnr_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n_port    (cfg_rst_n),
    .cfg_rst_n_core    (cfg_rst_n_core),
    .rst_n_port        (rst_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_stride        (cfg_stride),
    .cfg_ref_luma      (cfg_ref_luma),
    .cfg_ref_chroma    (cfg_ref_chroma),
    .cfg_cur_luma      (cfg_cur_luma),
    .cfg_cur_chroma    (cfg_cur_chroma),
    .cfg_out_luma      (cfg_out_luma),
    .cfg_out_chroma    (cfg_out_chroma),
    .cfg_hypotheses    (cfg_hypotheses),
    .cfg_threshold     (cfg_threshold),
    .cfg_seed          (cfg_seed),
    .cfg_collinear_min (cfg_collinear_min),
    .cfg_curve         (cfg_curve),
    .cfg_irq_enable    (cfg_irq_enable),
    .cfg_irq_mask      (cfg_irq_mask),
    .start_pulse       (start_pulse),
    .discard_pulse     (discard_pulse),
    .clear_pulse       (clear_pulse),
    .clear_mask        (clear_mask),
    .status            (status),
    .events            (events),
    .result_pairs      (result_pairs),
    .result_inliers    (result_inliers),
    .result_solved     (result_solved),
    .result_draws      (result_draws),
    .result_unblended  (result_unblended),
    .h_words           (frame_words),
    .core_in_reset     (core_in_reset)
  );

  // store
  logic              list_ready;
  logic [9:0]        pair_count;
  logic              overflow_event;
  logic              list_release;
  logic              list_discard;

  // fit engine
  logic              fit_start;
  logic [9:0]        fit_pairs;
  logic [9:0]        fit_hypotheses;
  logic [7:0]        fit_threshold;
  logic [31:0]       fit_seed;
  logic [15:0]       fit_collinear_min;
  logic              fit_done;
  logic              fit_fail;
  logic [7:0][31:0]  fit_words;
  logic [9:0]        fit_inliers;
  logic [10:0]       fit_solved;
  logic [11:0]       fit_draws;

  // tile path
  logic              warp_start;
  logic [7:0]        frame_width_tiles;
  logic [8:0]        frame_height_tiles;
  logic [15:6]       frame_stride;
  logic [31:6]       frame_ref_luma;
  logic [31:6]       frame_ref_chroma;
  logic [31:6]       frame_cur_luma;
  logic [31:6]       frame_cur_chroma;
  logic [31:6]       frame_out_luma;
  logic [31:6]       frame_out_chroma;
  logic [15:0][7:0]  frame_curve;
  logic              frame_unblend_all;
  logic              warp_done;
  logic              read_error_event;
  logic              write_error_event;
  logic [15:0]       unblended_count;

  tnr_ctrl u_ctrl (
    .clk                (clk),
    .rst_n_core         (rst_n_core),
    .scan_en            (scan_en),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_stride         (cfg_stride),
    .cfg_ref_luma       (cfg_ref_luma),
    .cfg_ref_chroma     (cfg_ref_chroma),
    .cfg_cur_luma       (cfg_cur_luma),
    .cfg_cur_chroma     (cfg_cur_chroma),
    .cfg_out_luma       (cfg_out_luma),
    .cfg_out_chroma     (cfg_out_chroma),
    .cfg_hypotheses     (cfg_hypotheses),
    .cfg_threshold      (cfg_threshold),
    .cfg_seed           (cfg_seed),
    .cfg_collinear_min  (cfg_collinear_min),
    .cfg_curve          (cfg_curve),
    .cfg_irq_enable     (cfg_irq_enable),
    .cfg_irq_mask       (cfg_irq_mask),
    .start_pulse        (start_pulse),
    .discard_pulse      (discard_pulse),
    .clear_pulse        (clear_pulse),
    .clear_mask         (clear_mask),
    .status             (status),
    .events             (events),
    .result_pairs       (result_pairs),
    .result_inliers     (result_inliers),
    .result_solved      (result_solved),
    .result_draws       (result_draws),
    .result_unblended   (result_unblended),
    .core_in_reset      (core_in_reset),
    .irq                (irq),
    .list_ready         (list_ready),
    .pair_count         (pair_count),
    .overflow_event     (overflow_event),
    .list_release       (list_release),
    .list_discard       (list_discard),
    .fit_start          (fit_start),
    .fit_pairs          (fit_pairs),
    .fit_hypotheses     (fit_hypotheses),
    .fit_threshold      (fit_threshold),
    .fit_seed           (fit_seed),
    .fit_collinear_min  (fit_collinear_min),
    .fit_done           (fit_done),
    .fit_fail           (fit_fail),
    .fit_words          (fit_words),
    .fit_inliers        (fit_inliers),
    .fit_solved         (fit_solved),
    .fit_draws          (fit_draws),
    .warp_start         (warp_start),
    .frame_width_tiles  (frame_width_tiles),
    .frame_height_tiles (frame_height_tiles),
    .frame_stride       (frame_stride),
    .frame_ref_luma     (frame_ref_luma),
    .frame_ref_chroma   (frame_ref_chroma),
    .frame_cur_luma     (frame_cur_luma),
    .frame_cur_chroma   (frame_cur_chroma),
    .frame_out_luma     (frame_out_luma),
    .frame_out_chroma   (frame_out_chroma),
    .frame_curve        (frame_curve),
    .frame_words        (frame_words),
    .frame_unblend_all  (frame_unblend_all),
    .warp_done          (warp_done),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .unblended_count    (unblended_count)
  );

  // ------------------------------------------------------------------
  // Fit engine
  // ------------------------------------------------------------------

  logic              score_read;
  logic [8:0]        score_index;
  logic [63:0]       score_pair;
  logic              draw_read;
  logic [8:0]        draw_index;
  logic              draw_grant;
  logic [63:0]       draw_pair;
  logic              hypothesis_valid;
  logic [7:0][29:0]  hypothesis_words;
  logic              hypothesis_take;
  logic              solve_done;
  logic [10:0]       solved_count;
  logic [11:0]       draw_count;

  tnr_corr_store u_corr_store (
    .clk            (clk),
    .rst_n_port     (rst_n),
    .rst_n_core     (rst_n_core),
    .scan_en        (scan_en),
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

  tnr_hyp_gen u_hyp_gen (
    .clk               (clk),
    .rst_n_port        (rst_n),
    .rst_n_core        (rst_n_core),
    .scan_en           (scan_en),
    .fit_start         (fit_start),
    .fit_pairs         (fit_pairs),
    .fit_hypotheses    (fit_hypotheses),
    .fit_seed          (fit_seed),
    .fit_collinear_min (fit_collinear_min),
    .draw_read         (draw_read),
    .draw_index        (draw_index),
    .draw_grant        (draw_grant),
    .draw_pair         (draw_pair),
    .hypothesis_valid  (hypothesis_valid),
    .hypothesis_words  (hypothesis_words),
    .hypothesis_take   (hypothesis_take),
    .solve_done        (solve_done),
    .solved_count      (solved_count),
    .draw_count        (draw_count)
  );

  tnr_scorer u_scorer (
    .clk              (clk),
    .rst_n_port       (rst_n),
    .rst_n_core       (rst_n_core),
    .scan_en          (scan_en),
    .fit_start        (fit_start),
    .fit_pairs        (fit_pairs),
    .fit_threshold    (fit_threshold),
    .fit_done         (fit_done),
    .fit_fail         (fit_fail),
    .fit_words        (fit_words),
    .fit_inliers      (fit_inliers),
    .fit_solved       (fit_solved),
    .fit_draws        (fit_draws),
    .hypothesis_valid (hypothesis_valid),
    .hypothesis_words (hypothesis_words),
    .hypothesis_take  (hypothesis_take),
    .solve_done       (solve_done),
    .solved_count     (solved_count),
    .draw_count       (draw_count),
    .score_read       (score_read),
    .score_index      (score_index),
    .score_pair       (score_pair)
  );

  // ------------------------------------------------------------------
  // Tile path
  // ------------------------------------------------------------------

  // buffer fill, two slots a cycle
  logic [1:0]              wr_valid;
  logic [1:0]              wr_region;
  logic                    wr_buffer;
  logic [1:0][4:0]         wr_row;
  logic [1:0][3:0]         wr_col;
  logic [6:0]              wr_index;
  logic [1:0][59:0]        wr_data;

  // hand-over, one descriptor a buffer
  logic [1:0]              buffer_full;
  logic [1:0]              tile_done;
  logic [1:0]              desc_unblended;
  logic [1:0]              desc_steep;
  logic [1:0][12:0]        desc_luma_x0;
  logic [1:0][12:0]        desc_luma_x1;
  logic [1:0][12:0]        desc_luma_y0;
  logic [1:0][12:0]        desc_luma_y1;
  logic [1:0][11:0]        desc_chroma_x0;
  logic [1:0][11:0]        desc_chroma_x1;
  logic [1:0][11:0]        desc_chroma_y0;
  logic [1:0][11:0]        desc_chroma_y1;

  // lanes to the writer
  logic                    out_valid;
  logic [1:0]              out_count;
  logic [LANES-1:0][9:0]   out_sample;
  logic                    out_ready;

  tnr_tile_fetch #(
    .LANES       (LANES),
    .SPEED_GRADE (SPEED_GRADE)
  ) u_tile_fetch (
    .clk                (clk),
    .rst_n_port         (rst_n),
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
    .m_axi_rd_araddr    (m_axi_rd_araddr),
    .m_axi_rd_arlen     (m_axi_rd_arlen),
    .m_axi_rd_arvalid   (m_axi_rd_arvalid),
    .m_axi_rd_arready   (m_axi_rd_arready),
    .m_axi_rd_rdata     (m_axi_rd_rdata),
    .m_axi_rd_rresp     (m_axi_rd_rresp),
    .m_axi_rd_rlast     (m_axi_rd_rlast),
    .m_axi_rd_rvalid    (m_axi_rd_rvalid),
    .m_axi_rd_rready    (m_axi_rd_rready),
    .wr_valid           (wr_valid),
    .wr_region          (wr_region),
    .wr_buffer          (wr_buffer),
    .wr_row             (wr_row),
    .wr_col             (wr_col),
    .wr_index           (wr_index),
    .wr_data            (wr_data),
    .buffer_full        (buffer_full),
    .tile_done          (tile_done),
    .desc_tx            (),
    .desc_ty            (),
    .desc_unblended     (desc_unblended),
    .desc_steep         (desc_steep),
    .desc_luma_x0       (desc_luma_x0),
    .desc_luma_x1       (desc_luma_x1),
    .desc_luma_y0       (desc_luma_y0),
    .desc_luma_y1       (desc_luma_y1),
    .desc_chroma_x0     (desc_chroma_x0),
    .desc_chroma_x1     (desc_chroma_x1),
    .desc_chroma_y0     (desc_chroma_y0),
    .desc_chroma_y1     (desc_chroma_y1)
  );

  tnr_tap_fetch #(
    .LANES (LANES)
  ) u_tap_fetch (
    .clk                (clk),
    .rst_n_port         (rst_n),
    .rst_n_core         (rst_n_core),
    .scan_en            (scan_en),
    .warp_start         (warp_start),
    .frame_width_tiles  (frame_width_tiles),
    .frame_height_tiles (frame_height_tiles),
    .frame_curve        (frame_curve),
    .frame_words        (frame_words),
    .wr_valid           (wr_valid),
    .wr_region          (wr_region),
    .wr_buffer          (wr_buffer),
    .wr_row             (wr_row),
    .wr_col             (wr_col),
    .wr_index           (wr_index),
    .wr_data            (wr_data),
    .buffer_full        (buffer_full),
    .tile_done          (tile_done),
    .desc_unblended     (desc_unblended),
    .desc_steep         (desc_steep),
    .desc_luma_x0       (desc_luma_x0),
    .desc_luma_x1       (desc_luma_x1),
    .desc_luma_y0       (desc_luma_y0),
    .desc_luma_y1       (desc_luma_y1),
    .desc_chroma_x0     (desc_chroma_x0),
    .desc_chroma_x1     (desc_chroma_x1),
    .desc_chroma_y0     (desc_chroma_y0),
    .desc_chroma_y1     (desc_chroma_y1),
    .out_valid          (out_valid),
    .out_count          (out_count),
    .out_sample         (out_sample),
    .out_ready          (out_ready)
  );

  tnr_write_out #(
    .LANES       (LANES),
    .SPEED_GRADE (SPEED_GRADE)
  ) u_write_out (
    .clk                (clk),
    .rst_n_port         (rst_n),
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
    .m_axi_wr_awaddr    (m_axi_wr_awaddr),
    .m_axi_wr_awlen     (m_axi_wr_awlen),
    .m_axi_wr_awvalid   (m_axi_wr_awvalid),
    .m_axi_wr_awready   (m_axi_wr_awready),
    .m_axi_wr_wdata     (m_axi_wr_wdata),
    .m_axi_wr_wlast     (m_axi_wr_wlast),
    .m_axi_wr_wvalid    (m_axi_wr_wvalid),
    .m_axi_wr_wready    (m_axi_wr_wready),
    .m_axi_wr_bresp     (m_axi_wr_bresp),
    .m_axi_wr_bvalid    (m_axi_wr_bvalid),
    .m_axi_wr_bready    (m_axi_wr_bready)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // The chains are stitched after the first global placement, which
  // connects scan_in and scan_out
  assign scan_out = '0;

endmodule
