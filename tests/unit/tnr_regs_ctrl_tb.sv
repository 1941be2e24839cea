// ----------------------------------------------------------------------
// tnr_regs_ctrl_tb.sv: register file and frame control with stub units
// ----------------------------------------------------------------------

module tnr_regs_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;

  localparam logic [3:0]  REVISION        = 4'd1;
  localparam logic [31:0] HW_CONFIG_VALUE = {20'd0, REVISION, 6'd0, 2'(LANES)};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Byte addresses
  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] IRQ_ENABLE    = 8'h04;
  localparam logic [7:0] STATUS        = 8'h08;
  localparam logic [7:0] EVENTS        = 8'h0C;
  localparam logic [7:0] PAIR_COUNT    = 8'h10;
  localparam logic [7:0] FIT_INLIERS   = 8'h14;
  localparam logic [7:0] FIT_COUNTS    = 8'h18;
  localparam logic [7:0] FIT_UNBLENDED = 8'h1C;
  localparam logic [7:0] FRAME_SIZE    = 8'h20;
  localparam logic [7:0] STRIDE        = 8'h24;
  localparam logic [7:0] REF_LUMA      = 8'h28;
  localparam logic [7:0] FIT_CONFIG    = 8'h40;
  localparam logic [7:0] SEED          = 8'h44;
  localparam logic [7:0] COLLINEAR_MIN = 8'h48;
  localparam logic [7:0] HW_CONFIG     = 8'h4C;
  localparam logic [7:0] CURVE0        = 8'h50;
  localparam logic [7:0] CURVE1        = 8'h54;
  localparam logic [7:0] CURVE2        = 8'h58;
  localparam logic [7:0] H_A           = 8'h60;
  localparam logic [7:0] IRQ_MASK      = 8'h80;

  // STATUS and EVENTS bits
  localparam logic [31:0] BUSY          = 32'h01;
  localparam logic [31:0] WAITING       = 32'h02;
  localparam logic [31:0] LIST_READY    = 32'h04;
  localparam logic [31:0] DONE          = 32'h01;
  localparam logic [31:0] FIT_FAIL      = 32'h02;
  localparam logic [31:0] START_IGNORED = 32'h04;
  localparam logic [31:0] READ_ERROR    = 32'h08;
  localparam logic [31:0] WRITE_ERROR   = 32'h10;
  localparam logic [31:0] LIST_OVERFLOW = 32'h20;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  // cfg_clk rises with every other clk edge, both from one process so
  // that the edges fall in the same time step
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk     = 1'b1;
      cfg_clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk     = 1'b1;
      cfg_clk = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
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

  // Reset register of the stub units, as every core unit has one
  logic unit_reset_n;

  always @(posedge clk) begin
    unit_reset_n <= rst_n_core;
  end

  int errors = 0;
  int cfg_cycle = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %t: %s", $realtime, text);
  endtask

  task automatic check_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, want));
    end
  endtask

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------

  logic [7:0]        s_axil_awaddr = '0;
  logic              s_axil_awvalid = 1'b0;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata = '0;
  logic [3:0]        s_axil_wstrb = '0;
  logic              s_axil_wvalid = 1'b0;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready = 1'b0;
  logic [7:0]        s_axil_araddr = '0;
  logic              s_axil_arvalid = 1'b0;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready = 1'b0;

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
  logic              irq;

  logic              list_ready;
  logic [9:0]        pair_count;
  logic              overflow_event = 1'b0;
  logic              list_release;
  logic              list_discard;

  logic              fit_start;
  logic [9:0]        fit_pairs;
  logic [9:0]        fit_hypotheses;
  logic [7:0]        fit_threshold;
  logic [31:0]       fit_seed;
  logic [15:0]       fit_collinear_min;
  logic              fit_done;
  logic              fit_fail = 1'b0;
  logic [7:0][31:0]  fit_words = '0;
  logic [9:0]        fit_inliers = '0;
  logic [10:0]       fit_solved = '0;
  logic [11:0]       fit_draws = '0;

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
  logic [7:0][31:0]  frame_words;
  logic              frame_unblend_all;
  logic              warp_done;
  logic              read_error_event = 1'b0;
  logic              write_error_event = 1'b0;
  logic [15:0]       unblended_count = '0;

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
  // Register image
  // ------------------------------------------------------------------

  // Expected value of every writable register, by index
  localparam int REGISTERS = 33;

  logic [31:0] image [REGISTERS];

  function automatic logic [31:0] writable(input int index);
    case (index)
      1:       return 32'h0000_003F;
      8:       return 32'h1FF0_1FE0;
      9:       return 32'h0000_FFC0;
      10, 11, 12, 13, 14, 15:
               return 32'hFFFF_FFC0;
      16:      return 32'h00FF_03FF;
      17:      return 32'hFFFF_FFFF;
      18:      return 32'h0000_FFFF;
      20, 21, 22, 23:
               return 32'hFFFF_FFFF;
      32:      return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic image_reset();
    for (int i = 0; i < REGISTERS; i++) begin
      image[i] = '0;
    end
    image[16] = 32'h0010_0100;
    image[17] = 32'h0000_0001;
    image[18] = 32'h0000_0040;
    image[20] = 32'h5060_7080;
    image[21] = 32'h1020_3040;
  endtask

  function automatic bit unmapped(input logic [7:0] address);
    return address[7:2] >= 6'(REGISTERS);
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic image_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    if (unmapped(address)) begin
      return;
    end
    mask = writable(address[7:2]) & strobe_mask(strb);
    image[address[7:2]] = image[address[7:2]] & ~mask | data & mask;
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  // Inputs change just after a cfg_clk edge, and a handshake is taken as
  // valid and ready before the edge
  int aw_edge;
  int w_edge;
  int b_edge;
  int ar_edge;
  int r_edge;

  task automatic send_aw(input logic [7:0] address, input int delay);
    repeat (delay) @(posedge cfg_clk);
    #0.1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_awready);
    aw_edge = cfg_cycle;
    #0.1;
    s_axil_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
    repeat (delay) @(posedge cfg_clk);
    #0.1;
    s_axil_wdata  = data;
    s_axil_wstrb  = strb;
    s_axil_wvalid = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_wready);
    w_edge = cfg_cycle;
    #0.1;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic take_b(input int delay, output logic [1:0] resp);
    repeat (delay) @(posedge cfg_clk);
    #0.1;
    s_axil_bready = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_bvalid);
    b_edge = cfg_cycle;
    resp   = s_axil_bresp;
    #0.1;
    s_axil_bready = 1'b0;
  endtask

  task automatic send_ar(input logic [7:0] address, input int delay);
    repeat (delay) @(posedge cfg_clk);
    #0.1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_arready);
    ar_edge = cfg_cycle;
    #0.1;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic take_r(input int delay, output logic [31:0] data, output logic [1:0] resp);
    repeat (delay) @(posedge cfg_clk);
    #0.1;
    s_axil_rready = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_rvalid);
    r_edge = cfg_cycle;
    data   = s_axil_rdata;
    resp   = s_axil_rresp;
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strb, input int aw_delay, input int w_delay,
                            input int b_delay);
    logic [1:0] resp;
    fork
      send_aw(address, aw_delay);
      send_w(data, strb, w_delay);
      take_b(b_delay, resp);
    join
    check_equal($sformatf("BRESP of the write of 0x%02h", address), 32'(resp),
                unmapped(address) ? 32'(SLVERR) : 32'(OKAY));
    if (b_edge <= aw_edge || b_edge <= w_edge) begin
      fail($sformatf("B of the write of 0x%02h came before its AW or W", address));
    end
    image_write(address, data, strb);
  endtask

  task automatic axil_read(input logic [7:0] address, input int ar_delay, input int r_delay,
                           output logic [31:0] data);
    logic [1:0] resp;
    fork
      send_ar(address, ar_delay);
      take_r(r_delay, data, resp);
    join
    check_equal($sformatf("RRESP of the read of 0x%02h", address), 32'(resp),
                unmapped(address) ? 32'(SLVERR) : 32'(OKAY));
    if (r_edge <= ar_edge) begin
      fail($sformatf("R of the read of 0x%02h came before its AR", address));
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    axil_write(address, data, 4'hF, 0, 0, 0);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] want);
    logic [31:0] data;
    axil_read(address, 0, 0, data);
    check_equal($sformatf("register 0x%02h", address), data, want);
  endtask

  task automatic expect_image(input logic [7:0] address);
    expect_reg(address, image[address[7:2]]);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #0.1;
  endtask

  // ------------------------------------------------------------------
  // Access window
  // ------------------------------------------------------------------

  // Reference of the specification: the readies are low after an edge
  // that samples rst_n or cfg_rst_n low, while the core's internal reset
  // is active and one cycle after, and while the register file's own
  // reset lasts (two pipeline registers and its unit register).
  logic [2:0] cfg_reset_stages;
  logic       core_reset_prev = 1'b1;
  logic       blocked_prev = 1'b1;
  logic       cfg_rst_n_prev = 1'b0;
  logic       rst_n_prev = 1'b0;
  logic       monitors_on = 1'b0;
  logic       b_held = 1'b0;
  logic       r_held = 1'b0;
  logic [1:0] bresp_held;
  logic [33:0] r_payload_held;
  int         open_edge = 0;
  int         first_low_edge = 0;

  always @(posedge cfg_clk) begin
    logic blocked;
    cfg_reset_stages <= {cfg_reset_stages[1:0], cfg_rst_n};
    blocked = !rst_n || !cfg_rst_n || !cfg_reset_stages[2] || !unit_reset_n || core_reset_prev;
    if (monitors_on && blocked_prev && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("an AXI4-Lite ready is high inside a reset window");
    end
    if (monitors_on && !cfg_rst_n_prev && (s_axil_bvalid || s_axil_rvalid)) begin
      fail("BVALID or RVALID is high after an edge that sampled cfg_rst_n low");
    end
    if (blocked_prev && !blocked) begin
      open_edge = cfg_cycle;
    end
    if (rst_n_prev && !rst_n) begin
      first_low_edge = cfg_cycle;
    end
    if (monitors_on && core_in_reset !== !unit_reset_n) begin
      fail("core_in_reset differs from the units' internal reset");
    end
    if (monitors_on && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                   s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, status,
                                   events, start_pulse, discard_pulse, clear_pulse,
                                   core_in_reset, fit_start, warp_start, list_release,
                                   list_discard})) begin
      fail("a control output is unknown");
    end
    if (b_held && cfg_rst_n_prev && (!s_axil_bvalid || s_axil_bresp !== bresp_held)) begin
      fail("BVALID fell or BRESP changed before the B transfer");
    end
    if (r_held && cfg_rst_n_prev && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_payload_held)) begin
      fail("RVALID fell or the R payload changed before the R transfer");
    end
    b_held          = s_axil_bvalid && !s_axil_bready;
    bresp_held      = s_axil_bresp;
    r_held          = s_axil_rvalid && !s_axil_rready;
    r_payload_held  = {s_axil_rresp, s_axil_rdata};
    blocked_prev    = blocked;
    core_reset_prev = !unit_reset_n;
    cfg_rst_n_prev  = cfg_rst_n;
    rst_n_prev      = rst_n;
  end

  // ------------------------------------------------------------------
  // Pair store stub
  // ------------------------------------------------------------------

  logic       store_fill = 1'b0;
  logic [9:0] store_fill_count = '0;
  int         discard_latency = 1;
  logic [1:0] discard_delayed = '0;
  int         releases = 0;
  int         discards = 0;
  logic       fit_active = 1'b0;
  logic       warp_active = 1'b0;

  always @(posedge clk) begin
    logic drop;
    discard_delayed <= {discard_delayed[0], list_discard};
    drop = discard_latency == 1 ? list_discard : discard_delayed[0];
    if (!monitors_on) begin
      list_ready <= 1'b0;
      pair_count <= '0;
    end else if (list_discard) begin
      discards++;
      if (fit_active || warp_active) begin
        fail("list_discard while a frame runs");
      end
    end
    if (monitors_on && list_release) begin
      releases++;
    end
    if (!monitors_on || !unit_reset_n) begin
      list_ready <= 1'b0;
      pair_count <= '0;
    end else if (store_fill) begin
      list_ready <= 1'b1;
      pair_count <= store_fill_count;
    end else if (list_release || drop) begin
      list_ready <= 1'b0;
    end
  end

  task automatic store_list(input logic [9:0] count);
    @(posedge clk);
    #0.1;
    store_fill       = 1'b1;
    store_fill_count = count;
    @(posedge clk);
    #0.1;
    store_fill = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Fit engine stub
  // ------------------------------------------------------------------

  int          fit_latency = 20;
  int          fit_timer = 0;
  int          fit_starts = 0;
  int          fit_ends = 0;
  logic [31:0] frame_image [32];
  logic [9:0]  expected_pairs;

  always @(posedge clk) begin
    fit_done <= 1'b0;
    if (!monitors_on || !unit_reset_n) begin
      fit_active <= 1'b0;
    end else if (fit_start) begin
      fit_starts++;
      if (fit_active || warp_active) begin
        fail("fit_start while a frame is in its fit or warp");
      end
      if (!list_ready) begin
        fail("fit_start without a complete list");
      end
      fit_active <= 1'b1;
      fit_timer  <= fit_latency;
    end else if (fit_active) begin
      check_equal("fit_pairs", 32'(fit_pairs), 32'(expected_pairs));
      check_equal("fit_hypotheses", 32'(fit_hypotheses), 32'(frame_image[16][9:0]));
      check_equal("fit_threshold", 32'(fit_threshold), 32'(frame_image[16][23:16]));
      check_equal("fit_seed", fit_seed, frame_image[17] == '0 ? 32'd1 : frame_image[17]);
      check_equal("fit_collinear_min", 32'(fit_collinear_min), 32'(frame_image[18][15:0]));
      if (fit_timer == 0) begin
        fit_done   <= 1'b1;
        fit_active <= 1'b0;
        fit_ends++;
      end else begin
        fit_timer <= fit_timer - 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tile path stub
  // ------------------------------------------------------------------

  int warp_latency = 30;
  int warp_timer = 0;
  int warp_starts = 0;

  always @(posedge clk) begin
    warp_done <= 1'b0;
    if (monitors_on && list_release !== warp_start) begin
      fail("list_release and warp_start differ at the end of the fit");
    end
    if (!monitors_on || !unit_reset_n) begin
      warp_active <= 1'b0;
    end else if (warp_start) begin
      warp_starts++;
      if (warp_active || fit_active) begin
        fail("warp_start while the fit or a warp runs");
      end
      warp_active <= 1'b1;
      warp_timer  <= warp_latency;
    end else if (warp_active) begin
      check_equal("frame_width_tiles", 32'(frame_width_tiles), 32'(frame_image[8][12:5]));
      check_equal("frame_height_tiles", 32'(frame_height_tiles), 32'(frame_image[8][28:20]));
      check_equal("frame_stride", 32'(frame_stride), 32'(frame_image[9][15:6]));
      check_equal("frame_ref_luma", 32'(frame_ref_luma), 32'(frame_image[10][31:6]));
      check_equal("frame_ref_chroma", 32'(frame_ref_chroma), 32'(frame_image[11][31:6]));
      check_equal("frame_cur_luma", 32'(frame_cur_luma), 32'(frame_image[12][31:6]));
      check_equal("frame_cur_chroma", 32'(frame_cur_chroma), 32'(frame_image[13][31:6]));
      check_equal("frame_out_luma", 32'(frame_out_luma), 32'(frame_image[14][31:6]));
      check_equal("frame_out_chroma", 32'(frame_out_chroma), 32'(frame_image[15][31:6]));
      for (int i = 0; i < 4; i++) begin
        check_equal($sformatf("frame_curve %0d", i), frame_curve[4 * i +: 4], frame_image[20 + i]);
      end
      for (int i = 0; i < 8; i++) begin
        check_equal($sformatf("frame_words %0d", i), frame_words[i], fit_words[i]);
      end
      check_equal("frame_unblend_all", 32'(frame_unblend_all), 32'(fit_fail));
      if (warp_timer == 0) begin
        warp_done   <= 1'b1;
        warp_active <= 1'b0;
      end else begin
        warp_timer <= warp_timer - 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame helpers
  // ------------------------------------------------------------------

  // Copy of the registers that a START taken now must freeze
  task automatic freeze_frame();
    for (int i = 0; i < 32; i++) begin
      frame_image[i] = image[i];
    end
  endtask

  task automatic program_frame(input int variant);
    write_reg(FRAME_SIZE, 32'h0870_0F00 ^ 32'(variant) << 5);
    write_reg(STRIDE, 32'h0000_1E00 + 32'(variant) * 64);
    for (int i = 0; i < 6; i++) begin
      write_reg(REF_LUMA + 8'(4 * i), 32'h1000_0000 * (i + 1) + 32'(variant) * 32'h40 + 32'h3F);
    end
    write_reg(FIT_CONFIG, 32'h0018_0080 + 32'(variant));
    write_reg(SEED, 32'hACE1_0000 + 32'(variant));
    write_reg(COLLINEAR_MIN, 32'h0000_0100 + 32'(variant));
    for (int i = 0; i < 4; i++) begin
      write_reg(CURVE0 + 8'(4 * i), {8'(variant), 8'(16 * i + 3), 8'(16 * i + 2), 8'(16 * i + 1)});
    end
  endtask

  task automatic set_fit_result(input int variant, input logic fail_flag);
    for (int i = 0; i < 8; i++) begin
      fit_words[i] = 32'h0100_0000 * (i + 1) + 32'(variant) ^ (i[0] ? 32'hFF00_0000 : '0);
    end
    fit_fail    = fail_flag;
    fit_inliers = 10'(100 + variant);
    fit_solved  = 11'(200 + variant);
    fit_draws   = 12'(300 + variant);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    do begin
      wait_clk(10);
      axil_read(STATUS, 0, 0, data);
    end while (data[0]);
  endtask

  task automatic expect_results(input logic [9:0] pairs);
    for (int i = 0; i < 8; i++) begin
      expect_reg(H_A + 8'(4 * i), fit_words[i]);
    end
    expect_reg(PAIR_COUNT, 32'(pairs));
    expect_reg(FIT_INLIERS, 32'(fit_inliers));
    expect_reg(FIT_COUNTS, {4'd0, fit_draws, 5'd0, fit_solved});
  endtask

  // Whole frame: list, START, fit, warp, DONE
  task automatic run_frame(input int variant, input logic [9:0] pairs, input logic fail_flag);
    int starts;
    starts = fit_starts;
    program_frame(variant);
    set_fit_result(variant, fail_flag);
    unblended_count = 16'(1000 + variant);
    expected_pairs  = pairs;
    store_list(pairs);
    freeze_frame();
    write_reg(CTRL, 32'h1);
    wait_idle();
    check_equal("fit starts of one START", 32'(fit_starts - starts), 32'd1);
    expect_results(pairs);
    expect_reg(FIT_UNBLENDED, 32'(unblended_count));
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_reset_values();
    $display("test reset_values");
    for (int i = 0; i < REGISTERS; i++) begin
      if (i == 19) begin
        expect_reg(HW_CONFIG, HW_CONFIG_VALUE);
      end else begin
        expect_image(8'(4 * i));
      end
    end
    expect_reg(8'h84, 32'h0);
    expect_reg(8'hFC, 32'h0);
    check_equal("irq after reset", 32'(irq), 32'd0);
    check_equal("fit starts after reset", 32'(fit_starts), 32'd0);
  endtask

  task automatic test_access();
    $display("test access");

    // every field to ones, then read-only and unmapped writes
    for (int i = 1; i < REGISTERS; i++) begin
      if (i != 3) begin
        write_reg(8'(4 * i), 32'hFFFF_FFFF);
      end
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (i == 19) begin
        expect_reg(HW_CONFIG, HW_CONFIG_VALUE);
      end else if (i >= 2 && i <= 7 || i >= 24 && i < 32) begin
        expect_reg(8'(4 * i), 32'h0);
      end else begin
        expect_image(8'(4 * i));
      end
    end
    write_reg(EVENTS, 32'hFFFF_FFFF);
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(FIT_CONFIG, 32'h0);
    write_reg(8'h84, 32'h1234_5678);
    write_reg(8'hC0, 32'hFFFF_FFFF);
    expect_reg(8'h84, 32'h0);
    for (int i = 1; i < REGISTERS; i++) begin
      if (writable(i) != 0) begin
        expect_image(8'(4 * i));
      end
    end

    // random values in every writable register
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 1; i < REGISTERS; i++) begin
        if (writable(i) != 0) begin
          write_reg(8'(4 * i), $urandom);
        end
      end
      for (int i = 1; i < REGISTERS; i++) begin
        if (writable(i) != 0) begin
          expect_image(8'(4 * i));
        end
      end
    end
    write_reg(IRQ_MASK, 32'h0);
  endtask

  task automatic test_strobes();
    $display("test strobes");
    for (int strb = 0; strb < 16; strb++) begin
      write_reg(SEED, 32'h1122_3344);
      axil_write(SEED, 32'hAABB_CCDD, 4'(strb), 0, 0, 0);
      expect_image(SEED);
      axil_write(FRAME_SIZE, $urandom, 4'(strb), 0, 0, 0);
      expect_image(FRAME_SIZE);
      axil_write(CURVE2, $urandom, 4'(strb), 0, 0, 0);
      expect_image(CURVE2);

      // MASK set and cleared with its byte copied onto every lane
      write_reg(IRQ_MASK, 32'h0);
      axil_write(IRQ_MASK, 32'hFFFF_FFFF, 4'(strb), 0, 0, 0);
      expect_image(IRQ_MASK);
      write_reg(IRQ_MASK, 32'h1);
      axil_write(IRQ_MASK, 32'hFEFE_FEFE, 4'(strb), 0, 0, 0);
      expect_image(IRQ_MASK);
    end
    write_reg(IRQ_MASK, 32'h0);

    // START and DISCARD need byte 0
    store_list(10'd5);
    axil_write(CTRL, 32'hFFFF_FF03, 4'b1110, 0, 0, 0);
    wait_clk(20);
    check_equal("fit starts of CTRL without byte 0", 32'(fit_starts), 32'd0);
    check_equal("discards of CTRL without byte 0", 32'(discards), 32'd0);
    expect_reg(STATUS, LIST_READY);
  endtask

  task automatic test_handshakes();
    logic [31:0] data;
    $display("test handshakes");
    for (int i = 0; i < 40; i++) begin
      int aw_delay = $urandom_range(0, 3);
      int w_delay  = $urandom_range(0, 3);
      int b_delay  = $urandom_range(0, 3);
      logic [7:0] address = 8'(4 * $urandom_range(20, 23));
      axil_write(address, $urandom, 4'hF, aw_delay, w_delay, b_delay);
      axil_read(address, $urandom_range(0, 2), $urandom_range(0, 3), data);
      check_equal("read after write", data, image[address[7:2]]);
    end
  endtask

  task automatic test_collisions();
    logic [31:0] old_value;
    logic [31:0] data;
    $display("test collisions");

    // read and write of one register taken on the same edge
    old_value = image[17];
    fork
      axil_write(SEED, 32'h5EED_0001, 4'hF, 0, 0, 0);
      axil_read(SEED, 0, 0, data);
    join
    if (ar_edge != aw_edge || ar_edge != w_edge) begin
      fail("the read and the write were not taken on one edge");
    end
    check_equal("read taken with the write", data, old_value);
    expect_image(SEED);

    // read taken in the cycle after the response is raised
    fork
      axil_write(SEED, 32'h5EED_0002, 4'hF, 0, 0, 3);
      begin
        @(posedge s_axil_bvalid);
        #0.1;
        axil_read(SEED, 0, 0, data);
      end
    join
    check_equal("read taken after BVALID", data, 32'h5EED_0002);

    // read taken between the W and a late AW
    old_value = image[20];
    fork
      axil_write(CURVE0, 32'hC0DE_0003, 4'hF, 4, 0, 0);
      axil_read(CURVE0, 1, 0, data);
    join
    check_equal("read taken between W and AW", data, old_value);
    expect_image(CURVE0);
  endtask

  task automatic test_frame();
    $display("test frame");
    write_reg(IRQ_ENABLE, 32'h0);
    run_frame(1, 10'd512, 1'b0);
    expect_reg(EVENTS, DONE);
    expect_reg(STATUS, 32'h0);
    check_equal("releases after one frame", 32'(releases), 32'd1);
    write_reg(EVENTS, DONE);
    expect_reg(EVENTS, 32'h0);

    // failed fit, and a SEED of 0
    program_frame(2);
    write_reg(SEED, 32'h0);
    set_fit_result(2, 1'b1);
    expected_pairs = 10'd3;
    store_list(10'd3);
    freeze_frame();
    write_reg(CTRL, 32'h1);
    wait_idle();
    expect_reg(EVENTS, DONE | FIT_FAIL);
    expect_results(10'd3);
    write_reg(EVENTS, DONE | FIT_FAIL);

    // register writes during the frame leave the copy as it was
    program_frame(3);
    set_fit_result(3, 1'b0);
    expected_pairs = 10'd77;
    store_list(10'd77);
    freeze_frame();
    fit_latency  = 200;
    warp_latency = 200;
    write_reg(CTRL, 32'h1);
    program_frame(4);
    write_reg(SEED, 32'h0);
    wait (warp_active);
    cfg_wait(1);
    expect_reg(STATUS, BUSY);
    expect_reg(EVENTS, 32'h0);
    wait_idle();
    fit_latency  = 20;
    warp_latency = 30;
    expect_reg(EVENTS, DONE);
    write_reg(EVENTS, DONE);
    expect_image(CURVE0);
  endtask

  task automatic test_start_once();
    int starts;
    int discarded;
    $display("test start_once");
    starts    = fit_starts;
    discarded = discards;
    set_fit_result(5, 1'b0);
    expected_pairs = 10'd40;
    store_list(10'd40);
    freeze_frame();
    fit_latency  = 100;
    warp_latency = 100;
    write_reg(CTRL, 32'h1);
    expect_reg(STATUS, BUSY | LIST_READY);
    write_reg(CTRL, 32'h1);
    expect_reg(EVENTS, START_IGNORED);
    wait_clk(60);
    write_reg(CTRL, 32'h1);
    write_reg(CTRL, 32'h3);
    wait_idle();
    wait_clk(50);
    check_equal("fit starts of four STARTs during one frame", 32'(fit_starts - starts), 32'd1);
    check_equal("discards during the frame", 32'(discards - discarded), 32'd0);
    expect_reg(EVENTS, START_IGNORED | DONE);
    expect_reg(STATUS, 32'h0);
    write_reg(EVENTS, START_IGNORED | DONE);
    fit_latency  = 20;
    warp_latency = 30;
  endtask

  task automatic test_waiting_and_discard();
    int starts;
    int discarded;
    $display("test waiting_and_discard");

    // START with no list waits for one
    starts = fit_starts;
    set_fit_result(6, 1'b0);
    freeze_frame();
    write_reg(CTRL, 32'h1);
    expect_reg(STATUS, BUSY | WAITING);
    wait_clk(40);
    check_equal("fit starts without a list", 32'(fit_starts - starts), 32'd0);
    expected_pairs = 10'd9;
    store_list(10'd9);
    wait_idle();
    check_equal("fit starts once the list is in", 32'(fit_starts - starts), 32'd1);
    write_reg(EVENTS, DONE);

    // DISCARD while idle drops the list, DISCARD while busy does nothing
    store_list(10'd11);
    expect_reg(STATUS, LIST_READY);
    discarded = discards;
    write_reg(CTRL, 32'h2);
    wait_clk(10);
    check_equal("discards while idle", 32'(discards - discarded), 32'd1);
    expect_reg(STATUS, 32'h0);
    freeze_frame();
    write_reg(CTRL, 32'h1);
    write_reg(CTRL, 32'h2);
    store_list(10'd12);
    expected_pairs = 10'd12;
    wait_idle();
    check_equal("discards while busy", 32'(discards - discarded), 32'd1);
    write_reg(EVENTS, DONE);

    // START and DISCARD together drop the old list, then wait for a new
    // one, with the store taking one and then two edges to drop it
    for (int latency = 1; latency <= 2; latency++) begin
      discard_latency = latency;
      starts = fit_starts;
      store_list(10'd13);
      freeze_frame();
      write_reg(CTRL, 32'h3);
      wait_clk(20);
      check_equal("fit starts after START with DISCARD", 32'(fit_starts - starts), 32'd0);
      expect_reg(STATUS, BUSY | WAITING);
      expected_pairs = 10'd14;
      store_list(10'd14);
      wait_idle();
      check_equal("fit starts with the new list", 32'(fit_starts - starts), 32'd1);
      expect_reg(PAIR_COUNT, 32'd14);
      write_reg(EVENTS, DONE);
    end
    discard_latency = 1;
  endtask

  task automatic pulse_event(input int which);
    case (which)
      3: read_error_event = 1'b1;
      4: write_error_event = 1'b1;
      5: overflow_event = 1'b1;
      default: ;
    endcase
    @(posedge clk);
    #0.1;
    read_error_event  = 1'b0;
    write_error_event = 1'b0;
    overflow_event    = 1'b0;
  endtask

  task automatic test_events();
    logic [31:0] data;
    $display("test events");
    pulse_event(3);
    pulse_event(4);
    pulse_event(5);
    expect_reg(EVENTS, READ_ERROR | WRITE_ERROR | LIST_OVERFLOW);
    write_reg(EVENTS, READ_ERROR);
    expect_reg(EVENTS, WRITE_ERROR | LIST_OVERFLOW);
    axil_write(EVENTS, 32'hFF, 4'b1110, 0, 0, 0);
    expect_reg(EVENTS, WRITE_ERROR | LIST_OVERFLOW);
    write_reg(EVENTS, 32'hFFFF_FFFF);
    expect_reg(EVENTS, 32'h0);

    // a held R keeps the value of its read
    fork
      axil_read(EVENTS, 0, 6, data);
      begin
        cfg_wait(3);
        pulse_event(5);
      end
    join
    check_equal("EVENTS held in R", data, 32'h0);
    expect_reg(EVENTS, LIST_OVERFLOW);
    write_reg(EVENTS, LIST_OVERFLOW);

    // a set one cycle before the clear is cleared, a set in the cycle
    // that takes the clear and one cycle after it stay
    for (int offset = -1; offset <= 1; offset++) begin
      fork
        axil_write(EVENTS, READ_ERROR, 4'hF, 0, 0, 0);
        begin
          if (offset < 0) begin
            @(negedge s_axil_wready);
            #1.1;
          end else begin
            @(posedge clear_pulse);
            #(0.1 + offset);
          end
          read_error_event = 1'b1;
          #1.0;
          read_error_event = 1'b0;
        end
      join
      expect_reg(EVENTS, offset < 0 ? 32'h0 : READ_ERROR);
      write_reg(EVENTS, READ_ERROR);
      expect_reg(EVENTS, 32'h0);
    end
  endtask

  // Time of the last irq rise
  realtime irq_rise_time = 0.0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  task automatic test_irq();
    realtime written;
    int      mask_delay;
    int      enable_delay;
    $display("test irq");
    write_reg(IRQ_ENABLE, 32'h3F);
    wait_clk(4);
    check_equal("irq with no event", 32'(irq), 32'd0);
    pulse_event(4);
    wait_clk(3);
    check_equal("irq with WRITE_ERROR enabled", 32'(irq), 32'd1);
    write_reg(IRQ_ENABLE, ~WRITE_ERROR);
    wait_clk(3);
    check_equal("irq with WRITE_ERROR masked", 32'(irq), 32'd0);
    write_reg(IRQ_ENABLE, WRITE_ERROR);
    wait_clk(3);
    check_equal("irq with only WRITE_ERROR enabled", 32'(irq), 32'd1);
    write_reg(EVENTS, WRITE_ERROR);
    wait_clk(3);
    check_equal("irq after the clear", 32'(irq), 32'd0);
    write_reg(IRQ_ENABLE, DONE);
    run_frame(7, 10'd20, 1'b0);
    check_equal("irq after DONE", 32'(irq), 32'd1);
    write_reg(EVENTS, DONE);
    wait_clk(3);
    check_equal("irq after DONE is cleared", 32'(irq), 32'd0);

    // MASK holds irq low and keeps the events and enables
    write_reg(IRQ_ENABLE, WRITE_ERROR);
    write_reg(IRQ_MASK, 32'h1);
    pulse_event(4);
    for (int i = 0; i < 20; i++) begin
      wait_clk(1);
      check_equal($sformatf("irq %0d cycles into MASK", i + 1), 32'(irq), 32'd0);
    end
    expect_reg(EVENTS, WRITE_ERROR);
    expect_reg(IRQ_ENABLE, WRITE_ERROR);
    axil_write(IRQ_MASK, 32'h0, 4'b1110, 0, 0, 0);
    wait_clk(3);
    check_equal("irq after a MASK write without byte 0", 32'(irq), 32'd0);
    cfg_wait(1);
    written = $realtime;
    write_reg(IRQ_MASK, 32'h0);
    wait_clk(3);
    check_equal("irq after MASK is cleared", 32'(irq), 32'd1);
    mask_delay = int'((irq_rise_time - written) * 1000.0);
    write_reg(IRQ_MASK, 32'h1);
    wait_clk(3);
    check_equal("irq after MASK is set again", 32'(irq), 32'd0);

    // irq follows MASK by the delay of the enables
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(IRQ_MASK, 32'h0);
    wait_clk(3);
    check_equal("irq with MASK and the enables clear", 32'(irq), 32'd0);
    cfg_wait(1);
    written = $realtime;
    write_reg(IRQ_ENABLE, WRITE_ERROR);
    wait_clk(3);
    check_equal("irq after WRITE_ERROR is enabled again", 32'(irq), 32'd1);
    enable_delay = int'((irq_rise_time - written) * 1000.0);
    if (mask_delay != enable_delay) begin
      fail($sformatf("irq rose %0d ps after a MASK write began, %0d ps after an IRQ_ENABLE write",
                     mask_delay, enable_delay));
    end
    write_reg(EVENTS, WRITE_ERROR);
    wait_clk(3);
    check_equal("irq after WRITE_ERROR is cleared", 32'(irq), 32'd0);

    // a core reset keeps MASK
    write_reg(IRQ_MASK, 32'h1);
    cfg_wait(1);
    rst_n = 1'b0;
    #8;
    rst_n = 1'b1;
    expect_reg(IRQ_MASK, 32'h1);
    write_reg(IRQ_MASK, 32'h0);
  endtask

  // Core reset of the minimum width in mid-frame, with an AW taken and
  // its W held back, a read response owed, and accesses waiting
  task automatic test_core_reset(input int phase);
    logic [31:0] data;
    logic [1:0]  resp;
    int          starts;
    int          warps;
    $display("test core_reset phase %0d", phase);
    write_reg(IRQ_ENABLE, 32'h3F);
    set_fit_result(8, 1'b0);
    expected_pairs = 10'd30;
    store_list(10'd30);
    freeze_frame();
    fit_latency = 400;
    warps = warp_starts;
    write_reg(CTRL, 32'h1);
    pulse_event(3);
    wait_clk(4);
    check_equal("irq before the core reset", 32'(irq), 32'd1);

    fork
      send_ar(SEED, 0);
      send_aw(CURVE2, 0);
    join
    cfg_wait(1);
    #(phase);
    rst_n = 1'b0;
    fork
      begin
        #8;
        rst_n = 1'b1;
      end
      begin
        take_r(3, data, resp);
        check_equal("owed read data", data, image[17]);
        check_equal("owed read response", 32'(resp), 32'(OKAY));
        send_ar(SEED, 0);
      end
      begin
        cfg_wait(1);
        send_w(32'h0F0F_F0F0, 4'hF, 0);
      end
    join
    check_equal("W edge after the core reset", 32'(w_edge), 32'(open_edge + 1));
    check_equal("AR edge after the core reset", 32'(ar_edge), 32'(open_edge + 1));
    take_b(0, resp);
    check_equal("response of the held write", 32'(resp), 32'(OKAY));
    take_r(0, data, resp);
    check_equal("read after the core reset", data, image[17]);
    image_write(CURVE2, 32'h0F0F_F0F0, 4'hF);

    // the frame is gone, the core side is clear, the file is kept
    fit_latency = 20;
    wait_clk(40);
    check_equal("irq after the core reset", 32'(irq), 32'd0);
    check_equal("warps of the aborted frame", 32'(warp_starts - warps), 32'd0);
    expect_reg(STATUS, 32'h0);
    expect_reg(EVENTS, 32'h0);
    expect_reg(H_A, 32'h0);
    expect_reg(PAIR_COUNT, 32'h0);
    expect_reg(FIT_INLIERS, 32'h0);
    expect_reg(FIT_UNBLENDED, 32'h0);
    for (int i = 0; i < REGISTERS; i++) begin
      if (writable(i) != 0) begin
        expect_image(8'(4 * i));
      end
    end

    // a START taken on the edge that first samples rst_n low starts no
    // frame, before or after the reset
    starts = fit_starts;
    @(posedge cfg_clk);
    fork
      send_aw(CTRL, 0);
      send_w(32'h1, 4'hF, 0);
      begin
        #(0.1 + phase);
        rst_n = 1'b0;
        #8;
        rst_n = 1'b1;
      end
    join
    check_equal("AW edge of the START", 32'(aw_edge), 32'(first_low_edge));
    check_equal("W edge of the START", 32'(w_edge), 32'(first_low_edge));
    take_b(0, resp);
    check_equal("response of the START at the reset edge", 32'(resp), 32'(OKAY));
    wait_clk(20);
    store_list(10'd31);
    wait_clk(60);
    check_equal("fit starts of a START at the reset edge", 32'(fit_starts - starts), 32'd0);
    expect_reg(STATUS, LIST_READY);
    write_reg(CTRL, 32'h2);
    wait_clk(4);
    expect_reg(STATUS, 32'h0);

    // a whole frame after the reset
    write_reg(IRQ_ENABLE, 32'h0);
    run_frame(9, 10'd64, 1'b0);
    write_reg(EVENTS, DONE);
  endtask

  // Register-domain reset of the minimum width in mid-frame, after a
  // curve write and with MASK set, with an AW taken and its W never sent
  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          starts;
    int          warps;
    int          reset_edge;
    $display("test cfg_reset");
    write_reg(IRQ_ENABLE, DONE);
    program_frame(10);
    set_fit_result(10, 1'b0);
    expected_pairs = 10'd50;
    store_list(10'd50);
    freeze_frame();
    fit_latency = 300;
    starts = fit_starts;
    warps  = warp_starts;
    write_reg(CTRL, 32'h1);
    write_reg(CURVE0, 32'hDEAD_BEEF);
    write_reg(IRQ_MASK, 32'h1);
    send_aw(CURVE1, 0);

    cfg_wait(1);
    cfg_rst_n = 1'b0;
    cfg_wait(4);
    cfg_rst_n = 1'b1;
    image_reset();
    @(posedge cfg_clk);
    reset_edge = cfg_cycle;
    #0.1;
    fork
      send_aw(SEED, 0);
      send_w(32'h0000_1234, 4'hF, 0);
      send_ar(FRAME_SIZE, 0);
    join
    check_equal("AW edge after the register reset", 32'(aw_edge), 32'(open_edge + 1));
    check_equal("AW edge from the release of cfg_rst_n", 32'(aw_edge - reset_edge), 32'd4);
    check_equal("W edge after the register reset", 32'(w_edge), 32'(open_edge + 1));
    check_equal("AR edge after the register reset", 32'(ar_edge), 32'(open_edge + 1));
    take_b(0, resp);
    check_equal("response after the register reset", 32'(resp), 32'(OKAY));
    image_write(SEED, 32'h0000_1234, 4'hF);
    take_r(0, data, resp);
    check_equal("FRAME_SIZE after the register reset", data, 32'h0);

    // defaults are back, the frame ends on its copy with its events
    for (int i = 0; i < REGISTERS; i++) begin
      if (writable(i) != 0) begin
        expect_image(8'(4 * i));
      end
    end
    check_equal("irq with IRQ_ENABLE back at 0", 32'(irq), 32'd0);
    wait_idle();
    fit_latency = 20;
    check_equal("fit starts of the frame across the register reset", 32'(fit_starts - starts), 32'd1);
    check_equal("warps of the frame across the register reset", 32'(warp_starts - warps), 32'd1);
    expect_reg(EVENTS, DONE);
    expect_results(10'd50);
    write_reg(IRQ_ENABLE, DONE);
    wait_clk(3);
    check_equal("irq of the kept DONE", 32'(irq), 32'd1);
    write_reg(EVENTS, DONE);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // outputs are judged once the reset has reached every register
    image_reset();
    cfg_wait(4);
    monitors_on = 1'b1;
    cfg_wait(6);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_wait(8);

    test_reset_values();
    test_access();
    test_strobes();
    test_handshakes();
    test_collisions();
    test_frame();
    test_start_once();
    test_waiting_and_discard();
    test_events();
    test_irq();
    test_core_reset(0);
    test_core_reset(1);
    test_cfg_reset();

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: watchdog at %t", $realtime);
  end

endmodule
