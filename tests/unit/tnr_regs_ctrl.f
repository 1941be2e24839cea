tests/unit/tnr_unit_cells.sv
rtl/tnr_clock_gate.sv
rtl/tnr_reset_pipe.sv
rtl/tnr_regs.sv
rtl/tnr_ctrl.sv
tests/unit/tnr_regs_ctrl_tb.sv
