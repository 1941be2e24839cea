// ----------------------------------------------------------------------
// tnr_reset_tb.sv: control outputs and macro clocks known after reset
// ----------------------------------------------------------------------

module tnr_reset_tb;

  // The resets are held low for the specification's minimum, 8 clk and
  // 4 cfg_clk cycles, and the outputs are watched for a while after.
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  // cfg_clk toggles on every rising edge of clk, so its rising edges
  // coincide with every other one of clk
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always begin
    #0.5 clk = 1'b1;
    cfg_clk = !cfg_clk;
    #0.5 clk = 1'b0;
  end

  // ====================================================================
  // Design
  // ====================================================================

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
  wire          corr_ready;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire          irq;
  wire  [15:0]  scan_out;

  // Every input is idle: no valid, no ready, data and scan held at 0
  tnr dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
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
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Control outputs
  // ====================================================================

  // Control outputs are every valid, ready, last and response output,
  // the interrupt and every AXI4-Lite output. The AXI4 address, length
  // and write data count only while their valid is high, and scan_out
  // only in shift, so they are left out.
  localparam int OUTPUTS = 16;

  string       output_name [OUTPUTS] = '{
    "m_axi_rd_arvalid", "m_axi_rd_rready", "m_axi_wr_awvalid", "m_axi_wr_wvalid",
    "m_axi_wr_wlast", "m_axi_wr_bready", "corr_ready", "irq",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "s_axil_rdata"};
  logic [31:0] output_value [OUTPUTS];

  always_comb begin
    output_value[0]  = 32'(m_axi_rd_arvalid);
    output_value[1]  = 32'(m_axi_rd_rready);
    output_value[2]  = 32'(m_axi_wr_awvalid);
    output_value[3]  = 32'(m_axi_wr_wvalid);
    output_value[4]  = 32'(m_axi_wr_wlast);
    output_value[5]  = 32'(m_axi_wr_bready);
    output_value[6]  = 32'(corr_ready);
    output_value[7]  = 32'(irq);
    output_value[8]  = 32'(s_axil_awready);
    output_value[9]  = 32'(s_axil_wready);
    output_value[10] = 32'(s_axil_bvalid);
    output_value[11] = 32'(s_axil_bresp);
    output_value[12] = 32'(s_axil_arready);
    output_value[13] = 32'(s_axil_rvalid);
    output_value[14] = 32'(s_axil_rresp);
    output_value[15] = s_axil_rdata;
  end

  // ====================================================================
  // Macro clocks
  // ====================================================================

  // The clock pin of every SRAM macro, which its wrapper's gate drives. A
  // gate with an unknown enable gives an unknown clock only while clk is
  // high, so these pins are sampled in both phases.
  localparam int MACROS = 12;

  string macro_name [MACROS] = '{
    "u_corr_store.corr_ram[0]", "u_corr_store.corr_ram[1]", "u_tap_fetch.luma_bank[0]",
    "u_tap_fetch.luma_bank[1]", "u_tap_fetch.luma_bank[2]", "u_tap_fetch.luma_bank[3]",
    "u_tap_fetch.chroma_bank[0]", "u_tap_fetch.chroma_bank[1]", "u_tap_fetch.chroma_bank[2]",
    "u_tap_fetch.chroma_bank[3]", "u_tap_fetch.cur_bank[0]", "u_tap_fetch.cur_bank[1]"};
  wire   macro_clock [MACROS];

`ifdef TNR_NETLIST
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
`else
  assign macro_clock[0]  = dut.u_corr_store.corr_ram[0].u_sram.u_macro.clk;
  assign macro_clock[1]  = dut.u_corr_store.corr_ram[1].u_sram.u_macro.clk;
  assign macro_clock[2]  = dut.u_tap_fetch.luma_bank[0].u_sram.u_macro.clk;
  assign macro_clock[3]  = dut.u_tap_fetch.luma_bank[1].u_sram.u_macro.clk;
  assign macro_clock[4]  = dut.u_tap_fetch.luma_bank[2].u_sram.u_macro.clk;
  assign macro_clock[5]  = dut.u_tap_fetch.luma_bank[3].u_sram.u_macro.clk;
  assign macro_clock[6]  = dut.u_tap_fetch.chroma_bank[0].u_sram.u_macro.clk;
  assign macro_clock[7]  = dut.u_tap_fetch.chroma_bank[1].u_sram.u_macro.clk;
  assign macro_clock[8]  = dut.u_tap_fetch.chroma_bank[2].u_sram.u_macro.clk;
  assign macro_clock[9]  = dut.u_tap_fetch.chroma_bank[3].u_sram.u_macro.clk;
  assign macro_clock[10] = dut.u_tap_fetch.cur_bank[0].u_sram.u_macro.clk;
  assign macro_clock[11] = dut.u_tap_fetch.cur_bank[1].u_sram.u_macro.clk;
`endif

  // ====================================================================
  // Sequence
  // ====================================================================

  // Both resets rise together a quarter period after the eighth rising
  // edge of clk, the fourth of cfg_clk having been the seventh. The
  // outputs are sampled a quarter period before each rising edge of clk
  // from then on, and the macro clocks also a quarter period after it.
  int first_unknown [OUTPUTS];
  int first_unknown_clock [MACROS];

  task automatic sample_clocks(int cycle);
    for (int index = 0; index < MACROS; index++) begin
      if ($isunknown(macro_clock[index]) && first_unknown_clock[index] < 0) begin
        first_unknown_clock[index] = cycle;
      end
    end
  endtask

  initial begin
    int unknown;
    int unknown_clocks;
    unknown = 0;
    unknown_clocks = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
    end
    for (int index = 0; index < MACROS; index++) begin
      first_unknown_clock[index] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      #0.5;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
      sample_clocks(cycle);
      #0.5;
      sample_clocks(cycle);
    end

    $display("RESET output              state after reset");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("RESET %18s  known", output_name[index]);
      end else begin
        unknown++;
        $display("RESET %18s  UNKNOWN from clk cycle %0d after reset", output_name[index], first_unknown[index]);
      end
    end
    $display("RESET macro clock         state after reset");
    for (int index = 0; index < MACROS; index++) begin
      if (first_unknown_clock[index] < 0) begin
        $display("RESET %s.clk  known", macro_name[index]);
      end else begin
        unknown_clocks++;
        $display("RESET %s.clk  UNKNOWN from clk cycle %0d after reset", macro_name[index], first_unknown_clock[index]);
      end
    end
    if (unknown == 0 && unknown_clocks == 0) begin
      $display("RESET PASS: %0d control outputs and %0d macro clocks known for %0d clk cycles after reset",
               OUTPUTS, MACROS, WATCH_CYCLES);
    end else begin
      $display("RESET FAIL: %0d of %0d control outputs and %0d of %0d macro clocks unknown after reset",
               unknown, OUTPUTS, unknown_clocks, MACROS);
      $error("%0d control outputs and %0d macro clocks unknown after reset", unknown, unknown_clocks);
    end
    $finish;
  end

endmodule
