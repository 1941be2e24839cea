# ----------------------------------------------------------------------
# slice.mk: unit bench of the AXI4 register slice
# ----------------------------------------------------------------------

SLICE_DIR        = $(SIM_DIR)/slice
SLICE_TOP       := tnr_axi_slice_tb
SLICE_RTL       := rtl/tnr_axi_slice.sv
SLICE_BENCH     := tests/unit/tnr_axi_slice_tb.sv
SLICE_BAD_CASES := in_ready_high in_ready_full out_data_newest out_valid_kept in_ready_from_valid out_valid_waits

.PHONY: test-slice test-slice-bad

# The bench in Verilator and in the simulator
test-slice:
	SLICE_BUILD=$(SLICE_DIR) UNIT_CPUS=$(CPUS) tests/unit/run_slice.sh

# Each bad copy of the slice must fail with the line that it was made for,
# after the unchanged slice has passed the same run
test-slice-bad:
	@mkdir -p $(SLICE_DIR)/bad
	@if $(call simulate,$(SLICE_DIR)/good.log,$(SLICE_TOP),,$(SLICE_RTL) $(SLICE_BENCH)) \
	    && grep -q "^$(SLICE_TOP): PASS" $(SLICE_DIR)/good.log; then \
	  echo "ok   unchanged slice: passed"; \
	else \
	  echo "FAIL unchanged slice: the run failed without a bad copy ($(SLICE_DIR)/good.log)"; tail -n 5 $(SLICE_DIR)/good.log; exit 1; \
	fi; \
	for case in $(SLICE_BAD_CASES); do \
	  log=$(SLICE_DIR)/bad/$$case.log; \
	  tclsh tests/unit/slice_bad_rtl.tcl $$case $(SLICE_DIR)/bad $(SLICE_RTL) > /dev/null \
	    || { echo "FAIL $$case: the bad copy was not written"; exit 1; }; \
	  if $(call simulate,$(SLICE_DIR)/bad/$$case.log,$(SLICE_TOP),,$(SLICE_DIR)/bad/$$case/$(SLICE_RTL) $(SLICE_BENCH)); then \
	    echo "FAIL $$case: the bench passed a bad copy"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(SLICE_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(SLICE_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  echo "ok   $$case: $$line"; \
	done
