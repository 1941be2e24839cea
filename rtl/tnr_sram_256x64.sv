// ----------------------------------------------------------------------
// tnr_sram_256x64.sv: 256x64 single-port pair store SRAM
// ----------------------------------------------------------------------

module tnr_sram_256x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro is clocked only in cycles that clock_enable marks. A unit
  // may mark more cycles than it accesses, where the enable's timing asks
  // for an earlier stage, but the chip enable stays exact, because a read
  // that nobody asked for would replace the held read data.
  tnr_sram_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

`ifndef SYNTHESIS
  // Access without a macro clock edge. Unknown values before reset are
  // left to the reset check.
  always_ff @(posedge clk) begin
    assert (enable !== 1'b1 || clock_enable === 1'b1)
      else $error("%m: access with the macro clock gated off");
  end

  // Macro clock edge without an access. Every unit gives clock_enable
  // as its exact access, so an edge in any other cycle is a gate left
  // open. The access is taken while clk is low, as the gate's own latch
  // takes its enable, because clk itself may come from a unit gate that
  // stops it between accesses.
  logic enable_low;
  logic low_seen = 1'b0;

  always_latch begin
    if (!clk) begin
      enable_low = enable;
      low_seen   = 1'b1;
    end
  end

  always @(posedge macro_clk) begin
    assert (scan_en || !low_seen || enable_low !== 1'b0)
      else $error("%m: macro clocked in a cycle without an access");
  end
`endif

endmodule
