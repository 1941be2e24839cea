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

HANDOFF_DIR  ?= build/handoff
HANDOFF_ENV   = $(CLOSING_ENV) HANDOFF_DIR=$(HANDOFF_DIR) SHIFT_SDC=$(or $(SHIFT_SDC),constraints/tnr_shift.sdc)
HANDOFF_VIEWS = slow fast shift

.PHONY: handoff
handoff: $(HANDOFF_DIR)/handoff.sum

$(HANDOFF_DIR)/handoff.sum: $(PNR_DIR)/6_final.sum $(PNR_DIR)/6_final.gds flow/handoff.tcl
	$(call check_tool,PNR)
	$(check_fast_libs)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for view in $(HANDOFF_VIEWS); do \
	  $(MAKE) --no-print-directory handoff-view HANDOFF_VIEW=$$view || exit 1; \
	done
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/$(PNR_TOP).gds
	$(call stamp,$(PNR_DIR)/6_final.sum $(PNR_DIR)/6_final.gds flow/handoff.tcl,views=$(HANDOFF_VIEWS))
	@ls $(HANDOFF_DIR)

.PHONY: handoff-view
handoff-view:
	$(call run_stage,HANDOFF_VIEW=$(HANDOFF_VIEW) $(HANDOFF_ENV) $(PNR),handoff_$(HANDOFF_VIEW),flow/handoff.tcl)
