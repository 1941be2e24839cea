// ----------------------------------------------------------------------
// tnr_extra_tb.sv: directed testbench of tnr for limit cases
// ----------------------------------------------------------------------

// The speed grade of the design, as the RTL takes it
`ifndef TNR_SPEED_GRADE
`define TNR_SPEED_GRADE 0
`endif

module tnr_extra_tb;

  import tnr_tb_pkg::*;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] IRQ_ENABLE    = 8'h04;
  localparam logic [7:0] STATUS        = 8'h08;
  localparam logic [7:0] EVENTS        = 8'h0c;
  localparam logic [7:0] FRAME_SIZE    = 8'h20;
  localparam logic [7:0] STRIDE        = 8'h24;
  localparam logic [7:0] REF_LUMA      = 8'h28;
  localparam logic [7:0] SEED          = 8'h44;
  localparam logic [7:0] COLLINEAR_MIN = 8'h48;
  localparam logic [7:0] HW_CONFIG     = 8'h4c;
  localparam logic [7:0] CURVE0        = 8'h50;
  localparam logic [7:0] H_A           = 8'h60;
  localparam logic [7:0] H_H           = 8'h7c;
  localparam logic [7:0] IRQ_MASK      = 8'h80;
  localparam logic [7:0] UNMAPPED      = 8'h84;

  localparam logic [31:0] START         = 32'h1;
  localparam int          DONE          = 0;
  localparam int          START_IGNORED = 2;
  localparam int          REVISION      = 1;

`ifdef TNR_LANES
  localparam int LANES = `TNR_LANES;
`else
  localparam int LANES = 1;
`endif

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LUMA_SAMPLES   = 256 * 128;
  localparam int CHROMA_SAMPLES = 256 * 64;
  localparam int TILE_LIMIT     = 128;

  // Register names by word offset, for messages
  string register_name [32] = '{
    "CTRL", "IRQ_ENABLE", "STATUS", "EVENTS", "PAIR_COUNT", "FIT_INLIERS", "FIT_COUNTS",
    "FIT_UNBLENDED", "FRAME_SIZE", "STRIDE", "REF_LUMA", "REF_CHROMA", "CUR_LUMA", "CUR_CHROMA",
    "OUT_LUMA", "OUT_CHROMA", "FIT_CONFIG", "SEED", "COLLINEAR_MIN", "HW_CONFIG", "CURVE0",
    "CURVE1", "CURVE2", "CURVE3", "H_A", "H_B", "H_C", "H_D", "H_E", "H_F", "H_G", "H_H"};

  function automatic string name_of(logic [7:0] address);
    if (address[7:2] == IRQ_MASK[7:2]) return "IRQ_MASK";
    return address[7] ? $sformatf("unmapped %h", address) : register_name[address[6:2]];
  endfunction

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
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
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
  // Memory and link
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

  // ------------------------------------------------------------------
  // One AXI4-Lite read and one write at a time
  // ------------------------------------------------------------------

  // A request taken while an earlier one of its kind still waits for its
  // response breaks the rule. One taken on the edge that completes the
  // response is allowed.
  int lite_reads_open = 0;
  int lite_aw_open = 0;
  int lite_w_open = 0;

  always @(posedge cfg_clk) begin
    bit r_done;
    bit b_done;
    if (cfg_rst_n !== 1'b1) begin
      lite_reads_open = 0;
      lite_aw_open    = 0;
      lite_w_open     = 0;
    end else begin
      r_done = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
      b_done = s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        if (lite_reads_open > (r_done ? 1 : 0)) begin
          fail($sformatf("AXI4-Lite AR to %h taken while an earlier read awaits its response", s_axil_araddr));
        end
        lite_reads_open++;
      end
      if (r_done) lite_reads_open--;
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        if (lite_aw_open > (b_done ? 1 : 0)) begin
          fail($sformatf("AXI4-Lite AW to %h taken while an earlier write awaits its response", s_axil_awaddr));
        end
        lite_aw_open++;
      end
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        if (lite_w_open > (b_done ? 1 : 0)) begin
          fail($sformatf("AXI4-Lite W of %h taken while an earlier write awaits its response", s_axil_wdata));
        end
        lite_w_open++;
      end
      if (b_done) begin
        lite_aw_open--;
        lite_w_open--;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write address lead
  // ------------------------------------------------------------------

  // Bursts whose AWVALID has been raised against bursts whose first
  // WVALID has been raised: W may not lead, and AW may lead by 4 at most.
  int  aw_raised = 0;
  int  w_started = 0;
  int  aw_lead_peak = 0;
  int  w_beat = 0;
  bit  aw_waiting = 1'b0;
  bit  w_waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      aw_raised  = 0;
      w_started  = 0;
      w_beat     = 0;
      aw_waiting = 1'b0;
      w_waiting  = 1'b0;
    end else begin
      if (m_axi_wr_awvalid === 1'b1 && !aw_waiting) aw_raised++;
      if (m_axi_wr_wvalid === 1'b1 && !w_waiting && w_beat == 0) w_started++;
      if (w_started > aw_raised) begin
        fail($sformatf("first WVALID of write burst %0d raised before its AWVALID", w_started));
      end
      if (aw_raised - w_started > 4) begin
        fail($sformatf("AWVALID of write burst %0d raised %0d bursts ahead of W, above 4",
                       aw_raised, aw_raised - w_started));
      end
      if (aw_raised - w_started > aw_lead_peak) aw_lead_peak = aw_raised - w_started;
      aw_waiting = m_axi_wr_awvalid === 1'b1 && m_axi_wr_awready !== 1'b1;
      w_waiting  = m_axi_wr_wvalid === 1'b1 && m_axi_wr_wready !== 1'b1;
      if (m_axi_wr_wvalid === 1'b1 && m_axi_wr_wready === 1'b1) begin
        w_beat = m_axi_wr_wlast === 1'b1 ? 0 : w_beat + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read beats while a buffer is held
  // ------------------------------------------------------------------

  // Beats accepted since the frame started. While read_bound is set, at
  // most that many may be accepted, and RREADY stays low once they are.
  // The 1.2 GHz grade's port slice on R takes two beats beyond them and
  // holds them until the buffer is free.
  localparam int READ_SLICE_BEATS = `TNR_SPEED_GRADE != 0 ? 2 : 0;

  int r_accepted = 0;
  int read_bound = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (read_bound >= 0 && r_accepted >= read_bound + READ_SLICE_BEATS && m_axi_rd_rready === 1'b1) begin
        fail($sformatf("RREADY high after %0d beats, while the buffer of the next beat is in use",
                       r_accepted));
      end
      if (m_axi_rd_rvalid === 1'b1 && m_axi_rd_rready === 1'b1) r_accepted++;
    end
  end

  // ------------------------------------------------------------------
  // Interrupt and register timing
  // ------------------------------------------------------------------

  // clk cycles of the edges that took the last AXI4-Lite requests, that
  // first sampled cfg_rst_n high after a reset, that last sampled rst_n
  // low and that first sampled irq at its present level
  longint aw_taken_cycle = -1;
  longint w_taken_cycle = -1;
  longint read_taken_cycle = -1;
  longint cfg_release_cycle = -1;
  longint core_low_cycle = -1;
  longint irq_change_cycle = -1;
  logic   irq_level = 1'b0;
  logic   cfg_reset_seen = 1'b0;
  bit     irq_held_low = 1'b0;

  always @(posedge cfg_clk) begin
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) aw_taken_cycle = cycle;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) w_taken_cycle = cycle;
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) read_taken_cycle = cycle;
    if (cfg_rst_n === 1'b1 && cfg_reset_seen) cfg_release_cycle = cycle;
    cfg_reset_seen = cfg_rst_n !== 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) core_low_cycle = cycle;
    if (irq !== irq_level) begin
      irq_level        = irq;
      irq_change_cycle = cycle;
    end
    if (irq_held_low && irq !== 1'b0) fail($sformatf("irq is %b while IRQ_MASK is 1", irq));
  end

  function automatic longint write_taken_cycle();
    return aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
  endfunction

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  // A transfer starts at the next cfg_clk edge and gives up after
  // LITE_TIMEOUT edges.
  localparam int LITE_TIMEOUT = 2000;

  localparam int AWREADY = 0;
  localparam int WREADY  = 1;
  localparam int BVALID  = 2;
  localparam int ARREADY = 3;
  localparam int RVALID  = 4;

  function automatic logic lite_signal(int which);
    case (which)
      AWREADY: return s_axil_awready;
      WREADY:  return s_axil_wready;
      BVALID:  return s_axil_bvalid;
      ARREADY: return s_axil_arready;
      default: return s_axil_rvalid;
    endcase
  endfunction

  // Returns at the first edge that samples the signal high.
  task automatic lite_wait(int which);
    string names [5] = '{"AWREADY", "WREADY", "BVALID", "ARREADY", "RVALID"};
    int    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
    end while (lite_signal(which) !== 1'b1 && count < LITE_TIMEOUT);
    if (count >= LITE_TIMEOUT) fail({"AXI4-Lite ", names[which], " never came"});
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf);
    @(posedge cfg_clk);
    #(skew);
    write_now(address, data, response, strobe);
  endtask

  // Raised at once, for a request in a given cycle
  task automatic write_now(logic [7:0] address, logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    fork
      begin
        lite_wait(AWREADY);
        #(skew);
        s_axil_awvalid = 1'b0;
      end
      begin
        lite_wait(WREADY);
        #(skew);
        s_axil_wvalid = 1'b0;
      end
    join
    lite_wait(BVALID);
    response = s_axil_bresp;
    #(skew);
    s_axil_bready = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(skew);
    read_now(address, data, response);
  endtask

  task automatic read_now(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    lite_wait(ARREADY);
    #(skew);
    s_axil_arvalid = 1'b0;
    lite_wait(RVALID);
    data     = s_axil_rdata;
    response = s_axil_rresp;
    #(skew);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    reg_write(address, data, response, strobe);
    if (response !== OKAY) fail($sformatf("write of %h to %s answered %b", data, name_of(address), response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0]  response;
    reg_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %s answered %b", name_of(address), response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (bits %h)", name_of(address), data, expected, mask));
    end
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  localparam logic [31:0] NO_WORD   = 32'hdead_beef;
  localparam logic [15:0] UNWRITTEN = 16'hdead;

  logic [31:0] case_word [32];
  logic [31:0] tile_reads [TILE_LIMIT];
  string       case_name = "";
  string       case_folder = "";
  logic [15:0] expected_luma [LUMA_SAMPLES];
  logic [15:0] expected_chroma [CHROMA_SAMPLES];

  function automatic int width();
    return int'(case_word[0]);
  endfunction

  function automatic int height();
    return int'(case_word[1]);
  endfunction

  task automatic load_case(string name);
    int luma;
    case_name   = name;
    case_folder = {"tests/cases/", name};
    for (int i = 0; i < 32; i++) begin
      case_word[i] = NO_WORD;
    end
    $readmemh({case_folder, "/case.hex"}, case_word);
    if (case_word[31] === NO_WORD) fail({case_folder, "/case.hex is missing or short"});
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

  // Read beats of each tile, from reads.hex of a frame case
  task automatic load_tile_reads();
    int tiles = int'(case_word[31]);
    for (int i = 0; i < TILE_LIMIT; i++) begin
      tile_reads[i] = NO_WORD;
    end
    $readmemh({case_folder, "/reads.hex"}, tile_reads);
    if (tiles < 3 || tiles > TILE_LIMIT || tile_reads[tiles - 1] === NO_WORD) begin
      fail({case_folder, "/reads.hex is missing or short, or the case has fewer than 3 tiles"});
    end
  endtask

  // FRAME_SIZE, then words 2 to 15 of case.hex from STRIDE to CURVE3
  task automatic program_frame();
    write_register(FRAME_SIZE, case_word[0] | (case_word[1] << 16));
    for (int word = 2; word < 16; word++) begin
      write_register(word < 12 ? STRIDE + 8'(4 * (word - 2)) : CURVE0 + 8'(4 * (word - 12)), case_word[word]);
    end
    write_register(IRQ_ENABLE, 32'h1 << DONE);
  endtask

  function automatic longint frame_limit();
    longint hypotheses = longint'(case_word[9][9:0]);
    longint pairs = longint'(case_word[16]);
    longint tiles = longint'(case_word[31]);
    return 4 * hypotheses * (pairs + 400) + tiles * 4000 + 20000;
  endfunction

  task automatic start_frame();
    memory.clear_stats();
    memory.expect_idle = 1'b0;
    r_accepted = 0;
    write_register(CTRL, START);
  endtask

  task automatic wait_done();
    longint deadline = cycle + frame_limit();
    while (irq !== 1'b1 && cycle < deadline) @(posedge clk);
    if (irq !== 1'b1) begin
      fail($sformatf("%s: no DONE within %0d cycles", case_name, frame_limit()));
      return;
    end
    memory.expect_idle = 1'b1;
  endtask

  task automatic compare_planes();
    int wrong = 0;
    for (int i = 0; i < width() * height(); i++) begin
      if (memory.out_luma[i] !== expected_luma[i]) begin
        wrong++;
        if (wrong <= 8) begin
          note($sformatf("%s: luma (%0d, %0d) is %h, expected %h", case_name, i % width(), i / width(),
                         memory.out_luma[i], expected_luma[i]));
        end
      end
    end
    for (int i = 0; i < width() * height() / 2; i++) begin
      if (memory.out_chroma[i] !== expected_chroma[i]) begin
        wrong++;
        if (wrong <= 8) begin
          note($sformatf("%s: CbCr (%0d, %0d) is %h, expected %h", case_name, i % width(), i / width(),
                         memory.out_chroma[i], expected_chroma[i]));
        end
      end
    end
    if (wrong != 0) fail($sformatf("%s: %0d output samples differ from the model", case_name, wrong));
  endtask

  // Output planes, then EVENTS to H_H against words 18 to 30 of case.hex
  task automatic check_frame();
    int tiles = int'(case_word[31]);
    if (!memory.is_idle()) fail($sformatf("%s: AXI4 transfers outstanding at DONE", case_name));
    if (memory.w_count != tiles * 96) begin
      fail($sformatf("%s: %0d W beats written, expected %0d", case_name, memory.w_count, tiles * 96));
    end
    compare_planes();
    for (int word = 18; word < 31; word++) begin
      expect_register(word < 23 ? EVENTS + 8'(4 * (word - 18)) : H_A + 8'(4 * (word - 23)), case_word[word]);
    end
    expect_register(STATUS, 32'h0, 32'h3);
    write_register(EVENTS, 32'h3f);
    expect_register(EVENTS, 32'h0);
  endtask

  task automatic run_frame();
    program_frame();
    link.send();
    start_frame();
    wait_done();
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // Pairs whose residual lies within 2^14 of the limit T * |w|, on either
  // side of it, in x and in y. FIT_INLIERS counts those inside.
  task automatic test_inlier_edge();
    memory.latency = 20;
    load_case("extra_inlier_edge");
    run_frame();
    if (memory.ar_count != 0 || memory.aw_count != 0) fail("inlier_edge: a frame of WIDTH 0 moved data");
    check_frame();
  endtask

  // Reads and writes offered back to back, each request raised in the
  // cycle after the one before is taken, with the responses held off by
  // 0 to 5 cycles. Every response must carry its own request's value.
  localparam int LITE_REQUESTS = 12;

  logic [7:0]  burst_address [LITE_REQUESTS];
  logic [31:0] burst_value [LITE_REQUESTS];
  logic [1:0]  burst_response [LITE_REQUESTS];
  logic [31:0] burst_data [LITE_REQUESTS];

  task automatic read_back_to_back(int response_delay);
    fork
      begin
        for (int i = 0; i < LITE_REQUESTS; i++) begin
          #(skew);
          s_axil_araddr  = burst_address[i];
          s_axil_arvalid = 1'b1;
          lite_wait(ARREADY);
        end
        #(skew);
        s_axil_arvalid = 1'b0;
      end
      for (int i = 0; i < LITE_REQUESTS; i++) begin
        lite_wait(RVALID);
        repeat (response_delay) @(posedge cfg_clk);
        #(skew);
        s_axil_rready = 1'b1;
        @(posedge cfg_clk);
        burst_data[i]     = s_axil_rdata;
        burst_response[i] = s_axil_rresp;
        #(skew);
        s_axil_rready = 1'b0;
      end
    join
    for (int i = 0; i < LITE_REQUESTS; i++) begin
      logic [1:0] expected_response;
      expected_response = burst_address[i][7] ? SLVERR : OKAY;
      if (burst_response[i] !== expected_response || burst_data[i] !== burst_value[i]) begin
        fail($sformatf("back-to-back read %0d of %s (response delay %0d) gave %b and %h, expected %b and %h",
                       i, name_of(burst_address[i]), response_delay, burst_response[i], burst_data[i],
                       expected_response, burst_value[i]));
      end
    end
  endtask

  task automatic write_back_to_back(int response_delay);
    fork
      begin
        for (int i = 0; i < LITE_REQUESTS; i++) begin
          #(skew);
          s_axil_awaddr  = burst_address[i];
          s_axil_awvalid = 1'b1;
          lite_wait(AWREADY);
        end
        #(skew);
        s_axil_awvalid = 1'b0;
      end
      begin
        for (int i = 0; i < LITE_REQUESTS; i++) begin
          #(skew);
          s_axil_wdata  = burst_value[i];
          s_axil_wstrb  = 4'hf;
          s_axil_wvalid = 1'b1;
          lite_wait(WREADY);
        end
        #(skew);
        s_axil_wvalid = 1'b0;
      end
      for (int i = 0; i < LITE_REQUESTS; i++) begin
        lite_wait(BVALID);
        repeat (response_delay) @(posedge cfg_clk);
        #(skew);
        s_axil_bready = 1'b1;
        @(posedge cfg_clk);
        burst_response[i] = s_axil_bresp;
        #(skew);
        s_axil_bready = 1'b0;
      end
    join
    for (int i = 0; i < LITE_REQUESTS; i++) begin
      logic [1:0] expected_response;
      expected_response = burst_address[i][7] ? SLVERR : OKAY;
      if (burst_response[i] !== expected_response) begin
        fail($sformatf("back-to-back write %0d to %s (response delay %0d) answered %b, expected %b",
                       i, name_of(burst_address[i]), response_delay, burst_response[i], expected_response));
      end
    end
  endtask

  // Writable registers and their writable bits
  localparam int PLAIN_REGISTERS = 11;

  logic [7:0]  plain_address [PLAIN_REGISTERS] = '{
    STRIDE, REF_LUMA, REF_LUMA + 8'h4, REF_LUMA + 8'h8, REF_LUMA + 8'hc, REF_LUMA + 8'h10,
    REF_LUMA + 8'h14, SEED, COLLINEAR_MIN, CURVE0, CURVE0 + 8'h8};
  logic [31:0] plain_mask [PLAIN_REGISTERS] = '{
    32'h0000_ffc0, 32'hffff_ffc0, 32'hffff_ffc0, 32'hffff_ffc0, 32'hffff_ffc0, 32'hffff_ffc0,
    32'hffff_ffc0, 32'hffff_ffff, 32'h0000_ffff, 32'hffff_ffff, 32'hffff_ffff};

  task automatic test_lite_back_to_back();
    logic [31:0] value [PLAIN_REGISTERS];
    logic [31:0] hw_config;
    logic [1:0]  response;

    // distinct values in every writable register, one write at a time
    for (int i = 0; i < PLAIN_REGISTERS; i++) begin
      value[i] = (32'h9e37_79b9 * (i + 1) ^ 32'h5a5a_0f0f) & plain_mask[i];
      write_register(plain_address[i], value[i]);
    end
    reg_read(HW_CONFIG, hw_config, response);

    for (int delay = 0; delay <= 5; delay += (delay < 2 ? 1 : 3)) begin
      // reads, with an unmapped address among them
      for (int i = 0; i < LITE_REQUESTS; i++) begin
        int k = (i * 5 + delay) % PLAIN_REGISTERS;
        burst_address[i] = plain_address[k];
        burst_value[i]   = value[k];
        if (i == 4) begin
          burst_address[i] = HW_CONFIG;
          burst_value[i]   = hw_config;
        end
        if (i == 7) begin
          burst_address[i] = UNMAPPED;
          burst_value[i]   = 32'h0;
        end
      end
      read_back_to_back(delay);

      // writes of new values, one to each register and one unmapped
      for (int i = 0; i < LITE_REQUESTS; i++) begin
        int k = (i * 3 + delay) % PLAIN_REGISTERS;
        if (i < PLAIN_REGISTERS) begin
          value[k]         = (value[k] * 32'd69069 + 32'd1 + 32'(delay)) & plain_mask[k];
          burst_address[i] = plain_address[k];
          burst_value[i]   = value[k];
        end else begin
          burst_address[i] = UNMAPPED;
          burst_value[i]   = 32'hffff_ffff;
        end
      end
      write_back_to_back(delay);
      for (int i = 0; i < PLAIN_REGISTERS; i++) begin
        expect_register(plain_address[i], value[i]);
      end
    end
  endtask

  // Write bursts held off in stretches of 150 to 400 cycles while AWREADY
  // stays high, so the write master runs its addresses as far ahead as it
  // may.
  task automatic test_write_ahead();
    bit finished = 1'b0;
    memory.latency = 20;
    load_case("extra_stall");
    program_frame();
    link.send();
    start_frame();
    fork
      begin
        wait_done();
        finished = 1'b1;
      end
      while (!finished) begin
        int next = memory.w_count + 5 + int'($urandom_range(40));
        while (!finished && memory.w_count < next) @(posedge clk);
        memory.hold_w = 1'b1;
        repeat ($urandom_range(400, 150)) @(posedge clk);
        memory.hold_w = 1'b0;
      end
    join
    note($sformatf("write_ahead: AW led W by up to %0d bursts", aw_lead_peak));
    if (aw_lead_peak != 4) fail($sformatf("write_ahead: AW led W by at most %0d bursts, never by 4", aw_lead_peak));
    check_frame();
  endtask

  // W is held from the start, so the lanes stop in tile 0 and its buffer
  // stays in use. The fetcher may fill tiles 0 and 1 and must then hold
  // RREADY low.
  task automatic test_read_hold();
    int     bound;
    longint deadline;
    memory.latency = 20;
    load_case("extra_stall");
    load_tile_reads();
    bound = int'(tile_reads[0] + tile_reads[1]);
    program_frame();
    link.send();
    memory.hold_w = 1'b1;
    start_frame();
    read_bound = bound;
    deadline = cycle + frame_limit();
    while (r_accepted < bound && cycle < deadline) @(posedge clk);
    if (r_accepted < bound) begin
      fail($sformatf("read_hold: %0d read beats taken with W held, tiles 0 and 1 need %0d", r_accepted, bound));
    end
    repeat (600) @(posedge clk);
    if (memory.w_count != 0) fail("read_hold: a W beat was taken while W was held");
    note($sformatf("read_hold: %0d read beats taken with tile 0 held, tiles 0 and 1 have %0d", r_accepted, bound));
    read_bound = -1;
    memory.hold_w = 1'b0;
    wait_done();
    check_frame();
  endtask

  // A frame turned by 174 degrees, so that lane 1 lies left of lane 0 in
  // the reference. A group that enters a new word column and a new lower
  // row at once misses two words of one bank and must wait for the second.
  task automatic test_turn();
    longint window;
    real    samples;
    real    lane_use;
    memory.latency = 20;
    load_case("extra_turn");
    run_frame();
    check_frame();

    // The turn is far from steep, so at two lanes every luma group must
    // keep both samples. A tile marked steep by mistake halves its issue
    // rate, which only the lane use shows.
    samples  = real'(width()) * real'(height()) * 1.5;
    window   = memory.last_w_cycle - memory.first_w_cycle;
    lane_use = window > 0 ? 100.0 * samples / (real'(LANES) * real'(window)) : 0.0;
    note($sformatf("turn: %0.0f samples in %0d W cycles at %0d lanes, lane use %0.2f%%", samples, window, LANES,
                   lane_use));
    if (lane_use < 95.0) begin
      fail($sformatf("turn: lane use %0.2f%% over the warp, under 95%%", lane_use));
    end
  endtask

  // A frame mirrored and turned by about 77 degrees at a zoom of 0.62. At
  // two lanes its tiles are marked steep and issued one sample a group.
  // Three luma groups enter a new lower row and a new word at once with
  // their upper-left word in the window: lane 0 misses three words, two of
  // them in one bank, and its lower-left tap must wait for the second read
  // of that bank. Taken early, the tap comes from another word and the
  // output differs.
  task automatic test_cover();
    memory.latency = 20;
    load_case("extra_cover");
    run_frame();
    check_frame();
  endtask

  // ====================================================================
  // Memory latency
  // ====================================================================

  // The reset_frame case run as the workload is, with the memory answering
  // after 182 cycles: the NoC's 150 ns round trip at 1.2 GHz and the two
  // cycles of the read slices. +latency=N sets another latency.
  task automatic test_long_latency();
    int     latency = 182;
    longint start;
    longint window;
    real    samples;
    void'($value$plusargs("latency=%d", latency));
    memory.latency = latency;
    load_case("reset_frame");
    program_frame();
    link.send();
    start_frame();
    start = write_taken_cycle();
    wait_done();
    check_frame();

    samples = real'(width()) * real'(height()) * 1.5;
    window  = memory.last_w_cycle - memory.first_w_cycle;
    if (window <= 0 || memory.first_ar_cycle < 0) begin
      fail($sformatf("long_latency: no read or write window (%0d W cycles)", window));
      return;
    end
    note($sformatf("long_latency: %0d tiles at %0d lanes, latency %0d, fit %0d cycles, %0d R beats, %0.0f samples in %0d W cycles, up to %0d bursts outstanding",
                   case_word[31], LANES, latency, memory.first_ar_cycle - start, memory.r_count, samples, window,
                   memory.peak_outstanding));
    $display("FIGURE long_latency_lane_util_pct %0.2f", 100.0 * samples / (real'(LANES) * real'(window)));
    $display("FIGURE long_latency_frame_cycles %0d", irq_change_cycle - start);
  endtask

  // ====================================================================
  // Interrupt mask and revision
  // ====================================================================

  // Waits for an event by reading EVENTS, for frames that end while irq
  // is held low
  task automatic wait_event(int index);
    logic [31:0] events;
    logic [1:0]  response;
    longint      deadline = cycle + frame_limit();
    do begin
      reg_read(EVENTS, events, response);
    end while (events[index] !== 1'b1 && cycle < deadline);
    if (events[index] !== 1'b1) begin
      fail($sformatf("%s: EVENTS bit %0d not set within %0d cycles", case_name, index, frame_limit()));
      return;
    end
    memory.expect_idle = 1'b1;
  endtask

  task automatic wait_warp(int beats);
    longint deadline = cycle + frame_limit();
    while (memory.w_count < beats && cycle < deadline) @(posedge clk);
    if (memory.w_count < beats) fail($sformatf("%s: fewer than %0d W beats written", case_name, beats));
  endtask

  // A register write that moves irq to the given level. Returns the clk
  // cycles from the edge that takes the write to the first edge that
  // samples irq at that level.
  task automatic write_until_irq(logic [7:0] address, logic [31:0] data, logic level, output int delay);
    longint taken;
    longint deadline;
    delay = -1;
    if (irq !== !level) begin
      fail($sformatf("irq is %b before the write of %h to %s", irq, data, name_of(address)));
      return;
    end
    write_register(address, data);
    taken    = write_taken_cycle();
    deadline = cycle + 64;
    while (irq_level !== level && cycle < deadline) @(posedge clk);
    if (irq_level !== level || irq_change_cycle <= taken) begin
      fail($sformatf("irq not %b within 64 cycles of the write of %h to %s", level, data, name_of(address)));
      return;
    end
    delay = int'(irq_change_cycle - taken);
  endtask

  // IRQ_MASK and IRQ_ENABLE against their expected values, and irq against
  // the enabled events unless MASK is set
  task automatic expect_mask(logic mask, logic [5:0] enable, logic [5:0] events, string what);
    logic expected;
    expect_register(IRQ_MASK, {31'h0, mask});
    expect_register(IRQ_ENABLE, {26'h0, enable});
    expected = !mask && (enable & events) != 6'h0;
    repeat (16) @(posedge clk);
    if (irq !== expected) fail($sformatf("irq is %b %s with MASK %b, expected %b", irq, what, mask, expected));
  endtask

  // A read and a write of IRQ_MASK raised in one cycle. Taken together,
  // the read returns the value from before the write.
  task automatic collide_mask(logic previous, logic next);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    fork
      reg_write(IRQ_MASK, {4{7'h0, next}}, write_response);
      reg_read(IRQ_MASK, data, read_response);
    join
    if (read_response !== OKAY || write_response !== OKAY) begin
      fail($sformatf("IRQ_MASK read and write together answered %b and %b", read_response, write_response));
    end
    if (read_taken_cycle != write_taken_cycle()) begin
      fail("IRQ_MASK read and write raised together were taken in different cycles");
    end else if (data !== {31'h0, previous}) begin
      fail($sformatf("IRQ_MASK read with its write of %b in one cycle gave %h, expected %b", next, data, previous));
    end
    expect_register(IRQ_MASK, {31'h0, next});
  endtask

  // A write with AW and W taken 16 cfg_clk cycles apart, during which MASK
  // must stay 0 and irq high, whatever the beat or address before it held
  task automatic write_apart(logic [7:0] address, logic [31:0] data, bit aw_first);
    logic [31:0] mask_data;
    logic [1:0]  response;
    string       order = aw_first ? "AW before W" : "W before AW";
    @(posedge cfg_clk);
    #(skew);
    if (aw_first) begin
      s_axil_awaddr  = address;
      s_axil_awvalid = 1'b1;
    end else begin
      s_axil_wdata  = data;
      s_axil_wstrb  = 4'hf;
      s_axil_wvalid = 1'b1;
    end
    lite_wait(aw_first ? AWREADY : WREADY);
    #(skew);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;

    // the write is open
    repeat (32) begin
      @(posedge clk);
      if (irq !== 1'b1) fail($sformatf("irq is %b with a write to %s open, %s", irq, name_of(address), order));
    end
    reg_read(IRQ_MASK, mask_data, response);
    if (response !== OKAY || mask_data !== 32'h0) begin
      fail($sformatf("IRQ_MASK reads %h with a write to %s open, %s", mask_data, name_of(address), order));
    end

    @(posedge cfg_clk);
    #(skew);
    if (aw_first) begin
      s_axil_wdata  = data;
      s_axil_wstrb  = 4'hf;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_awaddr  = address;
      s_axil_awvalid = 1'b1;
    end
    s_axil_bready = 1'b1;
    lite_wait(aw_first ? WREADY : AWREADY);
    #(skew);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    lite_wait(BVALID);
    response = s_axil_bresp;
    #(skew);
    s_axil_bready = 1'b0;
    if (response !== OKAY) fail($sformatf("write to %s, %s, answered %b", name_of(address), order, response));
  endtask

  // IRQ_MASK from reset, then written with every WSTRB value and each byte
  // copied onto every lane. Only bit 0 of lane 0 is MASK, and irq shows it.
  task automatic test_mask_lanes();
    logic [7:0]  bytes [4] = '{8'h01, 8'hfe, 8'hff, 8'h00};
    logic [7:0]  neighbours [3] = '{H_H, HW_CONFIG, UNMAPPED};
    logic [1:0]  response;
    logic [5:0]  events;
    logic [5:0]  enable = 6'h1;
    logic        mask = 1'b0;
    string       what;

    // reset value, then an enabled event
    expect_register(IRQ_MASK, 32'h0);
    memory.latency = 20;
    load_case("extra_inlier_edge");
    run_frame();
    events = case_word[18][5:0];
    expect_register(EVENTS, case_word[18]);
    expect_mask(1'b0, enable, events, "at DONE");

    // IRQ_MASK, each write from the value that the byte would change
    for (int strobe = 0; strobe < 16; strobe++) begin
      foreach (bytes[b]) begin
        mask = !bytes[b][0];
        write_register(IRQ_MASK, {31'h0, mask});
        if (strobe[0]) mask = bytes[b][0];
        write_register(IRQ_MASK, {4{bytes[b]}}, 4'(strobe));
        what = $sformatf("after IRQ_MASK written with %h and WSTRB %b", {4{bytes[b]}}, 4'(strobe));
        expect_mask(mask, enable, events, what);
      end
    end

    // its neighbours, with MASK at 0 and at 1
    for (int level = 0; level < 2; level++) begin
      mask = 1'(level);
      write_register(IRQ_MASK, {31'h0, mask});
      for (int strobe = 0; strobe < 16; strobe++) begin
        foreach (bytes[b]) begin
          write_register(IRQ_ENABLE, {4{bytes[b]}}, 4'(strobe));
          if (strobe[0]) enable = bytes[b][5:0];
          what = $sformatf("after IRQ_ENABLE written with %h and WSTRB %b", {4{bytes[b]}}, 4'(strobe));
          expect_mask(mask, enable, events, what);
        end
        foreach (neighbours[n]) begin
          reg_write(neighbours[n], 32'hffff_ffff, response, 4'(strobe));
          if (response !== (neighbours[n] == UNMAPPED ? SLVERR : OKAY)) begin
            fail($sformatf("write of ones to %s answered %b", name_of(neighbours[n]), response));
          end
          what = $sformatf("after %s written with ones and WSTRB %b", name_of(neighbours[n]), 4'(strobe));
          expect_mask(mask, enable, events, what);
        end
      end
    end

    // one bit written against the others, so that only bit 0 sets MASK
    for (int k = 0; k < 32; k++) begin
      write_register(IRQ_MASK, 32'h1 << k);
      expect_mask(k == 0, enable, events, $sformatf("after IRQ_MASK written with bit %0d alone", k));
      write_register(IRQ_MASK, ~(32'h1 << k));
      expect_mask(k != 0, enable, events, $sformatf("after IRQ_MASK written with all bits but %0d", k));
    end

    // address bits 1:0 are ignored
    write_register(IRQ_MASK + 8'd3, 32'h0000_0001);
    expect_register(IRQ_MASK + 8'd1, 32'h1);
    write_register(IRQ_MASK + 8'd2, 32'h0000_0100);
    expect_register(IRQ_MASK + 8'd3, 32'h0);

    // read and write of IRQ_MASK together
    collide_mask(1'b0, 1'b1);
    collide_mask(1'b1, 1'b0);

    // AW and W apart, after a beat with bit 0 set and then after an
    // address of IRQ_MASK
    write_register(IRQ_ENABLE, 32'h1 << DONE);
    write_apart(IRQ_MASK, 32'h0, 1'b1);
    write_apart(IRQ_ENABLE, 32'h1 << DONE, 1'b0);
    expect_mask(1'b0, 6'h1, events, "after writes with AW and W apart");
    write_register(EVENTS, 32'h3f);
  endtask

  // irq is held low while MASK is 1 and follows a write of MASK by the
  // delay of a write of the enables. EVENTS and IRQ_ENABLE keep their
  // values and function through it.
  task automatic test_mask_irq();
    int enable_fall;
    int enable_rise;
    int mask_fall;
    int mask_rise;
    int delay;
    memory.latency = 20;
    load_case("extra_inlier_edge");
    run_frame();
    expect_register(EVENTS, case_word[18]);

    // the enables' delay, then MASK's
    write_until_irq(IRQ_ENABLE, 32'h0, 1'b0, enable_fall);
    write_until_irq(IRQ_ENABLE, 32'h1 << DONE, 1'b1, enable_rise);
    write_until_irq(IRQ_MASK, 32'h1, 1'b0, mask_fall);
    irq_held_low = 1'b1;
    note($sformatf("mask_irq: irq falls %0d cycles after IRQ_ENABLE is taken and %0d after IRQ_MASK",
                   enable_fall, mask_fall));
    if (mask_fall != enable_fall) fail("mask_irq: irq falls after IRQ_MASK and IRQ_ENABLE by different delays");

    // enables and events while MASK is 1
    expect_register(EVENTS, case_word[18]);
    expect_register(IRQ_ENABLE, 32'h1 << DONE);
    write_register(IRQ_ENABLE, 32'h3f);
    expect_register(IRQ_ENABLE, 32'h3f);
    repeat (200) @(posedge clk);
    expect_register(EVENTS, case_word[18]);
    write_register(EVENTS, 32'h3f);
    expect_register(EVENTS, 32'h0);

    // a frame ends while MASK is 1
    program_frame();
    link.send();
    start_frame();
    write_register(CTRL, START);
    wait_event(DONE);
    expect_register(EVENTS, case_word[18] | (32'h1 << START_IGNORED));
    expect_register(IRQ_ENABLE, 32'h1 << DONE);
    expect_register(IRQ_MASK, 32'h1);
    expect_register(STATUS, 32'h0, 32'h3);
    irq_held_low = 1'b0;
    write_until_irq(IRQ_MASK, 32'h0, 1'b1, mask_rise);
    note($sformatf("mask_irq: irq rises %0d cycles after IRQ_ENABLE is taken and %0d after IRQ_MASK",
                   enable_rise, mask_rise));
    if (mask_rise != enable_rise) fail("mask_irq: irq rises after IRQ_MASK and IRQ_ENABLE by different delays");
    write_until_irq(IRQ_ENABLE, 32'h0, 1'b0, delay);
    write_until_irq(IRQ_ENABLE, 32'h1 << START_IGNORED, 1'b1, delay);
    write_until_irq(EVENTS, 32'h1 << START_IGNORED, 1'b0, delay);
    write_until_irq(IRQ_ENABLE, 32'h1 << DONE, 1'b1, delay);
    write_until_irq(IRQ_MASK, 32'h1, 1'b0, delay);
    if (delay != mask_fall) fail("mask_irq: irq falls after IRQ_MASK by a delay that changes");
    write_until_irq(IRQ_MASK, 32'h0, 1'b1, delay);
    if (delay != mask_rise) fail("mask_irq: irq rises after IRQ_MASK by a delay that changes");
    check_frame();

    // MASK cleared with no enabled event set, and set again
    write_register(IRQ_MASK, 32'h1);
    expect_mask(1'b1, 6'h1, 6'h0, "with no event set");
    write_register(IRQ_MASK, 32'h0);
    expect_mask(1'b0, 6'h1, 6'h0, "with no event set");
  endtask

  // Ones written into every register but CTRL, as a driver of release 1.2
  // may do, leave MASK at 0 and irq following the enabled events.
  task automatic test_enable_ones();
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    expect_register(IRQ_ENABLE, 32'h3f);
    for (int word = 2; word < 32; word++) begin
      write_register(8'(4 * word), 32'hffff_ffff);
    end
    expect_register(IRQ_MASK, 32'h0);
    expect_register(IRQ_ENABLE, 32'h3f);
    expect_register(HW_CONFIG, {20'h0, 4'(REVISION), 6'h0, 2'(LANES)});

    memory.latency = 20;
    load_case("extra_inlier_edge");
    program_frame();
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    link.send();
    start_frame();
    wait_done();
    expect_register(IRQ_MASK, 32'h0);
    check_frame();
    repeat (16) @(posedge clk);
    if (irq !== 1'b0) fail("enable_ones: irq is high after EVENTS are cleared");

    // START while busy sets START_IGNORED, which the ones enable
    program_frame();
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    link.send();
    start_frame();
    write_register(CTRL, START);
    begin
      longint deadline = cycle + 400;
      while (irq !== 1'b1 && cycle < deadline) @(posedge clk);
    end
    if (irq !== 1'b1) fail("enable_ones: irq did not rise with START_IGNORED");
    wait_event(DONE);
    expect_register(EVENTS, case_word[18] | (32'h1 << START_IGNORED));
    write_register(EVENTS, 32'h3f);
    repeat (16) @(posedge clk);
    if (irq !== 1'b0) fail("enable_ones: irq is high after EVENTS are cleared");
  endtask

  // Every word from 0x84 up, and bytes within words, answer SLVERR with
  // read data 0, with MASK at 0 and at 1, and their writes reach no register.
  task automatic test_unmapped();
    logic [31:0] kept [33];
    logic [31:0] value [PLAIN_REGISTERS];
    logic [31:0] data;
    logic [1:0]  response;
    logic [7:0]  address;
    logic [7:0]  offsets [4] = '{8'h85, 8'ha6, 8'hc7, 8'hff};
    for (int i = 0; i < PLAIN_REGISTERS; i++) begin
      value[i] = (32'h9e37_79b9 * (i + 3) ^ 32'h0f0f_5a5a) & plain_mask[i];
      write_register(plain_address[i], value[i]);
    end
    write_register(IRQ_ENABLE, 32'h3e);

    for (int level = 0; level < 2; level++) begin
      write_register(IRQ_MASK, level);

      // MASK shows in IRQ_MASK alone
      expect_register(CTRL, 32'h0);
      expect_register(IRQ_ENABLE, 32'h3e);
      expect_register(STATUS, 32'h0);
      expect_register(EVENTS, 32'h0);
      expect_register(HW_CONFIG, {20'h0, 4'(REVISION), 6'h0, 2'(LANES)});
      for (int i = 0; i < PLAIN_REGISTERS; i++) begin
        expect_register(plain_address[i], value[i]);
      end
      for (int word = 0; word < 33; word++) begin
        reg_read(8'(4 * word), kept[word], response);
      end
      for (int i = 0; i < 35; i++) begin
        address = i < 31 ? 8'h84 + 8'(4 * i) : offsets[i - 31];
        reg_read(address, data, response);
        if (response !== SLVERR || data !== 32'h0) begin
          fail($sformatf("read of unmapped %h with MASK %0d gave %b and %h", address, level, response, data));
        end
        reg_write(address, 32'hffff_ffff, response);
        if (response !== SLVERR) fail($sformatf("write to unmapped %h answered %b", address, response));
        expect_register(IRQ_MASK, level);
      end
      for (int word = 0; word < 33; word++) begin
        if (word != 2 && word != 3) expect_register(8'(4 * word), kept[word]);
      end
    end
    write_register(IRQ_MASK, 32'h0);
  endtask

  // HW_CONFIG holds REVISION and LANES, reads 0 elsewhere and ignores
  // writes and the register reset
  task automatic test_revision();
    logic [31:0] expected = {20'h0, 4'(REVISION), 6'h0, 2'(LANES)};
    expect_register(HW_CONFIG, expected);
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_register(HW_CONFIG, 32'hffff_ffff, 4'(strobe));
      expect_register(HW_CONFIG, expected);
      write_register(HW_CONFIG, 32'h0, 4'(strobe));
      expect_register(HW_CONFIG, expected);
    end
    write_register(IRQ_MASK, 32'h1);
    expect_register(HW_CONFIG, expected);
    cfg_reset();
    repeat (8) @(posedge cfg_clk);
    expect_register(HW_CONFIG, expected);
    expect_register(IRQ_MASK, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // A read of IRQ_MASK and a write of 1 to it taken, with their responses
  // held off, and a read of IRQ_ENABLE offered behind them
  task automatic owe_responses();
    @(posedge cfg_clk);
    #(skew);
    s_axil_araddr  = IRQ_MASK;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b0;
    s_axil_awaddr  = IRQ_MASK;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = 32'h0101_0101;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b0;
    fork
      begin
        lite_wait(ARREADY);
        #(skew);
        s_axil_arvalid = 1'b0;
      end
      begin
        lite_wait(AWREADY);
        #(skew);
        s_axil_awvalid = 1'b0;
      end
      begin
        lite_wait(WREADY);
        #(skew);
        s_axil_wvalid = 1'b0;
      end
    join
    while (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
    #(skew);
    s_axil_araddr  = IRQ_ENABLE;
    s_axil_arvalid = 1'b1;
    @(posedge cfg_clk);
  endtask

  // cfg_rst_n low for 4 cfg_clk cycles from the next edge. The requests
  // are dropped after the first edge that samples it low, and the task
  // returns after the first edge that samples it high, where a master may
  // raise its first request.
  task automatic cfg_reset();
    @(posedge cfg_clk);
    #(skew);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(skew);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(skew);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    #(skew);
  endtask

  function automatic void expect_first_access(longint taken, string what);
    if (taken != cfg_release_cycle + 8) begin
      fail($sformatf("mask_cfg_reset: %s taken %0d cfg_clk edges after cfg_rst_n rose, not 4",
                     what, (taken - cfg_release_cycle) / 2));
    end
  endfunction

  // The register domain reset alone in mid-frame with MASK set and AXI4-Lite
  // responses owed. It clears MASK with the enables and keeps the events,
  // and IRQ_MASK is accessed in the first cycle after it.
  task automatic test_mask_cfg_reset();
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    int          tiles;
    int          delay;
    memory.latency = 20;

    // first access a read
    load_case("extra_turn");
    tiles = int'(case_word[31]);
    program_frame();
    write_register(IRQ_MASK, 32'h1);
    link.send();
    start_frame();
    wait_warp(tiles * 24);
    owe_responses();
    note("mask_cfg_reset: cfg_rst_n low for 4 cfg_clk cycles in mid-frame, MASK set, responses owed");
    cfg_reset();
    read_now(IRQ_MASK, data, read_response);
    expect_first_access(read_taken_cycle, "the read of IRQ_MASK");
    if (read_response !== OKAY || data !== 32'h0) begin
      fail($sformatf("mask_cfg_reset: first read of IRQ_MASK gave %b and %h, expected OKAY and 0",
                     read_response, data));
    end
    if (memory.w_count >= tiles * 96) fail("mask_cfg_reset: the frame ended before the register reset");
    expect_register(IRQ_ENABLE, 32'h0);
    if (irq !== 1'b0) fail("mask_cfg_reset: irq is high after the register reset");
    write_register(IRQ_ENABLE, 32'h1 << DONE);
    wait_done();
    check_frame();

    // first accesses a write of 1 and a read, in one cycle
    program_frame();
    write_register(IRQ_MASK, 32'h1);
    link.send();
    start_frame();
    wait_warp(tiles * 24);
    owe_responses();
    note("mask_cfg_reset: cfg_rst_n low again, then a write and a read of IRQ_MASK together");
    cfg_reset();
    fork
      write_now(IRQ_MASK, 32'h0101_0101, write_response);
      read_now(IRQ_MASK, data, read_response);
    join
    expect_first_access(read_taken_cycle, "the read of IRQ_MASK");
    expect_first_access(write_taken_cycle(), "the write of IRQ_MASK");
    if (read_response !== OKAY || write_response !== OKAY || data !== 32'h0) begin
      fail($sformatf("mask_cfg_reset: first write and read of IRQ_MASK gave %b, %b and %h, expected OKAY and 0",
                     write_response, read_response, data));
    end
    if (memory.w_count >= tiles * 96) fail("mask_cfg_reset: the frame ended before the register reset");
    expect_register(IRQ_MASK, 32'h1);
    expect_register(IRQ_ENABLE, 32'h0);
    wait_event(DONE);
    irq_held_low = 1'b1;
    write_register(IRQ_ENABLE, 32'h1 << DONE);
    repeat (64) @(posedge clk);
    irq_held_low = 1'b0;
    write_until_irq(IRQ_MASK, 32'h0, 1'b1, delay);
    check_frame();
  endtask

  // The core reset alone keeps the register file, MASK included, and an
  // access to IRQ_MASK offered in the first cycle after it is taken once
  // the core has left reset.
  task automatic expect_after_core_reset(string what);
    if (read_taken_cycle <= core_low_cycle + 3) begin
      fail($sformatf("mask_core_reset: %s taken %0d clk edges after rst_n was last sampled low",
                     what, read_taken_cycle - core_low_cycle));
    end
    if (read_taken_cycle > core_low_cycle + 16) begin
      fail($sformatf("mask_core_reset: %s taken only %0d clk edges after rst_n was last sampled low",
                     what, read_taken_cycle - core_low_cycle));
    end
  endtask

  task automatic test_mask_core_reset();
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_done = 1'b0;
    bit          write_done = 1'b0;
    int          tiles;
    int          delay;
    memory.latency = 20;

    // in mid-warp, with a write and a read of IRQ_MASK offered
    load_case("extra_turn");
    tiles = int'(case_word[31]);
    program_frame();
    write_register(IRQ_MASK, 32'h1);
    link.send();
    start_frame();
    wait_warp(tiles * 24);
    fork
      begin
        reg_write(IRQ_MASK, 32'h0101_0101, write_response);
        write_done = 1'b1;
      end
      begin
        reg_read(IRQ_MASK, data, read_response);
        read_done = 1'b1;
      end
    join_none
    while (s_axil_awvalid !== 1'b1 || s_axil_arvalid !== 1'b1) @(posedge clk);
    note("mask_core_reset: rst_n low for 8 cycles in mid-warp, MASK set, IRQ_MASK accessed");
    #(skew);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(skew);
    rst_n = 1'b1;
    memory.expect_idle = 1'b1;
    if (read_done) read_now(IRQ_MASK, data, read_response);
    while (!(read_done && write_done)) @(posedge clk);
    expect_after_core_reset("the read of IRQ_MASK");
    if (read_response !== OKAY || write_response !== OKAY || data !== 32'h1) begin
      fail($sformatf("mask_core_reset: IRQ_MASK across the reset gave %b, %b and %h, expected OKAY and 1",
                     write_response, read_response, data));
    end
    expect_register(IRQ_MASK, 32'h1);
    expect_register(IRQ_ENABLE, 32'h1 << DONE);
    expect_register(EVENTS, 32'h0);
    expect_register(STATUS, 32'h0, 32'h3);
    if (irq !== 1'b0) fail("mask_core_reset: irq is high after the core reset");

    // MASK still holds irq low
    load_case("extra_inlier_edge");
    program_frame();
    link.send();
    start_frame();
    irq_held_low = 1'b1;
    wait_event(DONE);
    expect_register(IRQ_ENABLE, 32'h1 << DONE);
    irq_held_low = 1'b0;
    write_until_irq(IRQ_MASK, 32'h0, 1'b1, delay);
    check_frame();

    // idle, then a write of 0 and a read of IRQ_MASK in the first cycle
    write_register(IRQ_MASK, 32'h1);
    @(posedge cfg_clk);
    note("mask_core_reset: rst_n low for 8 cycles, then a write and a read of IRQ_MASK together");
    #(skew);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(skew);
    rst_n = 1'b1;
    fork
      write_now(IRQ_MASK, 32'h0, write_response);
      read_now(IRQ_MASK, data, read_response);
    join
    expect_after_core_reset("the read of IRQ_MASK");
    if (read_taken_cycle != write_taken_cycle()) begin
      fail("mask_core_reset: the write and read of IRQ_MASK were taken in different cycles");
    end
    if (read_response !== OKAY || write_response !== OKAY || data !== 32'h1) begin
      fail($sformatf("mask_core_reset: IRQ_MASK after the reset gave %b, %b and %h, expected OKAY and 1",
                     write_response, read_response, data));
    end
    expect_register(IRQ_MASK, 32'h0);
    run_frame();
    check_frame();
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  longint watchdog_cycles = 100000;
  string  test = "";

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end

    repeat (16) @(posedge clk);
    @(posedge cfg_clk);
    #(skew);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    memory.expect_idle = 1'b1;
    repeat (8) @(posedge clk);

    case (test)
      "inlier_edge":       test_inlier_edge();
      "lite_back_to_back": test_lite_back_to_back();
      "write_ahead":       test_write_ahead();
      "read_hold":         test_read_hold();
      "turn":              test_turn();
      "cover":             test_cover();
      "long_latency":      test_long_latency();
      "mask_lanes":        test_mask_lanes();
      "mask_irq":          test_mask_irq();
      "enable_ones":       test_enable_ones();
      "unmapped":          test_unmapped();
      "revision":          test_revision();
      "mask_cfg_reset":    test_mask_cfg_reset();
      "mask_core_reset":   test_mask_core_reset();
      default:             fail({"unknown test ", test});
    endcase
    finish();
  end

  task automatic finish();
    repeat (4) @(posedge clk);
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
