tests/unit/tnr_unit_cells.sv
rtl/tnr_clock_gate.sv
rtl/tnr_recip_seed.sv
rtl/tnr_corner_project.sv
rtl/tnr_tile_fetch.sv
tests/unit/tnr_tile_fetch_tb.sv
