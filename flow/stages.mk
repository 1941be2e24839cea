# ----------------------------------------------------------------------
# stages.mk: floorplan, power grid, placement, checks and picture
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

PNR_DIR          ?= build/pnr
PNR_REPORTS      ?= $(PNR_DIR)/reports
PNR_LOGS         ?= $(PNR_DIR)/logs
PNR_NETLIST      ?= build/synth/tnr.v
PNR_SDC          ?= $(or $(FUNC_SDC),constraints/tnr_func.sdc)
PNR_THREADS      ?= $(or $(THREADS),8)

# The seven-layer technology and the views that the top Makefile names,
# else those of the kit's platform
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
PNR_TECH_LEF     ?= $(or $(TECH_LEF),build/tech/tech_m7.lef)
PNR_TRACKS       ?= $(or $(TRACKS_TCL),build/tech/make_tracks.tcl)
PNR_RC           ?= $(or $(RC_TCL),build/tech/setRC.tcl)
PNR_CELL_LEFS    ?= $(or $(CELL_LEFS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef)
PNR_MACRO_LEFS   ?= $(or $(MACRO_LEFS),$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef)
PNR_LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
PNR_SLOW_LIBS    ?= $(or $(SLOW_LIBS), \
                      $(PNR_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                      $(PNR_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                      $(PNR_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                      $(PNR_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                      $(PNR_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                      $(PNR_LIB_DIR)/fakeram7_128x64.lib $(PNR_LIB_DIR)/fakeram_256x64.lib)

PNR_ENV = RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) \
          NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) THREADS=$(PNR_THREADS) \
          TECH_LEF=$(PNR_TECH_LEF) TRACKS_TCL=$(PNR_TRACKS) RC_TCL=$(PNR_RC) \
          CELL_LEFS="$(strip $(PNR_CELL_LEFS))" MACRO_LEFS="$(strip $(PNR_MACRO_LEFS))" \
          SLOW_LIBS="$(strip $(PNR_SLOW_LIBS))"

PNR_SCRIPTS = flow/config.tcl flow/common.tcl flow/scan.tcl flow/spares.tcl flow/vt_swap.tcl $(FLOW_SETTINGS)

# Runs a stage script in the layout tool, log kept, tail shown on failure
define run_stage
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS) $(PNR_LOGS)
	@echo "stage $(2): $(PNR_LOGS)/$(2).log"
	@$(PNR_ENV) $(1) -exit $(3) > $(PNR_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/$(2).log; exit 1; }
endef

check_tool = $(if $($(1)),,$(error $(1) is not set: tools/tools.mk must be included first))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: floorplan power-grid place check-floorplan test-check-floorplan picture picture-final

floorplan: $(PNR_DIR)/1_floorplan.odb
power-grid: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.def

# Each stage depends on a stamp that holds the checksums of its scripts and
# inputs and the previous stage's stamp, so a stage is redone when an input's
# content changes and never for a new date. The stamp macro comes from the
# top Makefile.
PNR_STAGE_SETTINGS = threads=$(PNR_THREADS) period=$(CLOCK_PERIOD_PS)

$(PNR_DIR)/1_floorplan.sum: FORCE
	$(call stamp,flow/floorplan.tcl $(PNR_SCRIPTS) $(PNR_NETLIST) $(PNR_SDC) $(PNR_TECH_LEF) $(PNR_TRACKS) $(PNR_RC),$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/2_pdn.sum: $(PNR_DIR)/1_floorplan.sum FORCE
	$(call stamp,flow/pdn.tcl $(PNR_SCRIPTS) $(PNR_DIR)/1_floorplan.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/3_place.sum: $(PNR_DIR)/2_pdn.sum FORCE
	$(call stamp,flow/place.tcl $(PNR_SCRIPTS) $(PNR_SDC) $(PNR_DIR)/2_pdn.sum,$(PNR_STAGE_SETTINGS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sum
	$(call check_tool,PNR)
	$(call run_stage,$(PNR),1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sum $(PNR_DIR)/1_floorplan.odb
	$(call check_tool,PNR)
	$(call run_stage,$(PNR),2_pdn,flow/pdn.tcl)

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.sum $(PNR_DIR)/2_pdn.odb
	$(call check_tool,PNR)
	$(call run_stage,$(PNR),3_place,flow/place.tcl)

# The scan chain list is written by the placement stage beside its DEF
$(PNR_DIR)/3_place.chains: $(PNR_DIR)/3_place.def
	@test -f $@ || { echo "the placement stage wrote no $@"; exit 1; }

# ----------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------

PNR_CHECK_DEF ?= $(PNR_DIR)/3_place.def

check-floorplan: $(PNR_CHECK_DEF)
	$(call check_tool,OPENROAD)
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@status=0; \
	  $(PNR_ENV) CHECK_DEF=$(PNR_CHECK_DEF) CHECK_REPORT=$(PNR_REPORTS)/check_floorplan.rpt \
	  $(OPENROAD) -exit flow/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan.log 2>&1 || status=$$?; \
	  cat $(PNR_REPORTS)/check_floorplan.rpt 2>/dev/null || tail -n 20 $(PNR_LOGS)/check_floorplan.log; \
	  exit $$status

# Each bad layout must make the check fail with the miss that it was made for
PNR_BAD_CASES = macro_moved macro_orient pin_edge halo_cell long_chain gate_tied layer_m8 \
                slvt_share utilization_high spare_hole spare_strip spare_clocked flop_unchained macro_on_leaf

# The SLVT case needs the kit's SLVT cells beside the flow's own
PNR_BAD_LEFS  ?= $(PNR_CELL_LEFS) $(filter-out $(PNR_CELL_LEFS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)

test-check-floorplan: $(PNR_DIR)/3_place.def
	$(call check_tool,OPENROAD)
	@mkdir -p $(PNR_DIR)/bad $(PNR_LOGS)
	@for case in $(PNR_BAD_CASES); do \
	  log=$(PNR_LOGS)/bad_$$case.log; report=$(PNR_DIR)/bad/$$case.rpt; \
	  $(PNR_ENV) CELL_LEFS="$(strip $(PNR_BAD_LEFS))" CHECK_DEF=$(PNR_DIR)/3_place.def BAD_DIR=$(PNR_DIR)/bad BAD_CASE=$$case \
	    $(OPENROAD) -exit tests/floorplan/bad_layouts.tcl > $$log 2>&1 \
	    || { echo "FAIL $$case: the bad layout was not written"; tail -n 20 $$log; exit 1; }; \
	  if $(PNR_ENV) CELL_LEFS="$(strip $(PNR_BAD_LEFS))" CHECK_DEF=$(PNR_DIR)/bad/$$case.def CHECK_REPORT=$$report \
	     $(OPENROAD) -exit flow/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "FAIL $$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  expected=$$(cat $(PNR_DIR)/bad/$$case.expect); \
	  grep -q "^MISS $$expected" $$report \
	    || { echo "FAIL $$case: no miss of '$$expected'"; exit 1; }; \
	  echo "ok   $$case: $$(grep -m 1 "^MISS $$expected" $$report)"; \
	done

# The stitcher must stop on a working register clocked from a tie, and on a
# spare flop whose inputs are off its own group's ties
STITCH_BAD_CASES = tied_clock foreign_tie

.PHONY: test-stitch
test-stitch: $(PNR_DIR)/2_pdn.odb
	$(call check_tool,PNR)
	@mkdir -p $(PNR_DIR)/bad $(PNR_LOGS)
	@for case in $(STITCH_BAD_CASES); do \
	  $(PNR_ENV) BAD_DIR=$(PNR_DIR)/bad BAD_CASE=$$case $(PNR) -exit tests/scan/bad_stitch.tcl \
	    > $(PNR_LOGS)/bad_stitch_$$case.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL) " $(PNR_LOGS)/bad_stitch_$$case.log || { tail -n 20 $(PNR_LOGS)/bad_stitch_$$case.log; exit 1; }; \
	  test $$status -eq 0 || exit 1; \
	done

picture: $(PNR_DIR)/3_place.def
	$(call check_tool,PNR)
	$(call check_tool,OPENROAD)
	$(call run_stage,$(PNR),3_density,flow/density.tcl)
	@$(PNR_ENV) QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PNR_DIR)/3_place.def \
	  $(OPENROAD) -gui -exit flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/picture.log; exit 1; }
	@cat $(PNR_REPORTS)/3_place_density.rpt

picture-final: $(PNR_DIR)/6_final.def
	$(call check_tool,OPENROAD)
	@$(PNR_ENV) QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PNR_DIR)/6_final.def PICTURE_STAGE=final \
	  $(OPENROAD) -gui -exit flow/picture.tcl > $(PNR_LOGS)/picture_final.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/picture_final.log; exit 1; }
	@echo "picture: $(PNR_DIR)/6_final.png"
	$(call run_stage,DENSITY_STAGE=6_final $(PNR),6_density,flow/density.tcl)
	@cat $(PNR_REPORTS)/6_final_density.rpt

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

# Worst setup and hold slack by path class on the final database, or the
# one that CLASS_STAGE names, each corner in a session of its own
CLASS_STAGE ?= 6_final

.PHONY: path-classes
path-classes: $(PNR_DIR)/$(CLASS_STAGE).odb
	$(call check_tool,PNR)
	@for corner in slow fast; do \
	  $(PNR_ENV) $(CLOSING_ENV) CLASS_CORNER=$$corner CLASS_STAGE=$(CLASS_STAGE) \
	    $(PNR) -exit flow/path_classes.tcl > $(PNR_LOGS)/$(CLASS_STAGE)_classes_$$corner.log 2>&1 \
	    || { tail -n 30 $(PNR_LOGS)/$(CLASS_STAGE)_classes_$$corner.log; exit 1; }; \
	  cat $(PNR_REPORTS)/$(CLASS_STAGE)_classes_$$corner.rpt; \
	done

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

# Setup into the SRAM gates and macros at SS, hold into them and the hold
# cells at FF, and the macro clock pins at every corner, on the final
# database or the one that GATE_STAGE names, each corner in a session of
# its own
GATE_STAGE ?= 6_final

.PHONY: gate-report
gate-report: $(PNR_DIR)/$(GATE_STAGE).odb
	$(call check_tool,PNR)
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@for corner in slow typical fast; do \
	  $(PNR_ENV) $(CLOSING_ENV) GATE_CORNER=$$corner GATE_STAGE=$(GATE_STAGE) TYPICAL_LIBS="$(strip $(TYPICAL_LIBS))" \
	    $(PNR) -exit flow/gate_report.tcl > $(PNR_LOGS)/$(GATE_STAGE)_gates_$$corner.log 2>&1 \
	    || { tail -n 30 $(PNR_LOGS)/$(GATE_STAGE)_gates_$$corner.log; exit 1; }; \
	  cat $(PNR_REPORTS)/$(GATE_STAGE)_gates_$$corner.rpt; \
	done

# ----------------------------------------------------------------------
# Failing endpoints in slack bands
# ----------------------------------------------------------------------

# Failing setup endpoints at SS and hold endpoints at FF by unit, path
# class and band of slack, with the tile bank inputs by branch, on the
# placed database or the one that BANDS_STAGE names
BANDS_STAGE ?= 3_place

.PHONY: endpoint-bands
endpoint-bands: $(PNR_DIR)/$(BANDS_STAGE).odb
	$(call check_tool,PNR)
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@for corner in slow fast; do \
	  $(PNR_ENV) $(CLOSING_ENV) BANDS_CORNER=$$corner BANDS_STAGE=$(BANDS_STAGE) \
	    $(PNR) -exit flow/endpoint_bands.tcl > $(PNR_LOGS)/$(BANDS_STAGE)_bands_$$corner.log 2>&1 \
	    || { tail -n 30 $(PNR_LOGS)/$(BANDS_STAGE)_bands_$$corner.log; exit 1; }; \
	done
	@cat $(PNR_REPORTS)/$(BANDS_STAGE)_bands_slow.rpt $(PNR_REPORTS)/$(BANDS_STAGE)_bands_fast.rpt

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

# SLVT share by unit on the final database, or the one that VT_STAGE names
VT_STAGE ?= 6_final

.PHONY: vt-mix
vt-mix: $(PNR_DIR)/$(VT_STAGE).odb
	$(call check_tool,PNR)
	$(call run_stage,VT_STAGE=$(VT_STAGE) $(PNR),$(VT_STAGE)_vt_mix,flow/vt_mix.tcl)
	@cat $(PNR_REPORTS)/$(VT_STAGE)_vt.rpt
