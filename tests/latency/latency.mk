# ----------------------------------------------------------------------
# latency.mk: watches on the two fixed latencies
# ----------------------------------------------------------------------

# The tap fetch and scorer watches are bound into the testbench's
# translation and workload runs from a random start, at the grade and
# lanes of the design, with the count of the generator's cycles per
# hypothesis beside them.
# Each watch prints how many checks it made and fails when it made none.
# Each bad RTL copy changes one latency, most of them with the function
# kept, so the testbench alone may pass it. It must fail with the line of
# its .expect file, after the unchanged RTL has passed the same runs.
LATENCY_DIR     := $(SIM_DIR)/latency
LATENCY_WATCHES := tests/latency/tnr_tap_latency_watch.sv tests/latency/tnr_score_latency_watch.sv \
                   tests/latency/tnr_generator_cycles.sv
LATENCY_RUNS    := +test=translation +test=workload
LATENCY_CASES   := tap_extra_stage bank_select_late score_increment_late score_every_other

.PHONY: test-fixed-latency
test-fixed-latency: $(CELL_MODELS)
	$(check_rtl_files)
	@mkdir -p $(LATENCY_DIR)/bad
	@echo "test-fixed-latency: $(SIM_DEFINES)"
	@seed=$(firstword $(RANDOM_SEEDS)); \
	for run in $(LATENCY_RUNS); do \
	  name=$${run#+test=}; \
	  log=$(LATENCY_DIR)/$$name.log; \
	  if $(call simulate,$$log,$(BENCH_TOP),$(CELL_MODELS),$(RTL_FILES) $(LATENCY_WATCHES) $(BENCH_FILES) $$run $(call random_start,$$seed)) \
	      && grep -q "^BENCH PASS" $$log \
	      && [ "$$(grep -c -E 'u_(tap|score)_latency: [0-9]+ ' $$log)" -eq 2 ]; then \
	    echo "ok   unchanged RTL: seed $$seed, $$name passed"; \
	    grep -E 'u_(tap|score)_latency: |u_generator_cycles: ' $$log | sed 's/^.*\.u_/     u_/'; \
	  else \
	    echo "FAIL unchanged RTL: $$name failed without a bad copy ($$log)"; \
	    grep -m 5 -E 'ERROR|BENCH|_latency: ' $$log; exit 1; \
	  fi; \
	done; \
	for case in $(LATENCY_CASES); do \
	  log=$(LATENCY_DIR)/bad/$$case.log; \
	  tclsh tests/latency/bad_rtl.tcl $$case $(LATENCY_DIR)/bad $(RTL_FILES) \
	    || { echo "FAIL $$case: the bad RTL was not written"; exit 1; }; \
	  if $(call simulate,$$log,$(BENCH_TOP),$(CELL_MODELS),$(addprefix $(LATENCY_DIR)/bad/$$case/,$(RTL_FILES)) $(LATENCY_WATCHES) $(BENCH_FILES) +test=translation $(call random_start,$$seed)); then \
	    echo "FAIL $$case: the run passed a bad RTL copy"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(LATENCY_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(LATENCY_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  bench=$$(grep -m 1 -E '^BENCH' $$log || echo "no bench verdict"); \
	  echo "ok   $$case: seed $$seed, testbench $$bench, $$line" | sed 's/ERROR: [^ ]* //'; \
	done
