rtl/tnr_recip_seed.sv
rtl/tnr_corner_project.sv
tests/unit/tnr_corner_project_tb.sv
