rtl/tnr_axi_slice.sv
tests/unit/tnr_axi_slice_tb.sv
