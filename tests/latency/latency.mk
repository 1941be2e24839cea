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
LATENCY_CASES   := tap_extra_stage bank_select_late travel_ahead_removed score_increment_late score_every_other

# At one lane the row start probe has its own bad copies. They run the
# extra bench's steep mirrored frame, whose row starts wait without the
# probe, after the unchanged RTL has passed the same run.
PROBE_CASES     := probe_removed probe_waits probe_unloaded
LATENCY_CASES   += $(if $(filter 1,$(LANES)),$(PROBE_CASES))
PROBE_RUN       := +test=cover

# A bad copy runs the translation, or the workload where it needs steps
# that cross a row and a word at once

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
	      && [ "$$(grep -c -E 'u_tap_latency: [0-9]+ lanes|u_score_latency: [0-9]+ decisions' $$log)" -eq 2 ]; then \
	    echo "ok   unchanged RTL: seed $$seed, $$name passed"; \
	    grep -E 'u_(tap|score)_latency: |u_generator_cycles: ' $$log | sed 's/^.*\.u_/     u_/'; \
	  else \
	    echo "FAIL unchanged RTL: $$name failed without a bad copy ($$log)"; \
	    grep -m 5 -E 'ERROR|BENCH|_latency: ' $$log; exit 1; \
	  fi; \
	done; \
	if [ -n "$(filter 1,$(LANES))" ]; then \
	  log=$(LATENCY_DIR)/extra_cover.log; \
	  if $(call simulate,$$log,$(EXTRA_TOP),$(CELL_MODELS),$(RTL_FILES) $(LATENCY_WATCHES) $(EXTRA_FILES) $(PROBE_RUN) $(call random_start,$$seed)) \
	      && grep -q "^BENCH PASS" $$log && grep -q -E 'u_tap_latency: [0-9]+ lanes' $$log; then \
	    echo "ok   unchanged RTL: seed $$seed, extra cover passed"; \
	    grep -E 'u_tap_latency: ' $$log | sed 's/^.*\.u_/     u_/'; \
	  else \
	    echo "FAIL unchanged RTL: extra cover failed without a bad copy ($$log)"; \
	    grep -m 5 -E 'ERROR|BENCH|_latency: ' $$log; exit 1; \
	  fi; \
	fi; \
	for case in $(LATENCY_CASES); do \
	  log=$(LATENCY_DIR)/bad/$$case.log; \
	  top=$(BENCH_TOP); files="$(BENCH_FILES)"; \
	  case $$case in \
	    probe_*) run=$(PROBE_RUN); top=$(EXTRA_TOP); files="$(EXTRA_FILES)";; \
	    travel_ahead_removed) run=+test=workload;; \
	    *) run=+test=translation;; \
	  esac; \
	  tclsh tests/latency/bad_rtl.tcl $$case $(LATENCY_DIR)/bad $(RTL_FILES) \
	    || { echo "FAIL $$case: the bad RTL was not written"; exit 1; }; \
	  if $(call simulate,$$log,$$top,$(CELL_MODELS),$(addprefix $(LATENCY_DIR)/bad/$$case/,$(RTL_FILES)) $(LATENCY_WATCHES) $$files $$run $(call random_start,$$seed)); then \
	    echo "FAIL $$case: the run passed a bad RTL copy"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(LATENCY_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(LATENCY_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  bench=$$(grep -m 1 -E '^BENCH' $$log || echo "no bench verdict"); \
	  echo "ok   $$case: seed $$seed, $${run#+test=}, testbench $$bench, $$line" | sed 's/ERROR: [^ ]* //'; \
	done

# ----------------------------------------------------------------------
# Tap fetch count over every bench run
# ----------------------------------------------------------------------

# The tap watch is bound into every run of the locked bench and of the
# extra bench, from reset. A lane over three cycles from the
# projected-coordinate register is a miss, whose count updates the
# design's row in signoff/pending if that row is listed. A run without a
# count stops the check.
TAP_DIR         := $(SIM_DIR)/tap_latency

TAP_WATCH       := tests/latency/tnr_tap_latency_watch.sv

.PHONY: tap-latency
tap-latency: $(CELL_MODELS)
	$(check_rtl_files)
	@mkdir -p $(TAP_DIR)
	@echo "tap-latency: $(SIM_DEFINES)"
	@lanes=0; over=0; broken=""; \
	for bench in locked extra; do \
	  if [ $$bench = locked ]; then top=$(BENCH_TOP); files="$(BENCH_FILES)"; runs="$(BENCH_RUNS)"; \
	  else top=$(EXTRA_TOP); files="$(EXTRA_FILES)"; runs="$(EXTRA_RUNS)"; fi; \
	  for run in $$runs; do \
	    name=$$bench.$${run#+test=}; log=$(TAP_DIR)/$$name.log; \
	    $(call simulate,$$log,$$top,$(CELL_MODELS),$(RTL_FILES) $(TAP_WATCH) $$files $$run) || true; \
	    summary=$$(grep -E 'u_tap_latency: lanes by cycles' $$log | sed 's/^.*cycles from the coordinate register: *//' || true); \
	    checked=$$(grep -E -o 'u_tap_latency: [0-9]+ lanes and' $$log | grep -E -o '[0-9]+' || true); \
	    late=$$(grep -E -o 'u_tap_latency: [0-9]+ of [0-9]+ lanes took more' $$log | grep -E -o ': [0-9]+' | grep -E -o '[0-9]+' || true); \
	    if [ -z "$$checked" ]; then broken="$$broken $$name"; echo "FAIL $$name: no count from the watch ($$log)"; continue; fi; \
	    if grep -q 'u_tap_latency: no tap fetch checked' $$log; then echo "     $$name: no blended lane (the run warps no tile)"; continue; fi; \
	    bench_verdict=$$(grep -m 1 -E '^BENCH' $$log || echo "no bench verdict"); \
	    case "$$bench_verdict" in *PASS*) ;; *) broken="$$broken $$name"; echo "FAIL $$name: $$bench_verdict ($$log)"; continue;; esac; \
	    lanes=$$((lanes + checked)); over=$$((over + $${late:-0})); \
	    printf '%s %-26s %s\n' "$$( [ -n "$$late" ] && echo FAIL || echo 'ok  ')" "$$name" "$$summary"; \
	    grep -E 'u_tap_latency: lanes over three cycles, ' $$log | sed 's/^.*three cycles, /       /' || true; \
	  done; \
	done; \
	echo "tap-latency: $$over of $$lanes lanes over three cycles$${broken:+, runs without a count:$$broken}"; \
	if [ -n "$$broken" ]; then \
	  $(call check_verdict,$(TAP_PENDING_KEY),stopped); exit 1; \
	elif [ $$over -eq 0 ]; then \
	  $(call set_pending,$(TAP_PENDING_KEY),); \
	  $(call check_verdict,$(TAP_PENDING_KEY),pass); \
	else \
	  figure="$$over of $$lanes bench lanes over three cycles from the projected-coordinate register"; \
	  $(call check_verdict,$(TAP_PENDING_KEY),miss); \
	  $(call list_miss,$(TAP_PENDING_KEY),$$figure); exit 1; \
	fi
