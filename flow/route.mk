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

CLOSING_ENV     = FAST_LIBS="$(strip $(PNR_FAST_LIBS))" RCX_RULES=$(PNR_RCX_RULES) \
                  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
CLOSING_SCRIPTS = $(PNR_SCRIPTS) flow/closing_config.tcl flow/closing.tcl

ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 0

check_fast_libs = $(if $(strip $(PNR_FAST_LIBS)),,$(error FAST_LIBS is not set: the top Makefile names the fast corner))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: cts route

cts:   $(PNR_DIR)/4_cts.def
route: $(PNR_DIR)/5_route.def

$(PNR_DIR)/4_cts.sum: $(PNR_DIR)/3_place.sum FORCE
	$(call stamp,flow/cts.tcl $(CLOSING_SCRIPTS) $(PNR_SDC) $(PNR_FAST_LIBS) $(PNR_DIR)/3_place.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/5_route.sum: $(PNR_DIR)/4_cts.sum FORCE
	$(call stamp,flow/route.tcl $(CLOSING_SCRIPTS) $(PNR_RCX_RULES) $(PNR_DIR)/4_cts.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.sum $(PNR_DIR)/3_place.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	$(call run_stage,$(CLOSING_ENV) $(PNR),4_cts,flow/cts.tcl)

$(PNR_DIR)/5_route.def: $(PNR_DIR)/5_route.sum $(PNR_DIR)/4_cts.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	$(call run_stage,$(CLOSING_ENV) $(PNR),5_route,flow/route.tcl)
