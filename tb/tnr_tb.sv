// ----------------------------------------------------------------------
// tnr_tb.sv: self-checking top-level testbench of tnr
// ----------------------------------------------------------------------

module tnr_tb;

  import tnr_tb_pkg::*;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] IRQ_ENABLE    = 8'h04;
  localparam logic [7:0] STATUS        = 8'h08;
  localparam logic [7:0] EVENTS        = 8'h0c;
  localparam logic [7:0] PAIR_COUNT    = 8'h10;
  localparam logic [7:0] FIT_INLIERS   = 8'h14;
  localparam logic [7:0] FIT_COUNTS    = 8'h18;
  localparam logic [7:0] FIT_UNBLENDED = 8'h1c;
  localparam logic [7:0] FRAME_SIZE    = 8'h20;
  localparam logic [7:0] STRIDE        = 8'h24;
  localparam logic [7:0] REF_LUMA      = 8'h28;
  localparam logic [7:0] FIT_CONFIG    = 8'h40;
  localparam logic [7:0] SEED          = 8'h44;
  localparam logic [7:0] COLLINEAR_MIN = 8'h48;
  localparam logic [7:0] HW_CONFIG     = 8'h4c;
  localparam logic [7:0] CURVE0        = 8'h50;
  localparam logic [7:0] H_A           = 8'h60;

  localparam logic [31:0] START   = 32'h1;
  localparam logic [31:0] DISCARD = 32'h2;

  localparam int BUSY       = 0;
  localparam int WAITING    = 1;
  localparam int LIST_READY = 2;

  localparam int DONE          = 0;
  localparam int FIT_FAIL      = 1;
  localparam int START_IGNORED = 2;
  localparam int READ_ERROR    = 3;
  localparam int WRITE_ERROR   = 4;
  localparam int LIST_OVERFLOW = 5;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  localparam int LUMA_SAMPLES   = 256 * 128;
  localparam int CHROMA_SAMPLES = 256 * 64;

  // Register names, reset values and writable bits, by word offset
  localparam int REGISTERS = 33;

  string       register_name  [REGISTERS];
  logic [31:0] register_reset [REGISTERS];
  logic [31:0] register_mask  [REGISTERS];
  bit          register_rw    [REGISTERS];

  initial begin
    register_name = '{"CTRL", "IRQ_ENABLE", "STATUS", "EVENTS", "PAIR_COUNT", "FIT_INLIERS",
                      "FIT_COUNTS", "FIT_UNBLENDED", "FRAME_SIZE", "STRIDE", "REF_LUMA", "REF_CHROMA",
                      "CUR_LUMA", "CUR_CHROMA", "OUT_LUMA", "OUT_CHROMA", "FIT_CONFIG", "SEED",
                      "COLLINEAR_MIN", "HW_CONFIG", "CURVE0", "CURVE1", "CURVE2", "CURVE3",
                      "H_A", "H_B", "H_C", "H_D", "H_E", "H_F", "H_G", "H_H", "IRQ_MASK"};
    for (int i = 0; i < REGISTERS; i++) begin
      register_reset[i] = 32'h0;
      register_mask[i]  = 32'h0;
      register_rw[i]    = 1'b0;
    end
    register_mask[1]  = 32'h0000_003f;
    register_mask[8]  = 32'h1ff0_1fe0;
    register_mask[9]  = 32'h0000_ffc0;
    for (int i = 10; i < 16; i++) begin
      register_mask[i] = 32'hffff_ffc0;
    end
    register_mask[16] = 32'h00ff_03ff;
    register_mask[17] = 32'hffff_ffff;
    register_mask[18] = 32'h0000_ffff;
    for (int i = 20; i < 24; i++) begin
      register_mask[i] = 32'hffff_ffff;
    end
    register_mask[32] = 32'h0000_0001;
    for (int i = 0; i < REGISTERS; i++) begin
      register_rw[i] = register_mask[i] != 32'h0;
    end
    register_reset[16] = 32'h0010_0100;
    register_reset[17] = 32'h0000_0001;
    register_reset[18] = 32'h0000_0040;
    register_reset[20] = 32'h5060_7080;
    register_reset[21] = 32'h1020_3040;
  end

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  // cfg_clk toggles on every rising edge of clk, so its rising edges fall
  // on the rising edges of clk where cycle is even.
  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   cfg_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   cfg_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    skew = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic [31:0]  m_axi_rd_araddr;
  logic [7:0]   m_axi_rd_arlen;
  logic         m_axi_rd_arvalid;
  logic         m_axi_rd_arready;
  logic [127:0] m_axi_rd_rdata;
  logic [1:0]   m_axi_rd_rresp;
  logic         m_axi_rd_rlast;
  logic         m_axi_rd_rvalid;
  logic         m_axi_rd_rready;
  logic [31:0]  m_axi_wr_awaddr;
  logic [7:0]   m_axi_wr_awlen;
  logic         m_axi_wr_awvalid;
  logic         m_axi_wr_awready;
  logic [127:0] m_axi_wr_wdata;
  logic         m_axi_wr_wlast;
  logic         m_axi_wr_wvalid;
  logic         m_axi_wr_wready;
  logic [1:0]   m_axi_wr_bresp;
  logic         m_axi_wr_bvalid;
  logic         m_axi_wr_bready;
  logic         corr_valid;
  logic         corr_ready;
  logic [63:0]  corr_data;
  logic         corr_last;
  logic         corr_empty;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  tnr dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (m_axi_rd_arready),
    .m_axi_rd_rdata   (m_axi_rd_rdata),
    .m_axi_rd_rresp   (m_axi_rd_rresp),
    .m_axi_rd_rlast   (m_axi_rd_rlast),
    .m_axi_rd_rvalid  (m_axi_rd_rvalid),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (m_axi_wr_awready),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (m_axi_wr_wready),
    .m_axi_wr_bresp   (m_axi_wr_bresp),
    .m_axi_wr_bvalid  (m_axi_wr_bvalid),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .corr_valid       (corr_valid),
    .corr_ready       (corr_ready),
    .corr_data        (corr_data),
    .corr_last        (corr_last),
    .corr_empty       (corr_empty),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Memory, link and register master
  // ====================================================================

  tnr_tb_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .araddr  (m_axi_rd_araddr),
    .arlen   (m_axi_rd_arlen),
    .arvalid (m_axi_rd_arvalid),
    .arready (m_axi_rd_arready),
    .rdata   (m_axi_rd_rdata),
    .rresp   (m_axi_rd_rresp),
    .rlast   (m_axi_rd_rlast),
    .rvalid  (m_axi_rd_rvalid),
    .rready  (m_axi_rd_rready),
    .awaddr  (m_axi_wr_awaddr),
    .awlen   (m_axi_wr_awlen),
    .awvalid (m_axi_wr_awvalid),
    .awready (m_axi_wr_awready),
    .wdata   (m_axi_wr_wdata),
    .wlast   (m_axi_wr_wlast),
    .wvalid  (m_axi_wr_wvalid),
    .wready  (m_axi_wr_wready),
    .bresp   (m_axi_wr_bresp),
    .bvalid  (m_axi_wr_bvalid),
    .bready  (m_axi_wr_bready)
  );

  tnr_tb_link link (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready),
    .corr_data  (corr_data),
    .corr_last  (corr_last),
    .corr_empty (corr_empty)
  );

  tnr_tb_lite lite (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cycle          (cycle),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // ====================================================================
  // Protocol checks
  // ====================================================================

  tnr_tb_handshake #(.NAME("AR"), .WIDTH(40), .BLOCK_VALID(1)) check_ar (
    .clk(clk), .reset_n(rst_n), .valid(m_axi_rd_arvalid), .ready(m_axi_rd_arready),
    .payload({m_axi_rd_araddr, m_axi_rd_arlen}));

  tnr_tb_handshake #(.NAME("R"), .WIDTH(131), .BLOCK_READY(1)) check_r (
    .clk(clk), .reset_n(rst_n), .valid(m_axi_rd_rvalid), .ready(m_axi_rd_rready),
    .payload({m_axi_rd_rdata, m_axi_rd_rresp, m_axi_rd_rlast}));

  tnr_tb_handshake #(.NAME("AW"), .WIDTH(40), .BLOCK_VALID(1)) check_aw (
    .clk(clk), .reset_n(rst_n), .valid(m_axi_wr_awvalid), .ready(m_axi_wr_awready),
    .payload({m_axi_wr_awaddr, m_axi_wr_awlen}));

  tnr_tb_handshake #(.NAME("W"), .WIDTH(129), .BLOCK_VALID(1)) check_w (
    .clk(clk), .reset_n(rst_n), .valid(m_axi_wr_wvalid), .ready(m_axi_wr_wready),
    .payload({m_axi_wr_wdata, m_axi_wr_wlast}));

  tnr_tb_handshake #(.NAME("B"), .WIDTH(2), .BLOCK_READY(1)) check_b (
    .clk(clk), .reset_n(rst_n), .valid(m_axi_wr_bvalid), .ready(m_axi_wr_bready),
    .payload(m_axi_wr_bresp));

  tnr_tb_handshake #(.NAME("link"), .WIDTH(66), .BLOCK_READY(1), .READY_TAIL(1)) check_link (
    .clk(clk), .reset_n(rst_n), .valid(corr_valid), .ready(corr_ready),
    .payload({corr_data, corr_last, corr_empty}));

  tnr_tb_handshake #(.NAME("AXI4-Lite AW"), .WIDTH(8), .BLOCK_READY(1)) check_lite_aw (
    .clk(cfg_clk), .reset_n(cfg_rst_n), .valid(s_axil_awvalid), .ready(s_axil_awready),
    .payload(s_axil_awaddr));

  tnr_tb_handshake #(.NAME("AXI4-Lite W"), .WIDTH(36), .BLOCK_READY(1)) check_lite_w (
    .clk(cfg_clk), .reset_n(cfg_rst_n), .valid(s_axil_wvalid), .ready(s_axil_wready),
    .payload({s_axil_wdata, s_axil_wstrb}));

  tnr_tb_handshake #(.NAME("AXI4-Lite B"), .WIDTH(2), .BLOCK_VALID(1)) check_lite_b (
    .clk(cfg_clk), .reset_n(cfg_rst_n), .valid(s_axil_bvalid), .ready(s_axil_bready),
    .payload(s_axil_bresp));

  tnr_tb_handshake #(.NAME("AXI4-Lite AR"), .WIDTH(8), .BLOCK_READY(1)) check_lite_ar (
    .clk(cfg_clk), .reset_n(cfg_rst_n), .valid(s_axil_arvalid), .ready(s_axil_arready),
    .payload(s_axil_araddr));

  tnr_tb_handshake #(.NAME("AXI4-Lite R"), .WIDTH(34), .BLOCK_VALID(1)) check_lite_r (
    .clk(cfg_clk), .reset_n(cfg_rst_n), .valid(s_axil_rvalid), .ready(s_axil_rready),
    .payload({s_axil_rdata, s_axil_rresp}));

  // No AXI4-Lite request is taken at a cfg_clk edge after one at which
  // rst_n was low, nor within three clk edges after the last low sample.
  // The edge that first samples rst_n low may still take one.
  logic [3:0] core_reset_history = 4'b0000;
  bit         core_reset_seen = 1'b0;

  always @(posedge clk) begin
    core_reset_history <= {core_reset_history[2:0], rst_n !== 1'b1};
    if (rst_n !== 1'b1) core_reset_seen <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (core_reset_seen && core_reset_history[3:1] != 3'b000) begin
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) fail("AXI4-Lite AW taken while the core is in reset");
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) fail("AXI4-Lite W taken while the core is in reset");
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) fail("AXI4-Lite AR taken while the core is in reset");
    end
  end

  // The interrupt is known once the core has left reset.
  always @(posedge clk) begin
    if (core_reset_seen && core_reset_history == 4'b0000 && rst_n === 1'b1 && $isunknown(irq)) begin
      fail("irq is unknown");
    end
  end

  // ====================================================================
  // Case data
  // ====================================================================

  localparam logic [31:0] NO_WORD   = 32'hdead_beef;
  localparam logic [15:0] UNWRITTEN = 16'hdead;

  logic [31:0] case_word [32];
  string       case_name = "";
  string       case_folder = "";
  logic [15:0] expected_luma [LUMA_SAMPLES];
  logic [15:0] expected_chroma [CHROMA_SAMPLES];
  longint      start_cycle = -1;
  longint      done_cycle = -1;

  // ====================================================================
  // Register access
  // ====================================================================

  // The simulator copies a task's body into every place that calls it, so
  // register accesses and the case steps below each run in one process
  // that the tasks hand their work to.
  typedef enum int {REGISTER_IDLE, REGISTER_WRITE, REGISTER_READ, REGISTER_EXPECT} register_step_t;

  register_step_t register_step = REGISTER_IDLE;
  logic [7:0]     register_address = '0;
  logic [31:0]    register_value = '0;
  logic [31:0]    register_bits = '0;
  logic [3:0]     register_strobe = '0;
  logic [31:0]    register_data = '0;
  logic [1:0]     register_response = '0;

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    register_address = address;
    register_value   = data;
    register_strobe  = strobe;
    register_step    = REGISTER_WRITE;
    wait (register_step == REGISTER_IDLE);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    register_address = address;
    register_step    = REGISTER_READ;
    wait (register_step == REGISTER_IDLE);
    data = register_data;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    register_address = address;
    register_value   = expected;
    register_bits    = mask;
    register_step    = REGISTER_EXPECT;
    wait (register_step == REGISTER_IDLE);
  endtask

  initial forever begin
    wait (register_step != REGISTER_IDLE);
    if (register_step == REGISTER_WRITE) begin
      lite.write(register_address, register_value, register_response, register_strobe);
      if (register_response !== OKAY) begin
        fail($sformatf("write of %h to %s answered %b",
                       register_value, register_name[register_address[7:2]], register_response));
      end
    end else begin
      lite.read(register_address, register_data, register_response);
      if (register_response !== OKAY) begin
        fail($sformatf("read of %s answered %b", register_name[register_address[7:2]], register_response));
      end else if (register_step == REGISTER_EXPECT
                   && (register_data & register_bits) !== (register_value & register_bits)) begin
        fail($sformatf("%s reads %h, expected %h (bits %h) [case %s]",
                       register_name[register_address[7:2]], register_data, register_value,
                       register_bits, case_name));
      end
    end
    register_step = REGISTER_IDLE;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // irq follows the events within a few clk cycles of the response.
  task automatic expect_irq(logic level, string what);
    wait_cycles(8);
    if (irq !== level) fail($sformatf("irq is %b %s, expected %b", irq, what, level));
  endtask

  task automatic wait_status(int bit_index, logic level, int limit, string what);
    logic [31:0] status;
    longint deadline = cycle + limit;
    do begin
      reg_read(STATUS, status);
    end while (status[bit_index] !== level && cycle < deadline);
    if (status[bit_index] !== level) fail($sformatf("STATUS bit %0d not %b %s", bit_index, level, what));
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  function automatic int width();
    return int'(case_word[0]);
  endfunction

  function automatic int height();
    return int'(case_word[1]);
  endfunction

  function automatic void read_case_words(string name, output logic [31:0] words [32]);
    for (int i = 0; i < 32; i++) begin
      words[i] = NO_WORD;
    end
    $readmemh({"tests/cases/", name, "/case.hex"}, words);
    if (words[31] === NO_WORD) begin
      fail({"tests/cases/", name, "/case.hex is missing or short"});
    end
  endfunction

  typedef enum int {CASE_IDLE, CASE_LOAD, CASE_PROGRAM, CASE_CHECK} case_step_t;

  case_step_t  case_step = CASE_IDLE;
  bit          check_pair_count = 1'b1;
  string       case_request = "";
  logic [31:0] case_events = '0;

  task automatic load_case(string name);
    case_request = name;
    case_step    = CASE_LOAD;
    wait (case_step == CASE_IDLE);
  endtask

  task automatic program_frame();
    case_step = CASE_PROGRAM;
    wait (case_step == CASE_IDLE);
  endtask

  // Results of the frame against the model, then the events are cleared.
  task automatic check_frame(logic [31:0] extra_events = 32'h0);
    case_events = extra_events;
    case_step   = CASE_CHECK;
    wait (case_step == CASE_IDLE);
  endtask

  initial forever begin
    wait (case_step != CASE_IDLE);
    case (case_step)
      CASE_LOAD:    load_now();
      CASE_PROGRAM: program_now();
      CASE_CHECK:   check_now();
      default:      ;
    endcase
    case_step = CASE_IDLE;
  end

  task automatic load_now();
    int luma;
    case_name   = case_request;
    case_folder = {"tests/cases/", case_request};
    read_case_words(case_name, case_word);
    if (width() % 32 != 0 || height() % 16 != 0 || width() * height() > LUMA_SAMPLES) begin
      fail($sformatf("%s: a %0dx%0d frame does not fit the bench", case_name, width(), height()));
      case_word[0] = 0;
      case_word[1] = 0;
    end
    memory.load(case_folder, case_word);
    link.load(case_folder, case_word);
    luma = width() * height();
    for (int i = 0; i < LUMA_SAMPLES; i++) begin
      expected_luma[i] = UNWRITTEN;
    end
    for (int i = 0; i < CHROMA_SAMPLES; i++) begin
      expected_chroma[i] = UNWRITTEN;
    end
    if (luma != 0) begin
      $readmemh({case_folder, "/out_luma.hex"}, expected_luma, 0, luma - 1);
      $readmemh({case_folder, "/out_chroma.hex"}, expected_chroma, 0, luma / 2 - 1);
      if (expected_luma[luma - 1] === UNWRITTEN || expected_chroma[luma / 2 - 1] === UNWRITTEN) begin
        fail({case_folder, ": out_luma.hex or out_chroma.hex is missing or short"});
      end
    end
  endtask

  // FRAME_SIZE, then words 2 to 15 of case.hex from STRIDE to CURVE3
  task automatic program_now();
    logic [7:0] address;
    reg_write(FRAME_SIZE, case_word[0] | (case_word[1] << 16));
    for (int word = 2; word < 16; word++) begin
      address = word < 12 ? STRIDE + 8'(4 * (word - 2)) : CURVE0 + 8'(4 * (word - 12));
      reg_write(address, case_word[word]);
    end
    reg_write(IRQ_ENABLE, 32'h1 << DONE);
  endtask

  // EVENTS and the fit results, against words 18 to 30 of case.hex
  task automatic check_now();
    int          tiles = int'(case_word[31]);
    logic [7:0]  address;
    logic [31:0] expected;
    if (!memory.is_idle()) begin
      fail($sformatf("%s: AXI4 transfers outstanding at DONE", case_name));
    end
    if (memory.w_count != tiles * 96) begin
      fail($sformatf("%s: %0d W beats written, expected %0d for %0d tiles",
                     case_name, memory.w_count, tiles * 96, tiles));
    end
    compare_planes();
    for (int word = 18; word < 31; word++) begin
      address  = word < 23 ? EVENTS + 8'(4 * (word - 18)) : H_A + 8'(4 * (word - 23));
      expected = word == 18 ? case_word[word] | case_events : case_word[word];
      if (word != 19 || check_pair_count) expect_register(address, expected);
    end
    expect_register(STATUS, 32'h0, 32'h3);
    reg_write(EVENTS, 32'h3f);
    expect_register(EVENTS, 32'h0);
    expect_irq(1'b0, "after EVENTS are cleared");
  endtask

  // PAIR_COUNT to H_H against words 19 to 30 of a case
  task automatic expect_fit_results(logic [31:0] words [32]);
    for (int word = 19; word < 31; word++) begin
      expect_register(word < 23 ? EVENTS + 8'(4 * (word - 18)) : H_A + 8'(4 * (word - 23)), words[word]);
    end
  endtask

  task automatic compare_planes();
    int          wrong_luma = 0;
    int          wrong_chroma = 0;
    logic [15:0] got;
    logic [15:0] expected;
    for (int y = 0; y < height(); y++) begin
      for (int x = 0; x < width(); x++) begin
        got      = memory.out_luma[y * width() + x];
        expected = expected_luma[y * width() + x];
        if (got !== expected) begin
          wrong_luma++;
          if (wrong_luma <= 8) begin
            note($sformatf("%s: luma (%0d, %0d) of tile (%0d, %0d) is %h, expected %h",
                           case_name, x, y, x / 32, y / 16, got, expected));
          end
        end
      end
    end
    for (int y = 0; y < height() / 2; y++) begin
      for (int x = 0; x < width(); x++) begin
        got      = memory.out_chroma[y * width() + x];
        expected = expected_chroma[y * width() + x];
        if (got !== expected) begin
          wrong_chroma++;
          if (wrong_chroma <= 8) begin
            note($sformatf("%s: %s (%0d, %0d) of tile (%0d, %0d) is %h, expected %h",
                           case_name, x % 2 ? "Cr" : "Cb", x / 2, y, x / 32, y / 8, got, expected));
          end
        end
      end
    end
    if (wrong_luma + wrong_chroma != 0) begin
      fail($sformatf("%s: %0d of %0d luma and %0d of %0d CbCr samples differ from the model",
                     case_name, wrong_luma, width() * height(), wrong_chroma, width() * height() / 2));
    end
  endtask

  // ====================================================================
  // Frames
  // ====================================================================

  // Cycle budget of one frame: every draw scored over every pair, and each
  // tile's traffic at a slow memory, with a wide margin.
  function automatic longint frame_limit();
    longint hypotheses = longint'(case_word[9][9:0]);
    longint pairs = case_word[16] > 512 ? 512 : longint'(case_word[16]);
    longint tiles = longint'(case_word[31]);
    return 4 * hypotheses * (pairs + 400) + tiles * 4000 + 20000;
  endfunction

  task automatic start_frame(logic [31:0] control = START);
    memory.clear_stats();
    memory.expect_idle = 1'b0;
    reg_write(CTRL, control);
    start_cycle = lite.write_taken_cycle;
  endtask

  task automatic wait_done();
    longint deadline = cycle + frame_limit();
    while (irq !== 1'b1 && cycle < deadline) begin
      @(posedge clk);
    end
    done_cycle = cycle;
    if (irq !== 1'b1) begin
      fail($sformatf("%s: no DONE within %0d cycles of START", case_name, frame_limit()));
      return;
    end
    memory.expect_idle = 1'b1;
  endtask

  task automatic run_case(string name, logic [31:0] extra_events = 32'h0);
    load_case(name);
    program_frame();
    link.send();
    start_frame();
    wait_done();
    check_frame(extra_events);
  endtask

  // ====================================================================
  // Throughput
  // ====================================================================

  task automatic report_throughput(string utilisation_figure, bit frame_figure);
    logic [31:0] hw_config;
    int     lanes;
    real    samples = real'(width()) * real'(height()) * 1.5;
    longint window = memory.last_w_cycle - memory.first_w_cycle;
    longint fit = memory.first_ar_cycle - start_cycle;
    reg_read(HW_CONFIG, hw_config);
    lanes = int'(hw_config[1:0]);
    if (lanes == 0 || window <= 0 || memory.first_ar_cycle < 0) begin
      fail($sformatf("%s: no throughput figure (LANES %0d, %0d W cycles)", case_name, lanes, window));
      return;
    end
    note($sformatf("%s: %0d lanes, fit %0d cycles, %0.0f samples in %0d W cycles, up to %0d bursts outstanding",
                   case_name, lanes, fit, samples, window, memory.peak_outstanding));
    $display("FIGURE %s %0.2f", utilisation_figure, 100.0 * samples / (real'(lanes) * real'(window)));
    if (frame_figure) begin
      $display("FIGURE frame_4k_us %0.1f", (real'(fit) + 12441600.0 * real'(window) / samples) / 1000.0);
    end
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_workload();
    memory.latency = 150;
    load_case("workload");
    program_frame();
    link.send();
    wait_status(LIST_READY, 1'b1, 4000, "after the list");
    start_frame();
    wait_done();
    check_frame();
    report_throughput("lane_util_pct", 1'b1);
  endtask

  task automatic test_large_footprint();
    memory.latency = 150;
    load_case("large_footprint");
    program_frame();
    link.send();
    wait_status(LIST_READY, 1'b1, 4000, "after the list");
    start_frame();
    wait_done();
    check_frame();
    report_throughput("large_lane_util_pct", 1'b0);
    run_case("shear");
  endtask

  task automatic test_border();
    memory.latency = 60;
    memory.noise = 1'b1;
    run_case("border");
    run_case("narrow");
    run_case("perspective");
  endtask

  // The known shift is (dx, dy) = (sx + 3, sy - 2), so output (x, y) is
  // blended with reference (x + 3, y - 2). The reciprocal's rounding can
  // take taps from the row and column before it, so the warped value is only
  // known to lie between the four samples around that position.
  localparam int SHIFT_X = 3;
  localparam int SHIFT_Y = -2;

  function automatic int blend(int current, int warped);
    int difference = current > warped ? current - warped : warped - current;
    int index = difference >> 6 > 15 ? 15 : difference >> 6;
    int k = int'(case_word[12 + index / 4][8 * (index % 4) +: 8]);
    return (current * (256 - k) + warped * k + 128) >> 8;
  endfunction

  task automatic check_translation();
    int shifted = 0;
    int wrong = 0;
    int checked = 0;
    int words [8];
    logic [31:0] data;
    for (int beat = 0; beat < link.beats; beat++) begin
      logic [63:0] pair = link.pairs[beat];
      if (int'(pair[47:32]) - int'(pair[15:0]) == 16 * SHIFT_X
          && int'(pair[63:48]) - int'(pair[31:16]) == 16 * SHIFT_Y) begin
        shifted++;
      end
    end
    if (2 * shifted <= link.beats) begin
      fail($sformatf("translation: only %0d of %0d pairs have the shift (%0d, %0d)",
                     shifted, link.beats, SHIFT_X, SHIFT_Y));
    end

    // homography
    for (int word = 0; word < 8; word++) begin
      reg_read(H_A + 8'(4 * word), data);
      words[word] = int'(data);
    end
    if (words[0] - (1 << 22) > 4096 || (1 << 22) - words[0] > 4096
        || words[4] - (1 << 22) > 4096 || (1 << 22) - words[4] > 4096
        || words[1] > 4096 || words[1] < -4096 || words[3] > 4096 || words[3] < -4096
        || words[2] - SHIFT_X * 65536 > 2048 || SHIFT_X * 65536 - words[2] > 2048
        || words[5] - SHIFT_Y * 65536 > 2048 || SHIFT_Y * 65536 - words[5] > 2048
        || words[6] > (1 << 20) || words[6] < -(1 << 20) || words[7] > (1 << 20) || words[7] < -(1 << 20)) begin
      fail($sformatf("translation: H_A to H_H %0d %0d %0d %0d %0d %0d %0d %0d are not the shift (%0d, %0d)",
                     words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                     SHIFT_X, SHIFT_Y));
    end

    // interior luma
    for (int y = 2; y < height() - 1; y++) begin
      for (int x = 1; x < width() - 4; x++) begin
        int source_x = x + SHIFT_X;
        int source_y = y + SHIFT_Y;
        int low = 1023;
        int high = 0;
        int lowest = 1023;
        int highest = 0;
        int current = int'(memory.cur_luma[y * width() + x][9:0]);
        int got = int'(memory.out_luma[y * width() + x]);
        if (source_y < 1 || source_y > height() - 1) continue;
        for (int dy = -1; dy <= 0; dy++) begin
          for (int dx = -1; dx <= 0; dx++) begin
            int tap = int'(memory.ref_luma[(source_y + dy) * width() + source_x + dx][9:0]);
            if (tap < low) low = tap;
            if (tap > high) high = tap;
          end
        end
        for (int warped = low; warped <= high; warped++) begin
          int value = blend(current, warped);
          if (value < lowest) lowest = value;
          if (value > highest) highest = value;
        end
        checked++;
        if (got < lowest || got > highest) begin
          wrong++;
          if (wrong <= 8) begin
            note($sformatf("translation: luma (%0d, %0d) is %0d, the shifted reference gives %0d to %0d",
                           x, y, got, lowest, highest));
          end
        end
      end
    end
    if (wrong != 0 || checked == 0) begin
      fail($sformatf("translation: %0d of %0d interior luma samples are not the reference shifted by (%0d, %0d)",
                     wrong, checked, SHIFT_X, SHIFT_Y));
    end
  endtask

  task automatic test_translation();
    memory.latency = 40;
    load_case("translation");
    program_frame();
    link.send();
    start_frame();
    wait_done();
    check_translation();
    check_frame();
  endtask

  function automatic logic [7:0] result_address(int word);
    return word < 23 ? EVENTS + 8'(4 * (word - 18)) : H_A + 8'(4 * (word - 23));
  endfunction

  // A SEED of 0 loads 1, so the frame is run with SEED 1 and then with
  // SEED 0, and the second must repeat the first.
  task automatic check_seed_zero();
    logic [31:0] results [32];
    logic [15:0] luma [LUMA_SAMPLES];
    logic [15:0] chroma [CHROMA_SAMPLES];
    int          wrong = 0;

    // SEED 1
    load_case("pairs_4");
    program_frame();
    reg_write(SEED, 32'h1);
    link.send();
    start_frame();
    wait_done();
    for (int word = 18; word < 31; word++) begin
      reg_read(result_address(word), results[word]);
    end
    if (results[21][10:0] == 11'd0) fail("seed_zero: no hypothesis solved with SEED 1");
    luma   = memory.out_luma;
    chroma = memory.out_chroma;
    reg_write(EVENTS, 32'h3f);

    // SEED 0
    load_case("pairs_4");
    program_frame();
    reg_write(SEED, 32'h0);
    link.send();
    start_frame();
    wait_done();
    expect_register(SEED, 32'h0);
    for (int word = 18; word < 31; word++) begin
      expect_register(result_address(word), results[word]);
    end
    for (int i = 0; i < width() * height(); i++) begin
      if (memory.out_luma[i] !== luma[i]) wrong++;
    end
    for (int i = 0; i < width() * height() / 2; i++) begin
      if (memory.out_chroma[i] !== chroma[i]) wrong++;
    end
    if (wrong != 0) fail($sformatf("seed_zero: %0d output samples differ from the frame with SEED 1", wrong));
    reg_write(EVENTS, 32'h3f);
  endtask

  // A frame with a WIDTH or HEIGHT field of 0 is fitted and writes no tile.
  task automatic check_empty_frames();
    logic [31:0] sizes [2];
    load_case("pairs_4");
    sizes = '{case_word[1] << 16, case_word[0]};
    foreach (sizes[i]) begin
      program_frame();
      reg_write(FRAME_SIZE, sizes[i]);
      link.send();
      start_frame();
      wait_done();
      if (memory.first_ar_cycle >= 0 || memory.aw_count != 0 || memory.w_count != 0) begin
        fail($sformatf("empty frame: FRAME_SIZE %h gave %0d AR, %0d AW and %0d W beats",
                       sizes[i], memory.ar_count, memory.aw_count, memory.w_count));
      end
      expect_register(FRAME_SIZE, sizes[i]);
      for (int word = 18; word < 31; word++) begin
        expect_register(result_address(word), word == 22 ? 32'h0 : case_word[word]);
      end
      expect_register(STATUS, 32'h0, 32'h3);
      reg_write(EVENTS, 32'h3f);
    end
  endtask

  task automatic test_pairs();
    string names [7] = '{"pairs_0", "pairs_3", "pairs_4", "collinear_512", "duplicates", "over_512", "threshold"};
    memory.latency = 20;
    foreach (names[i]) begin
      run_case(names[i]);
    end
    check_seed_zero();
    check_empty_frames();
  endtask

  // Drops rst_n so that it is first sampled low at the cfg_clk edge that
  // completes a write, which is looked for at the clk edge previous it.
  task automatic core_reset_on_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    bit aw_taken = 1'b0;
    bit w_taken = 1'b0;
    bit dropped = 1'b0;
    fork
      lite.write(address, data, response, 4'hf, TOGETHER);
      begin
        while (!dropped && !(aw_taken && w_taken)) begin
          @(posedge clk);
          if (cycle[0] == 1'b0) begin
            aw_taken |= s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
            w_taken  |= s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
          end else if ((aw_taken || (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1))
                    && (w_taken || (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1))
                    && (s_axil_awvalid === 1'b1 || s_axil_wvalid === 1'b1)) begin
            #(skew);
            rst_n = 1'b0;
            dropped = 1'b1;
          end
        end
        if (!dropped) fail("the START write was taken previous rst_n could fall with it");
        repeat (8) @(posedge clk);
        #(skew);
        rst_n = 1'b1;
      end
    join
  endtask

  // Sends the loaded list and holds rst_n low for 8 cycles, first sampled
  // low offset edges after the edge that takes the given beat. With offset
  // 0 the beat is taken on the edge that samples the reset.
  task automatic core_reset_on_beat(int beat, int offset);
    bit dropped = 1'b0;
    fork
      link.send();
      begin
        while (!dropped && link.busy) begin
          @(posedge clk);
          #(2 * skew);
          if (link.accepted == beat && corr_valid === 1'b1 && corr_ready === 1'b1) begin
            repeat (offset) begin
              @(posedge clk);
              #(2 * skew);
            end
            rst_n = 1'b0;
            dropped = 1'b1;
          end
        end
        if (!dropped) fail($sformatf("core_reset: beat %0d of %s was never offered with corr_ready high", beat, case_name));
        repeat (8) @(posedge clk);
        #(skew);
        rst_n = 1'b1;
      end
    join
  endtask

  // The reset meets the link in each phase of a transfer, and the next
  // list and frame after it must be whole.
  task automatic core_reset_link_phases();
    // beat waiting while the store is closed
    load_case("pairs_4");
    link.send();
    wait_status(LIST_READY, 1'b1, 200, "after the list");
    fork
      link.send();
    join_none
    wait_cycles(4);
    if (corr_valid !== 1'b1 || corr_ready !== 1'b0) fail("core_reset: no beat waiting at the closed store");
    note("core_reset: rst_n low for 8 cycles with a beat waiting at the closed store");
    #(skew);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(skew);
    rst_n = 1'b1;
    wait (!link.busy);
    expect_register(STATUS, 32'h0, 32'h7);
    run_case("pairs_4");

    // a middle beat and the last beat, taken on the edge that samples the
    // reset and on the edge before it
    for (int last = 0; last < 2; last++) begin
      for (int offset = 0; offset < 2; offset++) begin
        int beat;
        load_case("pairs_4");
        beat = last ? link.beats - 1 : 1;
        note($sformatf("core_reset: beat %0d of %0d taken %0d edges before rst_n is sampled low",
                       beat, link.beats, offset));
        core_reset_on_beat(beat, offset);
        expect_register(STATUS, 32'h0, 32'h7);
        run_case("pairs_4");
      end
    end

    // the beat of an empty list
    for (int offset = 0; offset < 2; offset++) begin
      note($sformatf("core_reset: empty list beat taken %0d edges before rst_n is sampled low", offset));
      load_case("pairs_0");
      core_reset_on_beat(0, offset);
      expect_register(STATUS, 32'h0, 32'h7);
      run_case("pairs_4");
    end
  endtask

  task automatic test_core_reset();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [31:0] kept_curve = 32'h0a1b_2c3d;
    bit          read_done = 1'b0;
    bit          write_done = 1'b0;
    int          quarter;
    memory.latency = 30;

    // frame aborted in mid-warp
    load_case("reset_frame");
    program_frame();
    link.send();
    start_frame();
    quarter = int'(case_word[31]) * 24;
    while (memory.w_count < quarter && irq !== 1'b1) @(posedge clk);
    memory.hold_w = 1'b1;
    begin
      longint deadline = cycle + 2000;
      while (!memory.write_pending() && cycle < deadline) @(posedge clk);
    end
    if (!memory.write_pending()) fail("core_reset: no AW waiting for its W beats in mid-warp");
    fork
      begin
        lite.write(CURVE0 + 8'd8, kept_curve, write_response, 4'hf, TOGETHER);
        write_done = 1'b1;
      end
      begin
        lite.read(PAIR_COUNT, data, read_response);
        read_done = 1'b1;
      end
    join_none
    while (s_axil_awvalid !== 1'b1 || s_axil_arvalid !== 1'b1) @(posedge clk);
    note("core_reset: rst_n low for 8 cycles in mid-warp");
    #(skew);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(skew);
    rst_n = 1'b1;
    memory.hold_w = 1'b0;
    memory.expect_idle = 1'b1;

    // An access on every port in the first cycle after the reset. A read
    // still held off by the reset is that access on AXI4-Lite.
    fork
      link.send();
      if (read_done) expect_register(FRAME_SIZE, case_word[0] | (case_word[1] << 16));
    join
    while (!(write_done && read_done)) @(posedge clk);
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("core_reset: accesses across the reset answered %b and %b", write_response, read_response));
    end
    expect_register(FRAME_SIZE, case_word[0] | (case_word[1] << 16));
    expect_register(CURVE0 + 8'd8, kept_curve);
    expect_register(STRIDE, case_word[2]);
    for (int plane = 0; plane < 6; plane++) begin
      expect_register(REF_LUMA + 8'(4 * plane), case_word[3 + plane]);
    end
    expect_register(FIT_CONFIG, case_word[9]);
    expect_register(SEED, case_word[10]);
    expect_register(IRQ_ENABLE, 32'h1 << DONE);
    expect_register(STATUS, 32'h0, 32'h3);
    expect_register(EVENTS, 32'h0);
    if (irq !== 1'b0) fail("core_reset: irq is high after the core reset");

    // START taken on the edge that first samples rst_n low
    wait_status(LIST_READY, 1'b1, 4000, "after the list");
    note("core_reset: START written as rst_n falls");
    core_reset_on_write(CTRL, START);
    wait_cycles(64);
    expect_register(STATUS, 32'h0, 32'h7);
    expect_register(EVENTS, 32'h0);

    // then a whole frame
    reg_write(CURVE0 + 8'd8, case_word[14]);
    link.send();
    start_frame();
    wait_done();
    check_frame();

    // A reset while a pair beat waits empties the store, so the list sent
    // again after it is the whole list of the next frame.
    fork
      link.send();
    join_none
    repeat (2) @(posedge clk);
    while (link.accepted < link.beats / 2) @(posedge clk);
    if (corr_valid !== 1'b1) fail("core_reset: no pair beat waiting in mid-list");
    note("core_reset: rst_n low for 8 cycles in mid-list");
    #(skew);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(skew);
    rst_n = 1'b1;
    wait (!link.busy);
    if (link.accepted >= link.beats) fail("core_reset: the list was complete before the reset");
    expect_register(STATUS, 32'h0, 32'h7);
    link.send();
    start_frame();
    wait_done();
    check_frame();

    core_reset_link_phases();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    bit          read_done = 1'b0;
    int          quarter;
    memory.latency = 30;
    load_case("curve");
    program_frame();
    link.send();
    start_frame();
    quarter = int'(case_word[31]) * 24;
    while (memory.w_count < quarter && irq !== 1'b1) @(posedge clk);
    if (irq === 1'b1) fail("cfg_reset: the frame ended previous the register reset");

    // curve write, then the register reset with a read in flight
    reg_write(CURVE0, ~case_word[12]);
    reg_write(CURVE0 + 8'd12, ~case_word[15]);
    fork
      begin
        logic [1:0] response;
        lite.read(FRAME_SIZE, data, response);
        read_done = 1'b1;
      end
    join_none
    @(posedge cfg_clk);
    note("cfg_reset: cfg_rst_n low for 4 cfg_clk cycles in mid-frame");
    #(skew);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(skew);
    cfg_rst_n = 1'b1;
    if (!read_done) fail("cfg_reset: the read in flight did not end with the reset");

    // an access in the first cycle after the reset, then the reset values
    expect_register(FIT_CONFIG, register_reset[16]);
    if (lite.read_taken_cycle != lite.release_cycle + 8) begin
      fail($sformatf("cfg_reset: the first access was taken %0d cfg_clk edges after cfg_rst_n rose, not 4",
                     (lite.read_taken_cycle - lite.release_cycle) / 2));
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (register_rw[i]) expect_register(8'(4 * i), register_reset[i]);
    end
    expect_register(CTRL, 32'h0);

    reg_write(IRQ_ENABLE, 32'h1 << DONE);
    wait_done();
    check_frame();
  endtask

  task automatic test_backpressure();
    memory.latency        = 10;
    memory.latency_spread = 240;
    memory.rgap_pct       = 30;
    memory.stall_pct      = 30;
    memory.bdelay_max     = 12;
    memory.w_hold_pct     = 3;
    memory.w_hold_max     = 40;
    memory.noise          = 1'b1;
    link.gap_pct          = 40;
    link.noise            = 1'b1;
    lite.delay_max        = 3;
    load_case("curve");
    program_frame();
    fork
      link.send();
      start_frame();
    join
    wait_done();
    check_frame();
  endtask

  task automatic test_errors();
    memory.latency    = 30;
    memory.bdelay_max = 600;
    load_case("reset_frame");
    program_frame();
    link.send();
    memory.read_error_beat[0]   = 5;
    memory.read_error_code[0]   = SLVERR;
    memory.read_error_beat[1]   = 77;
    memory.read_error_code[1]   = DECERR;
    memory.write_error_burst[0] = 2;
    memory.write_error_code[0]  = SLVERR;
    memory.write_error_burst[1] = 9;
    memory.write_error_code[1]  = DECERR;
    start_frame();
    wait_done();
    check_frame((32'h1 << READ_ERROR) | (32'h1 << WRITE_ERROR));
    for (int i = 0; i < 4; i++) begin
      memory.read_error_beat[i]   = -1;
      memory.write_error_burst[i] = -1;
    end
  endtask

  // A read taken with the write sees the old value, and one taken a cycle
  // after the response sees the new one. Returns whether both were taken
  // in one cycle.
  task automatic collide(logic [7:0] address, logic [31:0] previous, logic [31:0] next, int offset, inout bit same);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    fork
      lite.write(address, next, write_response, 4'hf, TOGETHER);
      begin
        repeat (offset) @(posedge cfg_clk);
        lite.read(address, data, read_response);
      end
    join
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("collision on %s answered %b and %b", register_name[address[7:2]], write_response, read_response));
    end
    if (lite.read_taken_cycle == lite.write_taken_cycle) begin
      same = 1'b1;
      if (data !== previous) begin
        fail($sformatf("%s read with its write in one cycle gave %h, expected the old %h",
                       register_name[address[7:2]], data, previous));
      end
    end else if (lite.read_taken_cycle >= lite.write_response_cycle + 2 && lite.write_response_cycle >= lite.write_taken_cycle) begin
      if (data !== next) begin
        fail($sformatf("%s read after its write's response gave %h, expected %h",
                       register_name[address[7:2]], data, next));
      end
    end else if (data !== previous && data !== next) begin
      fail($sformatf("%s read beside a write gave %h, neither %h nor %h",
                     register_name[address[7:2]], data, previous, next));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0]  response;
    logic [31:0] expected;
    bit          same = 1'b0;
    logic [7:0]  unmapped [3] = '{8'h84, 8'ha7, 8'hfc};
    memory.latency = 20;

    // reset values
    for (int i = 0; i < REGISTERS; i++) begin
      if (i == 19) begin
        reg_read(HW_CONFIG, data);
        if (data[1:0] == 2'd0 || data[7:2] != 6'h0 || data[11:8] != 4'd1 || data[31:12] != 20'h0) begin
          fail($sformatf("HW_CONFIG reads %h, not REVISION 1 with LANES of 1 to 3", data));
        end
      end else begin
        expect_register(8'(4 * i), register_reset[i]);
      end
    end
    if (irq !== 1'b0) fail("irq is high after reset");

    // every writable bit, byte by byte
    for (int i = 0; i < REGISTERS; i++) begin
      if (!register_rw[i]) continue;
      reg_write(8'(4 * i), 32'h0);
      expect_register(8'(4 * i), 32'h0);
      expected = 32'h0;
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(8'(4 * i), 32'hffff_ffff, 4'(1 << lane));
        expected |= register_mask[i] & (32'hff << (8 * lane));
        expect_register(8'(4 * i), expected);
      end
      reg_write(8'(4 * i), 32'h5a5a_a5a5, 4'b0101);
      expected = (32'h5a5a_a5a5 & 32'h00ff_00ff | 32'hff00_ff00) & register_mask[i];
      expect_register(8'(4 * i), expected);
      reg_write(8'(4 * i), register_reset[i]);
    end

    // address bits 1:0 are ignored
    reg_write(SEED + 8'd3, 32'h1234_5678);
    expect_register(SEED + 8'd1, 32'h1234_5678);
    expect_register(SEED, 32'h1234_5678);

    // unmapped addresses
    foreach (unmapped[i]) begin
      lite.read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h gave %b and %h", unmapped[i], response, data));
      end
      lite.write(unmapped[i], 32'hffff_ffff, response);
      if (response !== SLVERR) begin
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
      end
    end

    // read-only registers ignore writes
    reg_write(CTRL, 32'hffff_fffc);
    expect_register(CTRL, 32'h0);
    for (int i = 0; i < REGISTERS; i++) begin
      if (register_rw[i] || i == 0 || i == 3) continue;
      reg_read(8'(4 * i), previous);
      reg_write(8'(4 * i), 32'hffff_ffff);
      expect_register(8'(4 * i), previous);
    end
    expect_register(STATUS, 32'h0);

    // read and write of one register together
    reg_write(SEED, 32'h0000_1111);
    collide(SEED, 32'h0000_1111, 32'h0000_2222, 0, same);
    collide(SEED, 32'h0000_2222, 32'h0000_3333, 1, same);
    collide(CURVE0 + 8'd12, 32'h0, 32'h7766_5544, 0, same);
    collide(CURVE0 + 8'd12, 32'h7766_5544, 32'h0, 2, same);
    if (!same) fail("no read was taken in the same cycle as a write to its register");

    // START while a frame runs, then the interrupt and the events
    load_case("reset_frame");
    program_frame();
    link.send();
    start_frame();
    wait_status(BUSY, 1'b1, 200, "after START");
    reg_write(CTRL, START);
    wait_done();
    expect_register(EVENTS, case_word[18] | (32'h1 << START_IGNORED));
    reg_write(IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "with IRQ_ENABLE 0");
    reg_write(IRQ_ENABLE, 32'h1 << START_IGNORED);
    expect_irq(1'b1, "with START_IGNORED set and enabled");
    reg_write(IRQ_ENABLE, (32'h1 << READ_ERROR) | (32'h1 << WRITE_ERROR));
    expect_irq(1'b0, "with only clear events enabled");
    reg_write(EVENTS, 32'h0);
    expect_register(EVENTS, case_word[18] | (32'h1 << START_IGNORED));
    reg_write(EVENTS, 32'h1 << START_IGNORED);
    expect_register(EVENTS, case_word[18]);
    reg_write(IRQ_ENABLE, 32'h1 << START_IGNORED);
    expect_irq(1'b0, "after START_IGNORED is cleared");
    reg_write(IRQ_ENABLE, 32'h1 << DONE);
    expect_irq(1'b1, "with DONE set and enabled");
    check_frame();
  endtask

  task automatic test_list_sync();
    logic [31:0] next_words [32];
    logic [31:0] previous_words [32];
    longint      fit_cycles;
    bit          sent = 1'b0;
    int          half;
    memory.latency = 20;

    // a list sent during the fit waits for its end
    load_case("translation");
    program_frame();
    link.send();
    start_frame();
    read_case_words("reset_frame", next_words);
    link.load("tests/cases/reset_frame", next_words);
    fork
      begin
        link.send();
        sent = 1'b1;
      end
    join_none
    wait_done();
    fit_cycles = longint'(case_word[21][10:0]) * longint'(case_word[19]);
    if (link.first_accept_cycle >= 0 && link.first_accept_cycle < start_cycle + fit_cycles) begin
      fail($sformatf("list_sync: a pair was taken %0d cycles after START, inside the fit of at least %0d",
                     link.first_accept_cycle - start_cycle, fit_cycles));
    end
    if (link.first_accept_cycle < 0 || link.first_accept_cycle > done_cycle) begin
      fail("list_sync: the next list was not taken during the warp");
    end

    // PAIR_COUNT is left out where the next list is already stored, since
    // whether it then shows the frame's list or the stored one is open.
    check_pair_count = 1'b0;
    check_frame();
    check_pair_count = 1'b1;
    while (!sent) @(posedge clk);
    previous_words = case_word;
    load_case("reset_frame");
    program_frame();
    start_frame();

    // the last fit's results hold until the next fit ends
    wait_status(BUSY, 1'b1, 200, "after START");
    wait_status(WAITING, 1'b0, 200, "with the list stored");
    expect_fit_results(previous_words);
    if (memory.first_ar_cycle >= 0) fail("list_sync: the fit ended before the previous results were read");
    wait_done();
    check_frame();

    // START previous corr_last
    load_case("pairs_4");
    program_frame();
    half = link.beats / 2;
    link.send_range(0, half - 1);
    start_frame();
    wait_cycles(400);
    expect_register(STATUS, (32'h1 << BUSY) | (32'h1 << WAITING), 32'h3);
    if (memory.first_ar_cycle >= 0) fail("list_sync: reads began previous the list was complete");
    link.send_range(half, link.beats - 1);
    wait_done();
    check_frame();

    // the list of a skipped frame is discarded
    load_case("reset_frame");
    program_frame();
    link.send();
    start_frame();
    read_case_words("translation", next_words);
    link.load("tests/cases/translation", next_words);
    while (memory.first_ar_cycle < 0 && irq !== 1'b1) @(posedge clk);
    reg_write(CTRL, START);
    link.send();
    wait_done();
    check_pair_count = 1'b0;
    check_frame(32'h1 << START_IGNORED);
    check_pair_count = 1'b1;
    expect_register(STATUS, 32'h1 << LIST_READY, 32'h7);
    reg_write(CTRL, DISCARD);
    expect_register(STATUS, 32'h0, 32'h7);
    run_case("pairs_4");
  endtask

  task automatic test_stalls();
    int tiles;

    // memory slower than the lanes, so every tile waits for its own fill
    memory.latency = 1500;
    run_case("reset_frame");

    // slaves ready in about one cycle of eight, below the lanes' rate, so
    // the lanes stop every few samples
    memory.latency   = 20;
    memory.stall_pct = 88;
    run_case("border");
    memory.stall_pct = 0;

    // The last AW of the frame is held until every W beat has gone out,
    // which the write master must do without waiting for AWREADY.
    load_case("pairs_4");
    program_frame();
    link.send();
    tiles = int'(case_word[31]);
    memory.aw_hold_count = tiles * 24 - 1;
    start_frame();
    begin
      longint deadline = cycle + frame_limit();
      while (memory.w_count < tiles * 96 && cycle < deadline) @(posedge clk);
    end
    if (memory.w_count != tiles * 96 || memory.aw_count != tiles * 24 - 1) begin
      fail($sformatf("stalls: %0d W beats and %0d AW taken with the last AW held, expected %0d and %0d",
                     memory.w_count, memory.aw_count, tiles * 96, tiles * 24 - 1));
    end
    wait_cycles(50);
    memory.aw_hold_count = -1;
    wait_done();
    check_frame();
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  longint watchdog_cycles = 150000;
  string  test = "workload";

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    // about twice the cycles that each run takes
    case (test)
      "workload":        watchdog_cycles = 400000;
      "large_footprint": watchdog_cycles = 240000;
      "core_reset":      watchdog_cycles = 460000;
      "list_sync":       watchdog_cycles = 250000;
      "border":          watchdog_cycles = 320000;
      "pairs":           watchdog_cycles = 220000;
      "stalls":          watchdog_cycles = 380000;
      default:           watchdog_cycles = 150000;
    endcase

    repeat (16) @(posedge clk);
    @(posedge cfg_clk);
    #(skew);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    memory.expect_idle = 1'b1;
    wait_cycles(8);

    case (test)
      "workload":        test_workload();
      "large_footprint": test_large_footprint();
      "border":          test_border();
      "translation":     test_translation();
      "pairs":           test_pairs();
      "core_reset":      test_core_reset();
      "cfg_reset":       test_cfg_reset();
      "backpressure":    test_backpressure();
      "errors":          test_errors();
      "registers":       test_registers();
      "list_sync":       test_list_sync();
      "stalls":          test_stalls();
      default:           fail({"unknown test ", test});
    endcase
    finish();
  end

  task automatic finish();
    wait_cycles(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
      $error("test %s failed", test);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $error("test %s timed out", test);
      $finish;
    end
  end

endmodule
