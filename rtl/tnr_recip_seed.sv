// ----------------------------------------------------------------------
// tnr_recip_seed.sv: reciprocal seed table of the projection
// ----------------------------------------------------------------------

module tnr_recip_seed (
  input  logic [6:0]  index,
  output logic [11:0] seed
);

  // Seed table, built at elaboration
  function automatic logic [127:0][11:0] build_table();
    logic [127:0][11:0] entries;
    for (int i = 0; i < 128; i++) begin
      entries[i] = 12'((2 ** 21 + 257 + 2 * i) / (2 * (257 + 2 * i)));
    end
    return entries;
  endfunction

  localparam logic [127:0][11:0] SEED_TABLE = build_table();

  assign seed = SEED_TABLE[index];

endmodule
