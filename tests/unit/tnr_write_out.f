tests/unit/tnr_unit_cells.sv
rtl/tnr_clock_gate.sv
rtl/tnr_write_out.sv
tests/unit/tnr_write_out_tb.sv
