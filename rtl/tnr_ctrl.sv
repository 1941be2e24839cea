// ----------------------------------------------------------------------
// tnr_ctrl.sv: frame sequencing, parameter copy, status and interrupt
// ----------------------------------------------------------------------

module tnr_ctrl (
  // clock and reset
  input  logic              clk,
  input  logic              rst_n_core,
  input  logic              scan_en,

  // register file, read as synchronous cfg_clk paths
  input  logic [12:5]       cfg_width,
  input  logic [12:4]       cfg_height,
  input  logic [15:6]       cfg_stride,
  input  logic [31:6]       cfg_ref_luma,
  input  logic [31:6]       cfg_ref_chroma,
  input  logic [31:6]       cfg_cur_luma,
  input  logic [31:6]       cfg_cur_chroma,
  input  logic [31:6]       cfg_out_luma,
  input  logic [31:6]       cfg_out_chroma,
  input  logic [9:0]        cfg_hypotheses,
  input  logic [7:0]        cfg_threshold,
  input  logic [31:0]       cfg_seed,
  input  logic [15:0]       cfg_collinear_min,
  input  logic [15:0][7:0]  cfg_curve,
  input  logic [5:0]        cfg_irq_enable,
  input  logic              cfg_irq_mask,
  input  logic              start_pulse,
  input  logic              discard_pulse,
  input  logic              clear_pulse,
  input  logic [5:0]        clear_mask,

  // status for readback
  output logic [2:0]        status,
  output logic [5:0]        events,
  output logic [9:0]        result_pairs,
  output logic [9:0]        result_inliers,
  output logic [10:0]       result_solved,
  output logic [11:0]       result_draws,
  output logic [15:0]       result_unblended,
  output logic              core_in_reset,
  output logic              irq,

  // pair store
  input  logic              list_ready,
  input  logic [9:0]        pair_count,
  input  logic              overflow_event,
  output logic              list_release,
  output logic              list_discard,

  // fit engine
  output logic              fit_start,
  output logic [9:0]        fit_pairs,
  output logic [9:0]        fit_hypotheses,
  output logic [7:0]        fit_threshold,
  output logic [31:0]       fit_seed,
  output logic [15:0]       fit_collinear_min,
  input  logic              fit_done,
  input  logic              fit_fail,
  input  logic [7:0][31:0]  fit_words,
  input  logic [9:0]        fit_inliers,
  input  logic [10:0]       fit_solved,
  input  logic [11:0]       fit_draws,

  // tile path
  output logic              warp_start,
  output logic [7:0]        frame_width_tiles,
  output logic [8:0]        frame_height_tiles,
  output logic [15:6]       frame_stride,
  output logic [31:6]       frame_ref_luma,
  output logic [31:6]       frame_ref_chroma,
  output logic [31:6]       frame_cur_luma,
  output logic [31:6]       frame_cur_chroma,
  output logic [31:6]       frame_out_luma,
  output logic [31:6]       frame_out_chroma,
  output logic [15:0][7:0]  frame_curve,
  output logic [7:0][31:0]  frame_words,
  output logic              frame_unblend_all,
  input  logic              warp_done,
  input  logic              read_error_event,
  input  logic              write_error_event,
  input  logic [15:0]       unblended_count
);

  // EVENTS bits
  localparam int EVENT_DONE          = 0;
  localparam int EVENT_FIT_FAIL      = 1;
  localparam int EVENT_START_IGNORED = 2;
  localparam int EVENT_READ_ERROR    = 3;
  localparam int EVENT_WRITE_ERROR   = 4;
  localparam int EVENT_LIST_OVERFLOW = 5;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  // core_in_reset repeats the reset register for the register file, so it
  // is high exactly while every unit's own reset register is active
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n       <= rst_n_core;
    core_in_reset <= !rst_n_core;
  end

  // ------------------------------------------------------------------
  // Commands from the register file
  // ------------------------------------------------------------------

  // The edge registers follow the pulses in reset too, so a pulse that
  // is still high when the reset ends is never taken. The requests need
  // no reset term, because all that they load is held in reset.
  logic start_seen;
  logic discard_seen;
  logic clear_seen;

  always_ff @(posedge clk) begin
    start_seen   <= start_pulse;
    discard_seen <= discard_pulse;
    clear_seen   <= clear_pulse;
  end

  logic start_request;
  logic discard_request;
  logic clear_request;

  assign start_request   = start_pulse & !start_seen;
  assign discard_request = discard_pulse & !discard_seen;
  assign clear_request   = clear_pulse & !clear_seen;

  // ------------------------------------------------------------------
  // Frame sequence
  // ------------------------------------------------------------------

  // ARM and SETTLE give the store two edges to drop a list discarded by
  // the same CTRL write before list_ready is looked at.
  typedef enum logic [2:0] {
    IDLE,
    ARM,
    SETTLE,
    WAIT,
    FIT,
    WARP
  } state_t;

  state_t state;
  state_t state_next;

  logic copy_load;
  logic fit_begin;
  logic fit_end;
  logic warp_end;

  assign copy_load = start_request & (state == IDLE);
  assign fit_begin = list_ready & (state == WAIT);
  assign fit_end   = fit_done & (state == FIT);
  assign warp_end  = warp_done & (state == WARP);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start_request) state_next = ARM;
      ARM:     state_next = SETTLE;
      SETTLE:  state_next = WAIT;
      WAIT:    if (list_ready) state_next = FIT;
      FIT:     if (fit_done) state_next = WARP;
      WARP:    if (warp_done) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      status       <= '0;
      fit_start    <= 1'b0;
      list_release <= 1'b0;
      list_discard <= 1'b0;
      warp_start   <= 1'b0;
    end else begin
      state        <= state_next;
      status[0]    <= state_next != IDLE;
      status[1]    <= state_next inside {ARM, SETTLE, WAIT};
      status[2]    <= list_ready;
      fit_start    <= fit_begin;
      list_release <= fit_end;
      list_discard <= discard_request & (state == IDLE);
      warp_start   <= fit_end;
    end
  end

  // ------------------------------------------------------------------
  // Frame parameter copy
  // ------------------------------------------------------------------

  // The copy is clocked only at START and in reset, so it loads on
  // every edge that it sees
  logic copy_clk;

  tnr_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      frame_width_tiles  <= '0;
      frame_height_tiles <= '0;
      frame_stride       <= '0;
      frame_ref_luma     <= '0;
      frame_ref_chroma   <= '0;
      frame_cur_luma     <= '0;
      frame_cur_chroma   <= '0;
      frame_out_luma     <= '0;
      frame_out_chroma   <= '0;
      frame_curve        <= '0;
      fit_hypotheses     <= '0;
      fit_threshold      <= '0;
      fit_seed           <= '0;
      fit_collinear_min  <= '0;
    end else begin
      frame_width_tiles  <= cfg_width;
      frame_height_tiles <= cfg_height;
      frame_stride       <= cfg_stride;
      frame_ref_luma     <= cfg_ref_luma;
      frame_ref_chroma   <= cfg_ref_chroma;
      frame_cur_luma     <= cfg_cur_luma;
      frame_cur_chroma   <= cfg_cur_chroma;
      frame_out_luma     <= cfg_out_luma;
      frame_out_chroma   <= cfg_out_chroma;
      frame_curve        <= cfg_curve;
      fit_hypotheses     <= cfg_hypotheses;
      fit_threshold      <= cfg_threshold;
      fit_seed           <= (cfg_seed == '0) ? 32'd1 : cfg_seed;
      fit_collinear_min  <= cfg_collinear_min;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fit_pairs <= '0;
    end else if (fit_begin) begin
      fit_pairs <= pair_count;
    end
  end

  // ------------------------------------------------------------------
  // Fit results
  // ------------------------------------------------------------------

  // The best words serve the warp and the readback of H_A to H_H alike.
  // They are clocked only at the end of the fit and in reset, and hold
  // until the next fit ends, so they are stable for the whole warp.
  logic result_clk;

  tnr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fit_end | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      frame_words       <= '0;
      frame_unblend_all <= 1'b0;
      result_pairs      <= '0;
      result_inliers    <= '0;
      result_solved     <= '0;
      result_draws      <= '0;
    end else begin
      frame_words       <= fit_words;
      frame_unblend_all <= fit_fail;
      result_pairs      <= fit_pairs;
      result_inliers    <= fit_inliers;
      result_solved     <= fit_solved;
      result_draws      <= fit_draws;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_unblended <= '0;
    end else if (warp_end) begin
      result_unblended <= unblended_count;
    end
  end

  // ------------------------------------------------------------------
  // Events and interrupt
  // ------------------------------------------------------------------

  // A bit set in the cycle that clears it stays set
  logic [5:0] event_set;
  logic [5:0] event_clear;

  always_comb begin
    event_set                      = '0;
    event_set[EVENT_DONE]          = warp_end;
    event_set[EVENT_FIT_FAIL]      = fit_end & fit_fail;
    event_set[EVENT_START_IGNORED] = start_request & (state != IDLE);
    event_set[EVENT_READ_ERROR]    = read_error_event;
    event_set[EVENT_WRITE_ERROR]   = write_error_event;
    event_set[EVENT_LIST_OVERFLOW] = overflow_event;
  end

  assign event_clear = clear_mask & {6{clear_request}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
      irq    <= 1'b0;
    end else begin
      events <= events & ~event_clear | event_set;
      irq    <= !cfg_irq_mask & |(events & cfg_irq_enable);
    end
  end

endmodule
