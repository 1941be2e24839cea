// ----------------------------------------------------------------------
// tnr.sv: temporal noise reduction engine, top level
// ----------------------------------------------------------------------

module tnr
  import tnr_pkg::*;
(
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

endmodule
