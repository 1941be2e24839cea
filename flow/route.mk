# ----------------------------------------------------------------------
# route.mk: clock tree, routing, ECO and final layout
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

PNR_FAST_LIBS     ?= $(FAST_LIBS)
PNR_RCX_RULES     ?= $(PLATFORM_DIR)/rcx_patterns.rules
PNR_KLAYOUT_TECH  ?= $(or $(KLAYOUT_TECH),build/tech/asap7_m7.lyt)
PNR_CELL_GDS      ?= $(CELL_GDS)
PNR_TOP           ?= $(or $(TOP),tnr)
PNR_TOOL_OPTIONS  ?= tools/pnr_options.tcl

CLOSING_ENV     = FAST_LIBS="$(strip $(PNR_FAST_LIBS))" RCX_RULES=$(PNR_RCX_RULES) PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) \
                  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
CLOSING_SCRIPTS = $(PNR_SCRIPTS) flow/closing_config.tcl flow/closing.tcl $(PNR_TOOL_OPTIONS)

ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 0

check_fast_libs = $(if $(strip $(PNR_FAST_LIBS)),,$(error FAST_LIBS is not set: the top Makefile names the fast corner))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: cts route eco final gds

cts:   $(PNR_DIR)/4_cts.def
route: $(PNR_DIR)/5_route.def
eco:   $(PNR_DIR)/5_eco.def
final: $(PNR_DIR)/6_final.def
gds:   $(PNR_DIR)/6_final.gds

$(PNR_DIR)/4_cts.sum: $(PNR_DIR)/3_place.sum FORCE
	$(call stamp,flow/cts.tcl $(CLOSING_SCRIPTS) $(PNR_SDC) $(PNR_FAST_LIBS) $(PNR_DIR)/3_place.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/5_route.sum: $(PNR_DIR)/4_cts.sum FORCE
	$(call stamp,flow/route.tcl $(CLOSING_SCRIPTS) $(PNR_RCX_RULES) $(PNR_DIR)/4_cts.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/5_eco.sum: $(PNR_DIR)/5_route.sum FORCE
	$(call stamp,flow/eco.tcl $(CLOSING_SCRIPTS) $(PNR_DIR)/5_route.sum, \
	    $(PNR_STAGE_SETTINGS) setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN))

$(PNR_DIR)/6_final.sum: $(PNR_DIR)/5_eco.sum FORCE
	$(call stamp,flow/finish.tcl $(CLOSING_SCRIPTS) $(PNR_DIR)/5_eco.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/6_gds.sum: $(PNR_DIR)/6_final.sum FORCE
	$(call stamp,flow/gds_merge.py tech/check_layers.py $(PNR_KLAYOUT_TECH) $(PNR_CELL_GDS) \
	    $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) $(PNR_DIR)/6_final.sum,top=$(PNR_TOP))

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.sum $(PNR_DIR)/3_place.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	$(call run_stage,$(CLOSING_ENV) $(PNR),4_cts,flow/cts.tcl)

# The clock tree stage orders each chain by clock leaf and writes the
# final chain list beside its DEF
$(PNR_DIR)/4_cts.chains: $(PNR_DIR)/4_cts.def
	@test -f $@ || { echo "the clock tree stage wrote no $@"; exit 1; }

$(PNR_DIR)/5_route.def: $(PNR_DIR)/5_route.sum $(PNR_DIR)/4_cts.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	$(call run_stage,$(CLOSING_ENV) $(PNR),5_route,flow/route.tcl)

$(PNR_DIR)/5_eco.def: $(PNR_DIR)/5_eco.sum $(PNR_DIR)/5_route.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	$(call run_stage,$(CLOSING_ENV) $(PNR),5_eco,flow/eco.tcl)

$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.sum $(PNR_DIR)/5_eco.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	$(call run_stage,$(CLOSING_ENV) $(PNR),6_final,flow/finish.tcl)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The cells come from the kit's GDS, the metal from the final DEF read with
# the seven-layer technology. The layer check then runs on the result.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_gds.sum $(PNR_DIR)/6_final.def
	$(call check_tool,KLAYOUT)
	@echo "stage 6_gds: $(PNR_LOGS)/6_gds.log"
	@$(KLAYOUT) -r flow/gds_merge.py -rd def_file=$(PNR_DIR)/6_final.def \
	  -rd technology_file=$(PNR_KLAYOUT_TECH) -rd top=$(PNR_TOP) -rd out=$@ \
	  -rd lef_files="$(strip $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS))" -rd gds_files="$(strip $(PNR_CELL_GDS))" \
	  > $(PNR_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(PNR_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@tail -n 2 $(PNR_LOGS)/6_gds.log
	$(PYTHON_EXE) tech/check_layers.py $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF_DIR       ?= build/handoff
HANDOFF_SHIFT_SDC ?= $(or $(SHIFT_SDC),constraints/tnr_shift.sdc)
HANDOFF_ARRIVAL_TCL    ?= $(or $(SIGNOFF_HOME),/opt/signoff)/sdc.tcl
HANDOFF_ENV        = $(CLOSING_ENV) HANDOFF_DIR=$(HANDOFF_DIR) SHIFT_SDC=$(HANDOFF_SHIFT_SDC)

# The layout view writes the SPEF that the timing views then read
HANDOFF_VIEWS  = layout ss ff func shift
HANDOFF_FILES  = $(addprefix $(HANDOFF_DIR)/$(PNR_TOP), .gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)
HANDOFF_LAYOUT = $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
HANDOFF_INPUTS = $(HANDOFF_LAYOUT) flow/handoff.tcl flow/config.tcl flow/closing_config.tcl $(PNR_SDC) \
                 $(HANDOFF_SHIFT_SDC) $(HANDOFF_ARRIVAL_TCL) $(PNR_SLOW_LIBS) $(PNR_FAST_LIBS) $(PNR_RCX_RULES)

.PHONY: handoff handoff-view
handoff: $(HANDOFF_DIR)/$(PNR_TOP).gds

# The views are written from the final layout, which the stages make
# first where it is missing or out of date
$(HANDOFF_DIR)/handoff.sum: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds FORCE
	$(call stamp,$(HANDOFF_INPUTS),views=$(HANDOFF_VIEWS))

# The GDS is copied last, so that it stands for the whole set
$(HANDOFF_DIR)/$(PNR_TOP).gds: $(HANDOFF_DIR)/handoff.sum
	$(call check_tool,PNR)
	$(check_fast_libs)
	@rm -f $(HANDOFF_FILES)
	@for view in $(HANDOFF_VIEWS); do \
	  $(MAKE) --no-print-directory handoff-view HANDOFF_VIEW=$$view || exit 1; \
	done
	cp $(PNR_DIR)/6_final.gds $@
	@ls $(HANDOFF_DIR)

handoff-view:
	$(call run_stage,HANDOFF_VIEW=$(HANDOFF_VIEW) $(HANDOFF_ENV) $(PNR),handoff_$(HANDOFF_VIEW),flow/handoff.tcl)

# ----------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------

HANDOFF_STA       ?= $(or $(STA),sta -no_init -no_splash)
# The model's port slacks stand within this many ps of the netlist's. Its
# tables, which interpolate in slew and load, came within 4.7 ps at SS
# and 2.4 ps at FF on the final layout of tnr, and within 1.2 and 0.9 ps
# on that of tnr_l2.
HANDOFF_MODEL_TOLERANCE ?= 10
HANDOFF_CHECK_ENV  = $(PNR_ENV) HANDOFF_TOP=$(PNR_TOP) FINAL_DEF=$(PNR_DIR)/6_final.def FINAL_GDS=$(PNR_DIR)/6_final.gds \
                     SIGNOFF_CONFIG=$(or $(SIGNOFF_CONFIG),signoff/$(PNR_TOP).toml) PYTHON_EXE=$(PYTHON_EXE) \
                     LAYER_CHECK=tech/check_layers.py MEAN_ARRIVAL=$(HANDOFF_ARRIVAL_TCL) \
                     FUNC_REPORT=$(PNR_REPORTS)/check_handoff_func.rpt MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE)
HANDOFF_PARTS      = views func shift model_ss model_ff

# $(call check_handoff_part,PART,VIEW_DIR,REPORT,LOG): the views part runs
# in the layout reader, a mode's part in the timer
check_handoff_part = if [ $1 = views ]; then tool="$(OPENROAD)"; else tool="$(HANDOFF_STA)"; fi; \
    $(HANDOFF_CHECK_ENV) CHECK_PART=$1 HANDOFF_DIR=$2 CHECK_REPORT=$3 $$tool -exit flow/check_handoff.tcl > $4 2>&1

.PHONY: check-handoff test-check-handoff
check-handoff: $(HANDOFF_DIR)/$(PNR_TOP).gds
	$(call check_tool,OPENROAD)
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@failed=0; \
	for part in $(HANDOFF_PARTS); do \
	  report=$(PNR_REPORTS)/check_handoff_$$part.rpt; \
	  rm -f $$report; \
	  $(call check_handoff_part,$$part,$(HANDOFF_DIR),$$report,$(PNR_LOGS)/check_handoff_$$part.log) || failed=1; \
	  cat $$report 2>/dev/null || { tail -n 20 $(PNR_LOGS)/check_handoff_$$part.log; failed=1; }; \
	done; \
	exit $$failed

# Each bad view set must fail the part of the check named beside it, with
# the miss that it was made for
HANDOFF_BAD_CASES = sdc_source:func sdc_unmatched:func sdc_unconstrained:func lef_m8:views \
                    lef_pin_off_edge:views lef_notch_blocked:views lib_missing_arc:views lib_late_setup:model_ss \
                    netlist_missing_cell:views spef_missing_instance:views gds_changed:views netlist_tied_clock:func \
                    spare_foreign_tie:func

test-check-handoff: check-handoff
	$(call check_tool,OPENROAD)
	@mkdir -p $(HANDOFF_DIR)/bad $(PNR_LOGS)
	@for item in $(HANDOFF_BAD_CASES); do \
	  case=$${item%%:*}; part=$${item#*:}; \
	  views=$(HANDOFF_DIR)/bad/$$case; report=$(HANDOFF_DIR)/bad/$$case.rpt; log=$(PNR_LOGS)/bad_handoff_$$case.log; \
	  tclsh tests/handoff/bad_views.tcl $$case $(HANDOFF_DIR) $(HANDOFF_DIR)/bad $(PNR_TOP) \
	    || { echo "FAIL $$case: the bad views were not written"; exit 1; }; \
	  if $(call check_handoff_part,$$part,$$views,$$report,$$log); then \
	    echo "FAIL $$case: the check passed bad views"; exit 1; \
	  fi; \
	  expected=$$(cat $(HANDOFF_DIR)/bad/$$case.expect); \
	  grep -q "^MISS $$expected" $$report \
	    || { echo "FAIL $$case: no miss of '$$expected'"; grep '^MISS' $$report; exit 1; }; \
	  echo "ok   $$case: $$(grep -m 1 "^MISS $$expected" $$report)"; \
	done
