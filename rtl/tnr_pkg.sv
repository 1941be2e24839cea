// ----------------------------------------------------------------------
// tnr_pkg.sv: parameters and types shared by the tnr units
// ----------------------------------------------------------------------

package tnr_pkg;

  // sizing
  localparam int LANES = 2;

endpackage
