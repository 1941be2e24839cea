// ----------------------------------------------------------------------
// tnr_pkg.sv: parameters and types shared by the tnr units
// ----------------------------------------------------------------------

package tnr_pkg;

  // --------------------------------------------------------------------
  // tnr_tap_fetch
  // --------------------------------------------------------------------

  // One group of output samples, taken by the lanes in one cycle
  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic       chroma;
    logic       blend;
    logic [1:0] count;
    logic       component;
    logic       row_first;
    logic       pass_first;
    logic       tile_last;
  } warp_group_t;

endpackage
