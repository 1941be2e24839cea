// ----------------------------------------------------------------------
// tnr_axi_slice.sv: two-entry register slice of an AXI4 channel
// ----------------------------------------------------------------------

module tnr_axi_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  logic [1:0] entry_full;
  logic [1:0] entry_full_next;
  logic       write_index;
  logic       read_index;
  logic       head_next;
  logic       take;
  logic       drain;

  assign take      = in_valid & in_ready;
  assign drain     = out_valid & out_ready;
  assign head_next = read_index ^ drain;

  always_comb begin
    entry_full_next = entry_full;
    if (drain) begin
      entry_full_next[read_index] = 1'b0;
    end
    if (take) begin
      entry_full_next[write_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full  <= 2'b00;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      entry_full  <= entry_full_next;
      write_index <= write_index ^ take;
      read_index  <= head_next;
      in_ready    <= ~entry_full_next[write_index ^ take];
      out_valid   <= entry_full_next[head_next];
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // An entry loads the input on every edge while it is empty, and its full
  // flag says whether a beat was taken. Its load enable is then a register,
  // so neither in_valid nor out_ready reaches an inferred clock gate.
  logic [1:0][WIDTH-1:0] entry_data;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_full[i]) begin
        entry_data[i] <= in_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  // out_data copies the entry that heads the slice after the edge, or the
  // input when that entry is still empty. A beat that waits for out_ready
  // is reloaded from its own entry rather than held by an enable. Both
  // choices are formed ahead, so out_ready only selects between them.
  logic [WIDTH-1:0] stay_data;
  logic [WIDTH-1:0] move_data;

  assign stay_data = entry_full[read_index] ? entry_data[read_index] : in_data;
  assign move_data = entry_full[~read_index] ? entry_data[~read_index] : in_data;

  always_ff @(posedge clk) begin
    out_data <= drain ? move_data : stay_data;
  end

endmodule
