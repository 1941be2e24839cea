tests/unit/tnr_unit_cells.sv
tb/macros/fakeram_256x64.sv
rtl/tnr_clock_gate.sv
rtl/tnr_sram_256x64.sv
rtl/tnr_corr_store.sv
rtl/tnr_scorer.sv
tests/unit/tnr_scorer_tb.sv
