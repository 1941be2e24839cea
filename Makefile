# ----------------------------------------------------------------------
# Makefile: technology, synthesis, checks and sign-off of tnr
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

TOP := tnr

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# tnr is release 1.0 with one warp lane, tnr_l2 the two-lane build of the
# same RTL and tnr_1g2 the 1.2 GHz grade of tnr. Each has its own
# description, sign-off configuration, layout settings and build folder,
# and shares the technology.
DESIGN ?= tnr

ifeq ($(DESIGN),tnr)
DESIGN_JSON := design.json
BUILD       := build
else
DESIGN_JSON := designs/$(DESIGN).json
BUILD       := build/$(DESIGN)
endif
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error DESIGN=$(DESIGN) has no description $(DESIGN_JSON))
endif

# The lane count is the define that the description gives the RTL
design_key = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($1)' 2>/dev/null)
LANES := $(call design_key," ".join(d.split("=")[1] for d in design.get("defines", []) if d.startswith("TNR_LANES=")) or 1)

# The speed grade likewise: 0 for the 1.0 GHz designs, 1 for tnr_1g2
SPEED_GRADE := $(call design_key," ".join(d.split("=")[1] for d in design.get("defines", []) if d.startswith("TNR_SPEED_GRADE=")) or 0)

# The core period in ps, which the functional constraints take from the
# environment, so that a speed grade shares them
CLOCK_PERIOD_PS := $(call design_key,round(1000 * next(c["period_ns"] for c in design["clocks"] if c["port"] == "clk")))
export CLOCK_PERIOD_PS

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOW_SETTINGS  := $(wildcard flow/$(DESIGN).tcl)
export FLOW_SETTINGS

TECH_DIR    := build/tech
SYNTH_DIR   := $(BUILD)/synth
PNR_DIR     := $(BUILD)/pnr
SIGNOFF_DIR := $(BUILD)/signoff
HANDOFF_DIR := $(BUILD)/handoff

# The equivalence checker needs a folder that no symbolic link leads to
EQ_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence

FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= /opt/eda/bin/python3
SIGNOFF_HOME := /opt/signoff

include tools/tools.mk

SIGNOFF := $(PINNED) signoff

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

FUNC_SDC  := constraints/tnr_func.sdc
SHIFT_SDC := constraints/tnr_shift.sdc

RTL_FILES ?= $(call design_key," ".join(design["files"]))

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Synthesis maps to LVT. The layout of a design may also read SLVT, for
# the swap steps that move failing paths to it, and the floorplan check
# fails if SLVT cells pass the specification's share.
SYNTH_VT_FLAVORS  := LVT
VT_FLAVORS_tnr_1g2 := LVT SLVT
VT_FLAVORS        ?= $(or $(VT_FLAVORS_$(DESIGN)),LVT)
SLVT_LIMIT_PCT    := 25
MACROS            := fakeram7_128x64 fakeram_256x64

# $(call cell_libs,CORNER[,FLAVORS]), CORNER one of SS, TT, FF
cell_libs = $(foreach vt,$(or $2,$(VT_FLAVORS)), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz)

# The SRAM views are typical only, so every corner reads the same file
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS    := $(strip $(call cell_libs,SS) $(MACRO_LIBS))
SYNTH_LIBS   := $(strip $(call cell_libs,SS,$(SYNTH_VT_FLAVORS)) $(MACRO_LIBS))
TYPICAL_LIBS := $(strip $(call cell_libs,TT) $(MACRO_LIBS))
FAST_LIBS    := $(strip $(call cell_libs,FF) $(MACRO_LIBS))

CELL_LEFS  := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# The technology is shared by every design, so it is checked against the
# cells of every flavour that some design reads, whatever DESIGN is
TECH_CELL_LEFS := $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS   := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

# ----------------------------------------------------------------------
# Seven-layer technology
# ----------------------------------------------------------------------

TOP_LAYER     := M7
KIT_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TECH_LEF      := $(TECH_DIR)/tech_m7.lef
RC_TCL        := $(TECH_DIR)/setRC.tcl
TRACKS_TCL    := $(TECH_DIR)/make_tracks.tcl
FASTROUTE_TCL := $(TECH_DIR)/fastroute.tcl
KLAYOUT_TECH  := $(TECH_DIR)/asap7_m7.lyt
TECH_OUTPUTS  := $(TECH_LEF) $(RC_TCL) $(TRACKS_TCL) $(FASTROUTE_TCL) $(KLAYOUT_TECH)

export FLOW_HOME PLATFORM_DIR THREADS TECH_LEF RC_TCL TRACKS_TCL FASTROUTE_TCL KLAYOUT_TECH
export CELL_LEFS MACRO_LEFS CELL_GDS SLOW_LIBS TYPICAL_LIBS FAST_LIBS FUNC_SDC SHIFT_SDC

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage depends on its stamp alone. The stamp holds the checksums of the
# stage's input files and its settings, and is rewritten only when they
# change, so a stage is redone on new content and never on a new date.
# The new stamp has a name of its own shell, since the designs of CI may
# write the technology's stamp at the same time.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $1; echo '$(strip $2)'; } > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------

TECH_INPUTS := tech/write_tech.tcl tech/check_layers.py $(KIT_TECH_LEF) \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
    $(PLATFORM_DIR)/fastroute.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(PLATFORM_DIR)/KLayout/asap7.lyp $(TECH_CELL_LEFS) $(MACRO_LEFS)

$(TECH_DIR)/tech.sum: FORCE
	$(call stamp,$(TECH_INPUTS),top_layer=$(TOP_LAYER))

$(TECH_OUTPUTS) &: $(TECH_DIR)/tech.sum
	tclsh tech/write_tech.tcl $(PLATFORM_DIR) $(TOP_LAYER) $(TECH_DIR)
	$(PYTHON_EXE) tech/check_layers.py $(TECH_LEF) $(TECH_CELL_LEFS) $(MACRO_LEFS)

.PHONY: tech check-layers
tech: $(TECH_OUTPUTS)

# The technology LEF that the flow reads must pass, and the kit's own
# nine-layer LEF must fail
check-layers: $(TECH_OUTPUTS)
	$(PYTHON_EXE) tech/check_layers.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
	@if $(PYTHON_EXE) tech/check_layers.py $(KIT_TECH_LEF) > $(TECH_DIR)/kit_lef_check.txt; then \
	    echo "check-layers: the kit's nine-layer LEF passed, so the check is broken"; exit 1; \
	fi
	@tail -1 $(TECH_DIR)/kit_lef_check.txt | sed 's/^/kit LEF, expected to fail: /'

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
export SYNTH_NETLIST

SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SIGNOFF_HOME)/sdc.tcl \
    $(SYNTH_LIBS) $(TECH_LEF) $(RC_TCL) $(CELL_LEFS) $(MACRO_LEFS)
SYNTH_SETTINGS = top=$(TOP) vt=$(SYNTH_VT_FLAVORS) slvt_limit=$(SLVT_LIMIT_PCT) period=$(CLOCK_PERIOD_PS) $(SYNTH_VERSION)

check_rtl_files = $(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files; set RTL_FILES))

$(SYNTH_DIR)/synth.sum: $(TECH_OUTPUTS) FORCE
	$(check_rtl_files)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) lanes=$(LANES) grade=$(SPEED_GRADE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	$(call synthesize,$(SYNTH_DIR),$(LANES))

# Cell counts over the range of lanes that the plan accepts
COUNT_LANES := 1 2 3

$(SYNTH_DIR)/lanes_%/synth.sum: $(TECH_OUTPUTS) FORCE
	$(check_rtl_files)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) lanes=$*)

$(SYNTH_DIR)/lanes_%/$(TOP).v: $(SYNTH_DIR)/lanes_%/synth.sum
	$(call synthesize,$(@D),$*)

$(SYNTH_DIR)/counts_LANES.txt: $(foreach lanes,$(COUNT_LANES),$(SYNTH_DIR)/lanes_$(lanes)/$(TOP).v)
	{ printf '%-6s %8s %10s %10s %9s\n' lanes cells registers area_um2 slvt_pct; \
	  for lanes in $(COUNT_LANES); do \
	      awk -v lanes=$$lanes '{ value[$$1] = $$2 } END { printf "%-6s %8s %10s %10s %9s\n", \
	          lanes, value["cells"], value["registers"], value["area_um2"], value["slvt_pct"] }' \
	          $(SYNTH_DIR)/lanes_$$lanes/counts.txt; \
	  done; } > $@
	cat $@

.PHONY: synth counts
synth: $(SYNTH_NETLIST)
counts: $(SYNTH_DIR)/counts_LANES.txt

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# The stages read the seven-layer technology and this netlist
PNR_NETLIST  := $(SYNTH_NETLIST)
PNR_TECH_LEF := $(TECH_LEF)
PNR_TRACKS   := $(TRACKS_TCL)
PNR_RC       := $(RC_TCL)
PNR_THREADS  := $(THREADS)
PNR_CPUS     := $(CPUS)

-include flow/stages.mk
-include flow/route.mk
-include tests/eco_trial/eco_trial.mk

# Once flow/stages.mk exists it makes the placed DEF, which then replaces
# the synthesized netlist in the early sign-off run and in the proof
PLACED_DEF := $(PNR_DIR)/3_place.def
ifneq ($(wildcard flow/stages.mk),)
$(PNR_DIR)/1_floorplan.odb: $(TECH_OUTPUTS)
# The floorplan's stamp reads the technology and the netlist, so both are
# made first when a stage is asked for on an empty build folder
$(PNR_DIR)/1_floorplan.sum: $(TECH_OUTPUTS) $(SYNTH_NETLIST)
FLOW_STEPS  := place check-floorplan
EARLY_INPUT := $(PLACED_DEF)
EQ_NETLIST  := $(EQ_DIR)/placed.v
else
FLOW_STEPS  :=
EARLY_INPUT := $(SYNTH_NETLIST)
EQ_NETLIST  := $(SYNTH_NETLIST)
endif

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The proof reads the placed DEF as a netlist
$(EQ_DIR)/placed.v: $(PLACED_DEF) $(TECH_OUTPUTS)
	$(call write_placed_netlist,$(PLACED_DEF),$@)

$(EQ_DIR)/equiv.sum: $(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQ_NETLIST) $(RTL_FILES) $(SLOW_LIBS) $(EQUIV_INPUTS) $(shell find $(SYNTH_STAGES) -type f | sort), \
	    lanes=$(LANES) grade=$(SPEED_GRADE) $(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_DIR)/equivalent.txt: $(EQ_DIR)/equiv.sum
	rm -f $@
	$(call prove_equivalence,$(EQ_DIR),$(abspath $(EQ_NETLIST)),$(SYNTH_STAGES),$(LANES))
	$(call equivalence_verdict,$(EQ_DIR)) > $@

.PHONY: equivalence
equivalence: $(EQ_DIR)/equivalent.txt

# ----------------------------------------------------------------------
# Scan shift and reset state
# ----------------------------------------------------------------------

# Both checks run in the simulator on the netlist written from the final
# DEF, and the reset check also on the RTL. Each of the project's checks
# ends in one of three verdicts, written to $(VERDICT_DIR)/KEY for
# project-checks: pass, miss (the check ran to its report and counted a
# miss) or stopped (no report: a compile error, a crash or a run without
# its count). A pass removes the check's row from signoff/pending. A miss
# updates the figure of a row that is listed and adds no row. A stop
# leaves the list as it is.
SIM_DIR       ?= $(BUILD)/sim
SIM_DEFINES   := TNR_LANES=$(LANES) TNR_SPEED_GRADE=$(SPEED_GRADE)
FINAL_DEF     := $(PNR_DIR)/6_final.def
FINAL_NETLIST := $(SIM_DIR)/final.v
SCAN_CHAINS   := $(PNR_DIR)/4_cts.chains
MACRO_MODELS  := $(foreach macro,$(MACROS),tb/macros/$(macro).sv)
PENDING       := signoff/pending

# Keys of the project's own checks in signoff/pending
SCAN_PENDING_KEY  ?= $(DESIGN)_scan_shift
RESET_PENDING_KEY ?= $(DESIGN)_reset_known
TAP_PENDING_KEY   ?= $(DESIGN)_tap_latency

# $(call set_pending,KEY,FIGURE): the row KEY of signoff/pending, which an
# empty FIGURE removes. FIGURE may hold shell variables.
set_pending = { grep -v '^$1 ' $(PENDING) || true; if [ -n "$2" ]; then printf '%-20s %s\n' '$1' "$2"; fi; } \
    > $(PENDING).new && mv $(PENDING).new $(PENDING)

# $(call list_miss,KEY,FIGURE): a miss takes FIGURE into the row KEY if
# that row is listed, and is only reported if it is not
list_miss = if grep -q '^$1 ' $(PENDING); then $(call set_pending,$1,$2); \
    else echo "$1 is not listed in $(PENDING), so this miss fails the sign-off"; fi

# $(call check_verdict,KEY,VERDICT)
VERDICT_DIR   := $(SIM_DIR)/verdicts
check_verdict = mkdir -p $(VERDICT_DIR) && echo $2 > $(VERDICT_DIR)/$1

# The kit has cell models under the RVT names only. The other flavours
# have the same function, so each is a renamed copy.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS     := $(SIM_DIR)/cells/asap7_cells.v

$(CELL_MODELS): $(KIT_CELL_MODELS)
	$(if $(KIT_CELL_MODELS),,$(error no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@mkdir -p $(@D)
	for vt in $(VT_FLAVORS:%VT=%); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS); done > $@

$(FINAL_NETLIST): $(FINAL_DEF) $(TECH_OUTPUTS)
	$(call write_placed_netlist,$(FINAL_DEF),$@)

# Scan shift through every chain, against the chain list of the scan stage,
# with every macro clock pin running on every shift edge
SCAN_DIR       := $(SIM_DIR)/scan
SCAN_INCLUDE   := $(SCAN_DIR)/tnr_scan_chains.svh
SCAN_INPUTS    := $(CELL_MODELS) $(FINAL_NETLIST) $(SCAN_INCLUDE) tests/scan/tnr_scan_tb.sv
SCAN_BAD_CASES := order_swapped chain_broken gate_test_low

# $(call scan_shift,LOG,NETLIST)
scan_shift = $(call simulate,$1,tnr_scan_tb,$(CELL_MODELS),$(MACRO_MODELS) $2 tests/scan/tnr_scan_tb.sv,$(SCAN_DIR))

$(SCAN_INCLUDE): $(SCAN_CHAINS) tests/scan/chain_taps.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/chain_taps.tcl $(SCAN_CHAINS) $@

.PHONY: scan-shift test-scan-shift reset-known test-reset-known project-checks
scan-shift: $(SCAN_INPUTS)
	@status=0; $(call scan_shift,$(SCAN_DIR)/shift.log,$(FINAL_NETLIST)) || status=$$?; \
	grep '^SCAN' $(SCAN_DIR)/shift.log || tail -n 20 $(SCAN_DIR)/shift.log; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log; then \
	    $(call set_pending,$(SCAN_PENDING_KEY),); \
	    $(call check_verdict,$(SCAN_PENDING_KEY),pass); \
	elif ! grep -q '^SCAN FAIL:' $(SCAN_DIR)/shift.log; then \
	    $(call check_verdict,$(SCAN_PENDING_KEY),stopped); \
	    echo "scan-shift: the shift simulation of the final netlist stopped before its report"; exit 1; \
	else \
	    figure=$$(awk '/^SCAN +[0-9]+ / { chains++ } /^SCAN +[0-9]+ .* FAIL$$/ { count++; list = list sep $$2; sep = ", " } \
	        /^SCAN macro .* FAIL$$/ { idle++; pins = pins pin_sep $$3; pin_sep = ", " } \
	        END { if (count) printf "%d of %d chains fail the shift on the final netlist (%s)", count, chains, list; \
	              if (idle) printf "%s%d macro clock pins miss shift edges (%s)", count ? ", " : "", idle, pins }' $(SCAN_DIR)/shift.log); \
	    $(call check_verdict,$(SCAN_PENDING_KEY),miss); \
	    echo "scan-shift: $$figure"; \
	    $(call list_miss,$(SCAN_PENDING_KEY),$$figure); exit 1; \
	fi

# Each bad netlist must fail with the report line that it was made for
test-scan-shift: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_DIR)/bad
	@for case in $(SCAN_BAD_CASES); do \
	  log=$(SCAN_DIR)/bad/$$case.log; \
	  tclsh tests/scan/bad_netlists.tcl $$case $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad \
	    || { echo "FAIL $$case: the bad netlist was not written"; exit 1; }; \
	  if $(call scan_shift,$(SCAN_DIR)/bad/$$case.log,$(SCAN_DIR)/bad/$$case.v); then \
	    echo "FAIL $$case: the shift test passed a bad netlist"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(SCAN_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(SCAN_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  echo "ok   $$case: $$line"; \
	done

# Control outputs and macro clocks known after reset, on the RTL and the
# final netlist
RESET_DIR       := $(SIM_DIR)/reset
RESET_BAD_CASES := bvalid_reset clock_enable_open

# $(call reset_state,LOG,SOURCES). The netlist run adds -D TNR_NETLIST,
# under which the testbench reaches the macros by their flat names.
reset_state = $(call simulate,$1,tnr_reset_tb,$(CELL_MODELS),$(MACRO_MODELS) $2 tests/reset/tnr_reset_tb.sv)

reset-known: $(CELL_MODELS) $(FINAL_NETLIST) tests/reset/tnr_reset_tb.sv
	$(check_rtl_files)
	@mkdir -p $(RESET_DIR)
	@$(call reset_state,$(RESET_DIR)/rtl.log,$(RTL_FILES)) || true; \
	$(call reset_state,$(RESET_DIR)/netlist.log,-D TNR_NETLIST $(FINAL_NETLIST)) || true; \
	figure=""; stopped=""; \
	for view in rtl netlist; do \
	    log=$(RESET_DIR)/$$view.log; \
	    grep -E '^RESET (PASS|FAIL)|UNKNOWN' $$log | sed "s/^RESET/$$view:/" || tail -n 20 $$log; \
	    if grep -q '^RESET PASS' $$log; then \
	        :; \
	    elif grep -q '^RESET FAIL:' $$log; then \
	        unknown=$$(awk '/^RESET .* UNKNOWN/ { list = list sep $$2; sep = ", " } END { print list }' $$log); \
	        figure="$$figure$${figure:+, }$$view $$unknown"; \
	    else \
	        stopped="$$stopped $$view"; \
	    fi; \
	done; \
	if [ -n "$$stopped" ]; then \
	    $(call check_verdict,$(RESET_PENDING_KEY),stopped); \
	    echo "reset-known: the reset simulation stopped before its report:$$stopped"; exit 1; \
	elif [ -z "$$figure" ]; then \
	    $(call set_pending,$(RESET_PENDING_KEY),); \
	    $(call check_verdict,$(RESET_PENDING_KEY),pass); \
	else \
	    figure="control outputs or macro clocks unknown after reset: $$figure"; \
	    $(call check_verdict,$(RESET_PENDING_KEY),miss); \
	    echo "reset-known: $$figure"; \
	    $(call list_miss,$(RESET_PENDING_KEY),$$figure); exit 1; \
	fi

# The testbench's runs in four states, where an unknown control value
# that the two-state run of sign-off hides can stall a run
BENCH_FILES    = $(call design_key," ".join(design["bench"]["files"]))
BENCH_RUNS     = $(call design_key," ".join(design["bench"]["plusargs"]))
FOUR_STATE_DIR := $(SIM_DIR)/four_state

.PHONY: bench-four-state
bench-four-state: $(CELL_MODELS)
	$(check_rtl_files)
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run#+test=}; \
	    if $(call simulate,$(FOUR_STATE_DIR)/$$name.log,tnr_tb,$(CELL_MODELS),$(RTL_FILES) $(BENCH_FILES) $$run) && grep -q "^BENCH PASS" $(FOUR_STATE_DIR)/$$name.log; then \
	        echo "bench-four-state: $$name passed"; \
	    else \
	        echo "bench-four-state: $$name FAILED ($(FOUR_STATE_DIR)/$$name.log)"; tail -n 5 $(FOUR_STATE_DIR)/$$name.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The runs of both benches with the design started from a random state,
# a set for each seed. Every assertion must hold, so each judges only
# after its unit's reset. In both designs every one of these seeds starts
# the tap fetch with a group in flight under the locked bench, and 39 and
# 40 do so under the extra bench too.
RANDOM_SEEDS     ?= 10 16 22 30 39 40
RANDOM_DIR       := $(SIM_DIR)/random_start
RANDOM_BAD_CASES := reader_one_word

extra_bench_key = $(shell python3 -c 'import tomllib; extra = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"][0]; print($1)' 2>/dev/null)
BENCH_TOP       = $(call design_key,design["bench"]["top"])
EXTRA_TOP       = $(call extra_bench_key,extra["top"])
EXTRA_FILES     = $(call extra_bench_key," ".join(extra["files"]))
EXTRA_RUNS      = $(call extra_bench_key," ".join(extra["plusargs"]))

# $(call random_start_runs,TOP,FILES,RUNS): every run from every seed,
# which sets failed on a miss
define random_start_runs
for seed in $(RANDOM_SEEDS); do \
    for run in $3; do \
        name=$1.$${run#+test=}.$$seed; \
        if $(call simulate,$(RANDOM_DIR)/$$name.log,$1,$(CELL_MODELS),$(RTL_FILES) $2 $$run $(call random_start,$$seed)) \
            && grep -q "^BENCH PASS" $(RANDOM_DIR)/$$name.log; then \
            echo "bench-random-start: $1 $${run#+test=} seed $$seed passed"; \
        else \
            echo "bench-random-start: $1 $${run#+test=} seed $$seed FAILED ($(RANDOM_DIR)/$$name.log)"; \
            tail -n 5 $(RANDOM_DIR)/$$name.log; failed=1; \
        fi; \
    done; \
done
endef

.PHONY: bench-random-start test-bench-random-start
bench-random-start: $(CELL_MODELS)
	$(check_rtl_files)
	$(if $(EXTRA_RUNS),,$(error $(SIGNOFF_CONFIG) names no extra bench runs))
	@mkdir -p $(RANDOM_DIR)
	@failed=0; \
	$(call random_start_runs,$(BENCH_TOP),$(BENCH_FILES),$(BENCH_RUNS)); \
	$(call random_start_runs,$(EXTRA_TOP),$(EXTRA_FILES),$(EXTRA_RUNS)); \
	exit $$failed

# Each bad RTL copy must fail its random-start run with the line that it
# was made for
test-bench-random-start: $(CELL_MODELS)
	$(check_rtl_files)
	@mkdir -p $(RANDOM_DIR)/bad
	@seed=$(firstword $(RANDOM_SEEDS)); \
	for case in $(RANDOM_BAD_CASES); do \
	  log=$(RANDOM_DIR)/bad/$$case.log; \
	  tclsh tests/random_start/bad_rtl.tcl $$case $(RANDOM_DIR)/bad $(RTL_FILES) \
	    || { echo "FAIL $$case: the bad RTL was not written"; exit 1; }; \
	  if $(call simulate,$$log,$(BENCH_TOP),$(CELL_MODELS),$(addprefix $(RANDOM_DIR)/bad/$$case/,$(RTL_FILES)) $(BENCH_FILES) +test=translation $(call random_start,$$seed)); then \
	    echo "FAIL $$case: the run passed a bad RTL copy"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(RANDOM_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(RANDOM_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  echo "ok   $$case: seed $$seed, $$line"; \
	done

# The SRAM wrappers' gate assertions and the watch bound to the unit
# gates, each seen to fail on a bad RTL copy in a short run of the
# testbench from a random start. The unchanged RTL must pass the same run
# first, so that a message of the bad run cannot come from the design
# itself.
SRAM_GATE_DIR   := $(SIM_DIR)/sram_gates
SRAM_GATE_CASES := clock_enable_low clock_enable_high test_enable_high unit_gate_open
SRAM_GATE_WATCH := tests/sram_gates/tnr_clock_gate_watch.sv

.PHONY: test-sram-gates
test-sram-gates: $(CELL_MODELS)
	$(check_rtl_files)
	@mkdir -p $(SRAM_GATE_DIR)/bad
	@seed=$(firstword $(RANDOM_SEEDS)); \
	log=$(SRAM_GATE_DIR)/good.log; \
	if $(call simulate,$$log,$(BENCH_TOP),$(CELL_MODELS),$(RTL_FILES) $(SRAM_GATE_WATCH) $(BENCH_FILES) +test=translation $(call random_start,$$seed)) \
	    && grep -q "^BENCH PASS" $$log; then \
	  echo "ok   unchanged RTL: seed $$seed, translation passed"; \
	else \
	  echo "FAIL unchanged RTL: the run failed without a bad copy ($$log)"; grep -m 5 -E 'ERROR|BENCH' $$log; exit 1; \
	fi; \
	for case in $(SRAM_GATE_CASES); do \
	  log=$(SRAM_GATE_DIR)/bad/$$case.log; \
	  tclsh tests/sram_gates/bad_rtl.tcl $$case $(SRAM_GATE_DIR)/bad $(RTL_FILES) \
	    || { echo "FAIL $$case: the bad RTL was not written"; exit 1; }; \
	  if $(call simulate,$$log,$(BENCH_TOP),$(CELL_MODELS),$(addprefix $(SRAM_GATE_DIR)/bad/$$case/,$(RTL_FILES)) $(SRAM_GATE_WATCH) $(BENCH_FILES) +test=translation $(call random_start,$$seed)); then \
	    echo "FAIL $$case: the run passed a bad RTL copy"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(SRAM_GATE_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(SRAM_GATE_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  echo "ok   $$case: seed $$seed, $$line"; \
	done

# Each bad RTL copy must fail with the report line that it was made for
test-reset-known: $(CELL_MODELS) tests/reset/tnr_reset_tb.sv
	$(check_rtl_files)
	@mkdir -p $(RESET_DIR)/bad
	@for case in $(RESET_BAD_CASES); do \
	  log=$(RESET_DIR)/bad/$$case.log; \
	  tclsh tests/reset/bad_rtl.tcl $$case $(RESET_DIR)/bad $(RTL_FILES) \
	    || { echo "FAIL $$case: the bad RTL was not written"; exit 1; }; \
	  if $(call reset_state,$(RESET_DIR)/bad/$$case.log,$(addprefix $(RESET_DIR)/bad/$$case/,$(RTL_FILES))); then \
	    echo "FAIL $$case: the reset check passed a bad RTL copy"; exit 1; \
	  fi; \
	  line=$$(grep -E -m 1 -f $(RESET_DIR)/bad/$$case.expect $$log) \
	    || { echo "FAIL $$case: no line like $$(cat $(RESET_DIR)/bad/$$case.expect)"; tail -n 20 $$log; exit 1; }; \
	  echo "ok   $$case: $$line"; \
	done

# The project's checks, each with the key of its row in signoff/pending.
# Each is judged against the list as it stood when project-checks began:
# a miss whose row stood there is printed and does not stop the sign-off
# run. Any other failure fails, and so does a check that stopped before
# its report, listed or not.
PROJECT_CHECKS := scan-shift:$(SCAN_PENDING_KEY) reset-known:$(RESET_PENDING_KEY) tap-latency:$(TAP_PENDING_KEY)

project-checks: $(SCAN_INPUTS) tests/reset/tnr_reset_tb.sv
	@mkdir -p $(VERDICT_DIR); cp $(PENDING) $(VERDICT_DIR)/pending.start; \
	failed=0; \
	for check in $(PROJECT_CHECKS); do \
	    target=$${check%%:*}; key=$${check#*:}; \
	    rm -f $(VERDICT_DIR)/$$key; \
	    status=0; $(MAKE) --no-print-directory $$target || status=$$?; \
	    verdict=$$(cat $(VERDICT_DIR)/$$key 2> /dev/null || echo stopped); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = pass ]; then \
	        echo "project-checks: $$target passed"; \
	    elif [ "$$verdict" = miss ] && grep -q "^$$key " $(VERDICT_DIR)/pending.start; then \
	        echo "project-checks: $$target FAILED, a miss listed in $(PENDING) as $$key before this run"; \
	    elif [ "$$verdict" = miss ]; then \
	        echo "project-checks: $$target FAILED, a miss not listed in $(PENDING) before this run"; failed=1; \
	    else \
	        echo "project-checks: $$target FAILED, stopped before its report (exit status $$status)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The port slice's unit bench and the watches on the two fixed latencies
include tests/unit/slice.mk
include tests/latency/latency.mk

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: validate bench early signoff check-bumps
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/$(DESIGN).bench

early: $(EARLY_INPUT) $(TECH_OUTPUTS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

FINAL_GDS := $(PNR_DIR)/6_final.gds

# The feed points in the configuration must be the grid's own
check-bumps: $(PNR_DIR)/2_pdn.odb
	@diff <(grep '^sources\.' $(PNR_DIR)/bumps.toml) <(grep '^sources\.' $(SIGNOFF_CONFIG)) > /dev/null \
	  || { echo "check-bumps: the feed points in $(SIGNOFF_CONFIG) differ from $(PNR_DIR)/bumps.toml"; exit 1; }
	@echo "check-bumps: $(SIGNOFF_CONFIG) feeds the grid at its bump sites"

signoff: $(TECH_OUTPUTS) $(SYNTH_NETLIST) $(FINAL_GDS) check-bumps project-checks
	$(PYTHON_EXE) tech/check_layers.py $(TECH_LEF) $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --record

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The fixed latencies in every design, the tap fetch's count over every
# bench run, and the slice's own bench with the grade that has it
CI_STEPS_tnr     := test-fixed-latency tap-latency
CI_STEPS_tnr_l2  := test-fixed-latency tap-latency
CI_STEPS_tnr_1g2 := test-fixed-latency tap-latency test-slice test-slice-bad

CI_STEPS := check-layers synth bench $(firstword $(FLOW_STEPS)) equivalence early $(word 2,$(FLOW_STEPS)) test-check-floorplan test-reset-known bench-four-state \
            test-sram-gates $(CI_STEPS_$(DESIGN))

# Steps whose failure is a known, listed miss (signoff/pending names each
# with its figure and cause), as DESIGN:STEP. They still run and their verdict is printed,
# but they do not fail the integration run until they are fixed.
CI_LISTED_MISSES := tnr_l2:test-fixed-latency tnr_l2:tap-latency

# Every step runs for each design even after one fails, and the last line
# counts them. Where the machine has CPUs for all three, the designs run
# side by side, each on its own five, after the technology that they
# share has been written.
CI_DESIGNS      := tnr tnr_l2 tnr_1g2
CI_CPUS_tnr     := 0-4
CI_CPUS_tnr_l2  := 5-9
CI_CPUS_tnr_1g2 := 10-14
CI_THREADS      := 5
CI_PARALLEL     := $(shell test "$$(nproc)" -ge 15 && echo yes)

.PHONY: ci ci-design
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory tech > build/ci_tech.log 2>&1 || { tail -20 build/ci_tech.log; echo "0 passed, 1 failed"; exit 1; }
	@$(foreach design,$(CI_DESIGNS),$(MAKE) --no-print-directory ci-design DESIGN=$(design) \
	    $(if $(CI_PARALLEL),CPUS=$(CI_CPUS_$(design)) THREADS=$(CI_THREADS)) > build/ci_$(design).log 2>&1 $(if $(CI_PARALLEL),&,;)) \
	wait; \
	passed=0; failed=0; \
	for design in $(CI_DESIGNS); do \
	    cat build/ci_$$design.log; \
	    counts=$$(grep -E "^ci: $$design [0-9]+ passed, [0-9]+ failed$$" build/ci_$$design.log | tail -1); \
	    if [ -z "$$counts" ]; then echo "ci: $$design ended before its count"; failed=$$((failed + 1)); continue; fi; \
	    passed=$$((passed + $$(echo "$$counts" | awk '{print $$3}'))); \
	    failed=$$((failed + $$(echo "$$counts" | awk '{print $$5}'))); \
	done; \
	echo "ci: $(if $(CI_PARALLEL),designs side by side,designs one after the other); listed misses: $(CI_LISTED_MISSES)"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); verdict=passed; \
	    elif echo " $(CI_LISTED_MISSES) " | grep -q " $(DESIGN):$$step "; then \
	        verdict="FAILED, a listed miss"; \
	    else \
	        failed=$$((failed + 1)); verdict=FAILED; \
	    fi; \
	    echo "ci: $(DESIGN) $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $(DESIGN) $$passed passed, $$failed failed"
