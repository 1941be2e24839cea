tests/unit/ICGx1_ASAP7_75t_L.sv
rtl/tnr_clock_gate.sv
rtl/tnr_write_out.sv
tests/unit/tnr_write_out_tb.sv
