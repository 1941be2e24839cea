// ----------------------------------------------------------------------
// tnr_scan_tb.sv: shift test of every scan chain in the netlist
// ----------------------------------------------------------------------

module tnr_scan_tb;

  `include "tnr_scan_chains.svh"

  localparam real PERIOD_NS   = 10.0;
  localparam int  CYCLES      = 2 * MAX_LENGTH + 64;
  localparam int  MIN_OVERLAP = 32;

  // ====================================================================
  // Design
  // ====================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          corr_ready;
  wire          irq;
  wire  [31:0]  m_axi_rd_araddr;
  wire  [7:0]   m_axi_rd_arlen;
  wire          m_axi_rd_arvalid;
  wire          m_axi_rd_rready;
  wire  [31:0]  m_axi_wr_awaddr;
  wire  [7:0]   m_axi_wr_awlen;
  wire          m_axi_wr_awvalid;
  wire  [127:0] m_axi_wr_wdata;
  wire          m_axi_wr_wlast;
  wire          m_axi_wr_wvalid;
  wire          m_axi_wr_bready;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;

  // Both clocks run from one 100 MHz source in shift
  tnr dut (
    .clk              (clk),
    .cfg_clk          (clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (1'b0),
    .m_axi_rd_rdata   (128'h0),
    .m_axi_rd_rresp   (2'b00),
    .m_axi_rd_rlast   (1'b0),
    .m_axi_rd_rvalid  (1'b0),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (1'b0),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (1'b0),
    .m_axi_wr_bresp   (2'b00),
    .m_axi_wr_bvalid  (1'b0),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .corr_valid       (1'b0),
    .corr_ready       (corr_ready),
    .corr_data        (64'h0),
    .corr_last        (1'b0),
    .corr_empty       (1'b0),
    .s_axil_awaddr    (8'h0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (32'h0),
    .s_axil_wstrb     (4'h0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b0),
    .s_axil_araddr    (8'h0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b0),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Macro clocks
  // ====================================================================

  // scan_en opens every SRAM gate through its test pin, so the clock pin
  // of every macro must rise on every shift edge
  localparam int MACROS = 12;

  string macro_name [MACROS] = '{
    "u_corr_store.corr_ram[0]", "u_corr_store.corr_ram[1]", "u_tap_fetch.luma_bank[0]",
    "u_tap_fetch.luma_bank[1]", "u_tap_fetch.luma_bank[2]", "u_tap_fetch.luma_bank[3]",
    "u_tap_fetch.chroma_bank[0]", "u_tap_fetch.chroma_bank[1]", "u_tap_fetch.chroma_bank[2]",
    "u_tap_fetch.chroma_bank[3]", "u_tap_fetch.cur_bank[0]", "u_tap_fetch.cur_bank[1]"};
  wire   macro_clock [MACROS];
  int    macro_edges [MACROS];

  assign macro_clock[0]  = dut.\u_corr_store.corr_ram[0].u_sram.u_macro .clk;
  assign macro_clock[1]  = dut.\u_corr_store.corr_ram[1].u_sram.u_macro .clk;
  assign macro_clock[2]  = dut.\u_tap_fetch.luma_bank[0].u_sram.u_macro .clk;
  assign macro_clock[3]  = dut.\u_tap_fetch.luma_bank[1].u_sram.u_macro .clk;
  assign macro_clock[4]  = dut.\u_tap_fetch.luma_bank[2].u_sram.u_macro .clk;
  assign macro_clock[5]  = dut.\u_tap_fetch.luma_bank[3].u_sram.u_macro .clk;
  assign macro_clock[6]  = dut.\u_tap_fetch.chroma_bank[0].u_sram.u_macro .clk;
  assign macro_clock[7]  = dut.\u_tap_fetch.chroma_bank[1].u_sram.u_macro .clk;
  assign macro_clock[8]  = dut.\u_tap_fetch.chroma_bank[2].u_sram.u_macro .clk;
  assign macro_clock[9]  = dut.\u_tap_fetch.chroma_bank[3].u_sram.u_macro .clk;
  assign macro_clock[10] = dut.\u_tap_fetch.cur_bank[0].u_sram.u_macro .clk;
  assign macro_clock[11] = dut.\u_tap_fetch.cur_bank[1].u_sram.u_macro .clk;

  for (genvar index = 0; index < MACROS; index++) begin : macro_count
    initial macro_edges[index] = 0;

    always @(posedge macro_clock[index]) begin
      if (macro_clock[index] === 1'b1) begin
        macro_edges[index]++;
      end
    end
  end

  // ====================================================================
  // Patterns
  // ====================================================================

  // A different pseudo-random stream on every chain, so a chain that is
  // too long, too short or crossed with another cannot match
  logic sent       [CHAINS][CYCLES];
  logic received   [CHAINS][CYCLES];
  int   wrong_flop [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0100_0193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[0];
      end
    end
  end

  // ====================================================================
  // Shift
  // ====================================================================

  // The inputs change a quarter period before the rising edge and the
  // outputs are sampled there, so chains on either edge shift one bit a
  // period and bit n reaches scan_out at sample n plus the chain length.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong_flop[chain] = -1;
    end
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > MAX_LENGTH) begin
        check_flops(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 4.0);
    end
    report();
    $finish;
  end

  // ====================================================================
  // Results
  // ====================================================================

  function automatic bit stream_matches(int chain, int delay, logic inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The delay and polarity at which scan_out repeats scan_in, or -1
  function automatic int measured_length(int chain, output logic inverted);
    for (int delay = 1; delay <= CYCLES - MIN_OVERLAP; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (stream_matches(chain, delay, 1'(polarity))) begin
          inverted = 1'(polarity);
          return delay;
        end
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  // At sample n the flop at position p holds the bit sent at sample
  // n - 1 - p, inverted p + 1 times. Every sample after the chains are
  // full is checked, so two flops that trade places cannot pass by chance.
  task automatic check_flops(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_flop[chain][position] !== (sent[chain][cycle - 1 - position] ^ 1'(position % 2 == 0))) begin
          if (wrong_flop[chain] < 0 || position < wrong_flop[chain]) begin
            wrong_flop[chain] = position;
          end
          break;
        end
      end
    end
  endtask

  // Every scan flop has only QN, so a chain of odd length inverts
  task automatic report();
    int failed = 0;
    int idle = 0;
    $display("SCAN chain         clock  length  measured  inverted  flop order  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic  inverted;
      int    length;
      int    wrong;
      bit    pass;
      string polarity;
      string order;
      string result;
      length   = measured_length(chain, inverted);
      wrong    = wrong_flop[chain];
      pass     = length == CHAIN_LENGTH[chain] && inverted === 1'(CHAIN_LENGTH[chain] % 2) && wrong < 0;
      polarity = length < 0 ? "-" : inverted ? "yes" : "no";
      order    = wrong < 0 ? "as listed" : $sformatf("off at %0d", wrong);
      result   = pass ? "pass" : "FAIL";
      if (!pass) begin
        failed++;
      end
      $display("SCAN %5d  %12s  %6d  %8d  %8s  %10s  %6s", chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain],
               length, polarity, order, result);
    end
    $display("SCAN macro clock pin                        edges  result");
    for (int index = 0; index < MACROS; index++) begin
      bit pass;
      pass = macro_edges[index] == CYCLES;
      if (!pass) begin
        idle++;
      end
      $display("SCAN macro %-32s %6d of %0d  %s", {macro_name[index], ".clk"}, macro_edges[index], CYCLES,
               pass ? "pass" : "FAIL");
    end
    if (failed == 0 && idle == 0) begin
      $display("SCAN PASS: %0d of %0d chains shift as listed, %0d macro clocks run on every shift edge",
               CHAINS, CHAINS, MACROS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains, %0d of %0d macro clocks", failed, CHAINS, idle, MACROS);
      $error("%0d scan chains failed the shift and %0d macro clocks missed shift edges", failed, idle);
    end
  endtask

endmodule
