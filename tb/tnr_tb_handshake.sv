// ----------------------------------------------------------------------
// tnr_tb_handshake.sv: valid and ready rules of one channel
// ----------------------------------------------------------------------

// READY_TAIL is the number of edges after the reset is sampled high at
// which a ready driven by the block must still be low, because the logic
// behind the port leaves reset through its own reset registers.
module tnr_tb_handshake #(
  parameter string NAME         = "",
  parameter int    WIDTH        = 1,
  parameter bit    BLOCK_VALID  = 1'b0,
  parameter bit    BLOCK_READY  = 1'b0,
  parameter int    READY_TAIL   = 0
) (
  input logic             clk,
  input logic             reset_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  import tnr_tb_pkg::*;

  logic [3:0]       reset_history = 4'b0000;
  logic             started = 1'b0;
  logic             pending = 1'b0;
  logic [WIDTH-1:0] pending_payload;
  logic             ready_low_needed;

  assign ready_low_needed = (reset_history[READY_TAIL:0] != '0);

  always @(posedge clk) begin

    // reset
    if (reset_history[0] && valid !== 1'b0) begin
      fail($sformatf("%s: valid is %b while its reset is low", NAME, valid));
    end
    if (BLOCK_READY && started && ready_low_needed && ready !== 1'b0) begin
      fail($sformatf("%s: ready is %b while the port is in reset", NAME, ready));
    end

    // unknowns
    if (started && !reset_history[0]) begin
      if (BLOCK_VALID && $isunknown(valid)) begin
        fail($sformatf("%s: valid is unknown", NAME));
      end
      if (BLOCK_READY && $isunknown(ready)) begin
        fail($sformatf("%s: ready is unknown", NAME));
      end
      if (valid === 1'b1 && $isunknown(payload)) begin
        fail($sformatf("%s: payload %h is unknown while valid", NAME, payload));
      end
    end

    // hold until taken
    if (pending && !reset_history[0]) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s: valid fell before ready", NAME));
      end else if (payload !== pending_payload) begin
        fail($sformatf("%s: payload changed from %h to %h before ready", NAME, pending_payload, payload));
      end
    end

    pending         <= (reset_n === 1'b1) && (valid === 1'b1) && (ready !== 1'b1);
    pending_payload <= payload;
    reset_history   <= {reset_history[2:0], reset_n !== 1'b1};
    if (reset_n === 1'b0) begin
      started <= 1'b1;
    end
  end

endmodule
