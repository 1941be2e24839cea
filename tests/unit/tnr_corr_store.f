tb/macros/fakeram_256x64.sv
rtl/tnr_sram_256x64.sv
rtl/tnr_corr_store.sv
tests/unit/tnr_corr_store_tb.sv
