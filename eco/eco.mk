# ----------------------------------------------------------------------
# eco.mk: metal-only change of release 1.3 on the 1.2 layout
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------

ECO_NAME        := $(DESIGN)_eco
ECO_CONFIG      := signoff/$(ECO_NAME).toml
ECO_BUILD       := $(BUILD)/eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_JSON        := $(ECO_SRC)/design.json
ECO_SYNTH_DIR   := $(ECO_BUILD)/synth
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PNR_DIR     := $(ECO_BUILD)/pnr
ECO_DEF         := $(ECO_PNR_DIR)/7_eco.def
ECO_ODB         := $(ECO_PNR_DIR)/7_eco.odb
ECO_CHAINS      := $(ECO_PNR_DIR)/7_eco.chains
ECO_GDS         := $(ECO_PNR_DIR)/7_eco.gds
ECO_SIM_DIR     := $(ECO_BUILD)/sim
ECO_FINAL_DIR   := $(ECO_BUILD)/final
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff

# The 1.2 layout that the change starts from, and the record of its checksum
ECO_START_DEF   := $(BUILD)/pnr/6_final.def
ECO_CHAINS_IN   := $(BUILD)/pnr/4_cts.chains
ECO_RECORD      := runs/release_1_2.rst
ECO_START_OK    := $(ECO_BUILD)/start.ok

.PHONY: eco-copy eco-synth eco-start test-eco-start test-eco-start-case eco-layout eco-gds \
        eco-check-layers eco-check-bumps eco-scan-shift eco-reset-known eco-check-floorplan \
        test-eco-check-floorplan eco-project-checks eco-handoff eco-check-handoff \
        eco-test-check-handoff eco-check-lef eco-validate eco-bench eco-signoff

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The patches apply in this order, each with patch -p1 in the copy, and
# the bench patch once it exists
ECO_PATCHES   := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_TREES     := rtl tb tests model
ECO_SOURCES    = $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(call design_key," ".join(design["files"])))

eco-copy: $(ECO_JSON)

$(ECO_BUILD)/copy.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES) $(DESIGN_JSON) eco/eco_design.py,patches=$(ECO_PATCHES) trees=$(ECO_TREES))

# A patch that reaches past the copied trees would change nothing that is
# built, so it stops the copy
$(ECO_JSON): $(ECO_BUILD)/copy.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  outside=$$(awk '/^\+\+\+ / && $$2 != "/dev/null" && $$2 !~ /^b\/(rtl|tb|tests|model)\// { print $$2 }' $$patch); \
	  if [ -n "$$outside" ]; then echo "eco-copy: $$patch changes files outside the copy: $$outside"; exit 1; fi; \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    || { echo "eco-copy: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/eco_design.py $(DESIGN_JSON) $(ECO_SRC) > $@

# ----------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------

# The 1.2 RTL runs through the frozen script once more, to record the
# operator choices of the 1.2 build. The run must give the 1.2 netlist
# byte for byte, or the choices are not those of release 1.2.
ECO_BASE_SYNTH_DIR := $(ECO_BUILD)/base_synth
ECO_CHOICES        := $(ECO_BASE_SYNTH_DIR)/choices.txt
ECO_BASE_RTL_FILES := $(RTL_FILES)

$(ECO_BASE_SYNTH_DIR)/synth.sum $(ECO_CHOICES): RTL_FILES = $(ECO_BASE_RTL_FILES)

$(ECO_BASE_SYNTH_DIR)/synth.sum: $(TECH_OUTPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SYNTH_LIKE_SCRIPT),$(SYNTH_SETTINGS) lanes=$(LANES))

$(ECO_CHOICES): $(ECO_BASE_SYNTH_DIR)/synth.sum $(SYNTH_NETLIST)
	$(call synthesize,$(ECO_BASE_SYNTH_DIR),$(LANES),$(SYNTH_LIKE_SCRIPT))
	@cmp -s $(ECO_BASE_SYNTH_DIR)/$(TOP).v $(SYNTH_NETLIST) \
	  || { echo "eco-synth: the recorded run did not give $(SYNTH_NETLIST)"; rm -f $@; exit 1; }
	@echo "eco-synth: the recorded run gives $(SYNTH_NETLIST) byte for byte"

# The frozen script and the settings of the 1.2 synthesis, on the copy,
# with the operators built as in 1.2 where the text leaves them alone, so
# that equiv compares like multipliers in the units that the change does
# not touch
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/synth.sum $(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)

$(ECO_SYNTH_DIR)/synth.sum: $(TECH_OUTPUTS) $(ECO_JSON) $(ECO_CHOICES) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SYNTH_LIKE_SCRIPT) $(ECO_CHOICES),$(SYNTH_SETTINGS) lanes=$(LANES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	$(call synthesize,$(ECO_SYNTH_DIR),$(LANES),$(SYNTH_LIKE_SCRIPT),$(ECO_CHOICES))

# ----------------------------------------------------------------------
# Start check
# ----------------------------------------------------------------------

# The pass is rewritten only when its text changes, so that a rebuilt
# layout of the same content redoes nothing after it. A miss removes it.
eco-start: $(ECO_START_OK)

$(ECO_START_OK): $(ECO_START_DEF) $(ECO_RECORD) eco/check_start.py FORCE
	@mkdir -p $(@D)
	@python3 eco/check_start.py $(ECO_START_DEF) $(ECO_RECORD) $(DESIGN) > $@.new \
	  || { cat $@.new; rm -f $@ $@.new; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call test_start,LAYOUT,RECORD,DIR): the check passes the layout, and
# fails a copy with one byte changed and a design that the record lacks
define test_start
@mkdir -p $3
@python3 eco/check_start.py $1 $2 $(DESIGN) > $3/recorded.log \
  || { cat $3/recorded.log; echo "FAIL recorded: the check failed the recorded layout"; exit 1; }
@echo "ok   recorded: $$(cat $3/recorded.log)"
@python3 tests/eco_start/change_byte.py $1 $3/$(notdir $1)
@if python3 eco/check_start.py $3/$(notdir $1) $2 $(DESIGN) > $3/changed.log; then \
  echo "FAIL changed: the check passed a layout with one byte changed"; exit 1; fi
@grep -q '^start FAIL: .* has sha256 ' $3/changed.log || { cat $3/changed.log; echo "FAIL changed: no checksum miss"; exit 1; }
@echo "ok   changed: $$(cat $3/changed.log)"
@if python3 eco/check_start.py $1 $2 $(DESIGN)_unrecorded > $3/unrecorded.log; then \
  echo "FAIL unrecorded: the check passed a design without a row"; exit 1; fi
@grep -q '^start FAIL: .* has no checksum ' $3/unrecorded.log || { cat $3/unrecorded.log; echo "FAIL unrecorded: no missing row"; exit 1; }
@echo "ok   unrecorded: $$(cat $3/unrecorded.log)"
endef

test-eco-start: $(ECO_START_DEF) eco/check_start.py
	$(call test_start,$(ECO_START_DEF),$(ECO_RECORD),$(ECO_BUILD)/start_test)

# The same on a small layout and record of its own, which needs no build
test-eco-start-case: eco/check_start.py
	$(call test_start,tests/cases/eco_start/6_final.def,tests/cases/eco_start/release.rst,$(ECO_BUILD)/start_case)

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# The stage reads the map of its own design only
ECO_MAP          := eco/$(DESIGN)_map.tcl
ECO_STAGE_INPUTS  = eco/eco.tcl $(ECO_MAP) $(filter-out eco/eco.tcl eco/%_map.tcl,$(wildcard eco/*.tcl eco/*.py)) \
                    $(ECO_START_DEF) $(ECO_CHAINS_IN) $(ECO_NETLIST) $(CLOSING_SCRIPTS)
ECO_ENV           = ECO_DESIGN=$(DESIGN) ECO_START_DEF=$(ECO_START_DEF) ECO_CHAINS_IN=$(ECO_CHAINS_IN) \
                    ECO_NETLIST=$(ECO_NETLIST) ECO_DIR=$(ECO_PNR_DIR) ECO_MAP=$(ECO_MAP)
ECO_LOG          := $(ECO_PNR_DIR)/logs/7_eco.log

eco-layout: $(ECO_DEF)
eco-gds: $(ECO_GDS)

# The spare mapping is generated from the 1.2 final netlist and the patched
# synthesis, and the committed map must be what the generator writes
ECO_MAP_LIBS = $(filter-out %fakeram7_128x64.lib %fakeram_256x64.lib,$(SLOW_LIBS))
ECO_MAP_ARGS = $(addprefix --lib ,$(ECO_MAP_LIBS)) --design $(DESIGN) --netlist $(FINAL_NETLIST) \
               --def $(ECO_START_DEF) --chains $(ECO_CHAINS_IN) --patched $(ECO_NETLIST)

.PHONY: eco-map check-eco-map
eco-map: $(FINAL_NETLIST) $(ECO_NETLIST) $(ECO_START_OK)
	python3 eco/map_spares.py $(ECO_MAP_ARGS) --out $(ECO_MAP)

check-eco-map: $(FINAL_NETLIST) $(ECO_NETLIST) $(ECO_START_OK)
	@mkdir -p $(ECO_BUILD)
	python3 eco/map_spares.py $(ECO_MAP_ARGS) --out $(ECO_BUILD)/map.tcl
	@sed 's|^# map.tcl:|# $(DESIGN)_map.tcl:|' $(ECO_BUILD)/map.tcl | diff - $(ECO_MAP) \
	  || { echo "check-eco-map: $(ECO_MAP) is not what eco/map_spares.py writes; run make eco-map"; exit 1; }
	@echo "check-eco-map: $(ECO_MAP) is the generator's output"

# The checks below call make again on the ECO layout with ECO_LAYOUT_BUILT
# set, where these rules are left out. The layout is then taken as built,
# and nothing of release 1.2 is looked at again under the overrides.
ifeq ($(ECO_LAYOUT_BUILT),)

$(ECO_PNR_DIR)/7_eco.sum: $(ECO_START_OK) $(ECO_NETLIST) $(ECO_CHAINS_IN) FORCE
	$(call stamp,$(ECO_STAGE_INPUTS),$(PNR_STAGE_SETTINGS))

# The start is checked again after the stage, which must leave it as it
# was. The outputs are dated after the run, since a copied file keeps the
# date of its source.
$(ECO_DEF): $(ECO_PNR_DIR)/7_eco.sum
	$(call check_tool,PNR)
	$(check_fast_libs)
	@mkdir -p $(ECO_PNR_DIR)/logs
	@rm -f $(ECO_DEF) $(ECO_ODB) $(ECO_CHAINS)
	@echo "stage 7_eco: $(ECO_LOG)"
	@$(PNR_ENV) $(CLOSING_ENV) $(ECO_ENV) $(PNR) -exit eco/eco.tcl > $(ECO_LOG) 2>&1 \
	  || { tail -n 30 $(ECO_LOG); exit 1; }
	python3 eco/splice_def.py --edited $(ECO_PNR_DIR)/7_eco_edit.def --scratch $(ECO_PNR_DIR)/7_eco_scratch.def \
	  --nets $(ECO_PNR_DIR)/7_eco_nets.txt --stubs $(ECO_PNR_DIR)/7_eco_stubs.txt --out $(ECO_PNR_DIR)/7_eco_spliced.def
	@for run in eco:func:$(ECO_PNR_DIR)/7_eco_spliced.def:$(FUNC_SDC) eco:shift:$(ECO_DEF):$(SHIFT_SDC) \
	            start:func:$(ECO_START_DEF):$(FUNC_SDC) start:shift:$(ECO_START_DEF):$(SHIFT_SDC); do \
	  IFS=: read label mode layout sdc <<< "$$run"; \
	  log=$(ECO_PNR_DIR)/logs/7_eco_$${label}_$${mode}.log; \
	  echo "stage 7_eco checks and timing, $$label layout, $$mode mode: $$log"; \
	  $(PNR_ENV) $(CLOSING_ENV) $(ECO_ENV) SDC_FILE=$$sdc ECO_DEF=$$layout ECO_MODE=$$mode ECO_LABEL=$$label \
	    $(PNR) -exit eco/eco_finish.tcl > $$log 2>&1 || { tail -n 30 $$log; rm -f $(ECO_DEF); exit 1; }; \
	done
	@python3 eco/trial_table.py $(ECO_PNR_DIR) $(ECO_PNR_DIR)/7_eco_trial.rpt
	@for file in $(ECO_DEF) $(ECO_ODB) $(ECO_CHAINS); do \
	  test -s $$file || { echo "the ECO stage wrote no $$file"; rm -f $(ECO_DEF); exit 1; }; \
	done
	@python3 eco/check_start.py $(ECO_START_DEF) $(ECO_RECORD) $(DESIGN) > /dev/null \
	  || { echo "the ECO stage changed $(ECO_START_DEF)"; rm -f $(ECO_DEF); exit 1; }
	@touch $(ECO_CHAINS) $(ECO_ODB) $(ECO_DEF)

$(ECO_ODB) $(ECO_CHAINS): $(ECO_DEF)
	@test -f $@ || { echo "the ECO stage wrote no $@"; exit 1; }

# As the 1.2 GDS: kit cells and the DEF's metal, without time stamps, then
# the layer check
$(ECO_PNR_DIR)/7_gds.sum: $(ECO_PNR_DIR)/7_eco.sum FORCE
	$(call stamp,flow/gds_merge.py tech/check_layers.py $(PNR_KLAYOUT_TECH) $(PNR_CELL_GDS) \
	    $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) $(ECO_PNR_DIR)/7_eco.sum,top=$(PNR_TOP))

$(ECO_GDS): $(ECO_PNR_DIR)/7_gds.sum $(ECO_DEF)
	$(call check_tool,KLAYOUT)
	@echo "stage 7_gds: $(ECO_PNR_DIR)/logs/7_gds.log"
	@$(KLAYOUT) -r flow/gds_merge.py -rd def_file=$(ECO_DEF) \
	  -rd technology_file=$(PNR_KLAYOUT_TECH) -rd top=$(PNR_TOP) -rd out=$@ \
	  -rd lef_files="$(strip $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS))" -rd gds_files="$(strip $(PNR_CELL_GDS))" \
	  > $(ECO_PNR_DIR)/logs/7_gds.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/7_gds.log; rm -f $@; exit 1; }
	@tail -n 2 $(ECO_PNR_DIR)/logs/7_gds.log
	$(PYTHON_EXE) tech/check_layers.py $@ || { rm -f $@; exit 1; }

endif

# ----------------------------------------------------------------------
# Project checks on the ECO layout
# ----------------------------------------------------------------------

# Each reuses the recipe of the 1.2 check, with the ECO layout, netlist,
# chains and pending key in place of the 1.2 ones
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory ECO_LAYOUT_BUILT=1
ECO_SIM_MAKE    = $(ECO_LAYOUT_MAKE) SIM_DIR=$(ECO_SIM_DIR) FINAL_DEF=$(ECO_DEF) SCAN_CHAINS=$(ECO_CHAINS) \
                  RTL_FILES="$(ECO_RTL_FILES)" SCAN_PENDING_KEY=$(ECO_NAME)_scan_shift \
                  RESET_PENDING_KEY=$(ECO_NAME)_reset_known

eco-check-layers: $(ECO_GDS) $(TECH_OUTPUTS)
	$(PYTHON_EXE) tech/check_layers.py $(TECH_LEF) $(ECO_GDS)

# The change leaves the grid of 1.2, so its feed points stand
eco-check-bumps:
	@$(MAKE) --no-print-directory check-bumps SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-scan-shift: $(ECO_DEF) $(ECO_CHAINS)
	@$(ECO_SIM_MAKE) scan-shift

eco-reset-known: $(ECO_DEF) $(ECO_JSON)
	@$(ECO_SIM_MAKE) reset-known

# Used spares are working cells here, and the reach and capacity that the
# unused groups keep are only reported
eco-check-floorplan: $(ECO_DEF)
	@CHECK_STAGE=final CHECK_USED_SPARES=1 $(ECO_LAYOUT_MAKE) check-floorplan PNR_CHECK_DEF=$(ECO_DEF) \
	  PNR_REPORTS=$(ECO_PNR_DIR)/reports PNR_LOGS=$(ECO_PNR_DIR)/logs

# A spare flop taken into use on a copy of the 1.2 layout: chained and
# clocked it passes the ECO's check (and fails that of 1.2), left off the
# chain or the clock it fails. The 1.2 layout itself passes both.
ECO_FLOORPLAN_DIR   := $(ECO_BUILD)/floorplan_test
ECO_FLOORPLAN_CASES := spare_used_chained spare_used_unchained spare_used_unclocked

# $(call used_spare_check,DEF,REPORT,LOG,SWITCH)
used_spare_check = $(PNR_ENV) CHECK_STAGE=final CHECK_USED_SPARES=$4 CHECK_DEF=$1 CHECK_REPORT=$2 \
    $(OPENROAD) -exit flow/check_floorplan.tcl >> $3 2>&1

test-eco-check-floorplan: $(ECO_START_DEF)
	$(call check_tool,OPENROAD)
	@mkdir -p $(ECO_FLOORPLAN_DIR)
	@log=$(ECO_FLOORPLAN_DIR)/start.log; rm -f $$log; \
	for switch in 0 1; do \
	  $(call used_spare_check,$(ECO_START_DEF),$(ECO_FLOORPLAN_DIR)/start_$$switch.rpt,$$log,$$switch) \
	    || { echo "FAIL start: the check failed the 1.2 layout with CHECK_USED_SPARES=$$switch"; exit 1; }; \
	done; \
	echo "ok   start: the 1.2 layout passes with and without CHECK_USED_SPARES"
	@for case in $(ECO_FLOORPLAN_CASES); do \
	  log=$(ECO_FLOORPLAN_DIR)/$$case.log; report=$(ECO_FLOORPLAN_DIR)/$$case.rpt; \
	  $(PNR_ENV) CHECK_DEF=$(ECO_START_DEF) BAD_DIR=$(ECO_FLOORPLAN_DIR) BAD_CASE=$$case \
	    $(OPENROAD) -exit tests/floorplan/used_spares.tcl > $$log 2>&1 \
	    || { echo "FAIL $$case: the layout was not written"; tail -n 20 $$log; exit 1; }; \
	  expected=$$(cat $(ECO_FLOORPLAN_DIR)/$$case.expect); \
	  if [ -z "$$expected" ]; then \
	    $(call used_spare_check,$(ECO_FLOORPLAN_DIR)/$$case.def,$$report,$$log,1) \
	      || { echo "FAIL $$case: the check failed a spare in use as a working cell"; grep '^MISS' $$report; exit 1; }; \
	    if $(call used_spare_check,$(ECO_FLOORPLAN_DIR)/$$case.def,$${report%.rpt}_1.2.rpt,$$log,0); then \
	      echo "FAIL $$case: the 1.2 check passed a spare in use"; exit 1; \
	    fi; \
	    echo "ok   $$case: passes, and fails without the switch: $$(grep -m 1 '^MISS' $${report%.rpt}_1.2.rpt)"; \
	  else \
	    if $(call used_spare_check,$(ECO_FLOORPLAN_DIR)/$$case.def,$$report,$$log,1); then \
	      echo "FAIL $$case: the check passed a bad layout"; exit 1; \
	    fi; \
	    grep -q "^MISS $$expected" $$report || { echo "FAIL $$case: no miss of '$$expected'"; grep '^MISS' $$report; exit 1; }; \
	    echo "ok   $$case: $$(grep -m 1 "^MISS $$expected" $$report)"; \
	  fi; \
	done

# The scan shift, reset check and floorplan check under the ECO's keys in
# signoff/pending
ECO_PROJECT_CHECKS := eco-scan-shift:$(ECO_NAME)_scan_shift eco-reset-known:$(ECO_NAME)_reset_known \
                      eco-check-floorplan:$(ECO_NAME)_check_floorplan

eco-project-checks: $(ECO_DEF) $(ECO_CHAINS) $(ECO_JSON)
	@$(ECO_SIM_MAKE) project-checks PROJECT_CHECKS="$(ECO_PROJECT_CHECKS)"

# ----------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------

# The hand-off reads the final layout under its 1.2 names, so the ECO
# layout is linked under them in a folder of its own. make must not
# remake those names from the 1.2 stages there (-o).
ECO_HANDOFF_MAKE = $(ECO_LAYOUT_MAKE) PNR_DIR=$(ECO_FINAL_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                   SIGNOFF_CONFIG=$(ECO_CONFIG) -o $(ECO_FINAL_DIR)/6_final.def -o $(ECO_FINAL_DIR)/6_final.gds

define eco_final_links
@mkdir -p $(ECO_FINAL_DIR)
@for kind in def odb gds; do ln -sfn ../pnr/7_eco.$$kind $(ECO_FINAL_DIR)/6_final.$$kind; done
endef

eco-handoff: $(ECO_DEF) $(ECO_ODB) $(ECO_GDS)
	$(eco_final_links)
	@$(ECO_HANDOFF_MAKE) handoff

eco-check-handoff: eco-handoff
	@$(ECO_HANDOFF_MAKE) check-handoff

eco-test-check-handoff: eco-handoff
	@$(ECO_HANDOFF_MAKE) test-check-handoff

# The change keeps pins, outline and every shape from V4 up, so the
# abstract of 1.3 must equal that of 1.2
eco-check-lef: eco-handoff $(HANDOFF_DIR)/$(PNR_TOP).gds
	@base=$$(sha256sum < $(HANDOFF_DIR)/$(PNR_TOP).lef | cut -d' ' -f1); \
	eco=$$(sha256sum < $(ECO_HANDOFF_DIR)/$(PNR_TOP).lef | cut -d' ' -f1); \
	echo "$(HANDOFF_DIR)/$(PNR_TOP).lef      $$base"; \
	echo "$(ECO_HANDOFF_DIR)/$(PNR_TOP).lef  $$eco"; \
	if [ "$$base" != "$$eco" ]; then echo "eco-check-lef: the LEF of the ECO differs from that of 1.2"; exit 1; fi; \
	echo "eco-check-lef: the LEF of the ECO equals that of 1.2"

# ----------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------

eco-validate:
	$(SIGNOFF) validate $(ECO_CONFIG)

eco-bench: $(ECO_JSON)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/$(ECO_NAME).bench

# The checks that call make again run one after the other, once the
# layouts are built, so that no two of them rewrite the same stamp
eco-signoff: $(TECH_OUTPUTS) $(ECO_NETLIST) $(ECO_GDS) $(ECO_JSON) $(PNR_DIR)/2_pdn.odb
	$(PYTHON_EXE) tech/check_layers.py $(TECH_LEF) $(ECO_GDS)
	@$(MAKE) --no-print-directory check-eco-map
	@$(MAKE) --no-print-directory eco-check-bumps
	@$(MAKE) --no-print-directory eco-project-checks
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --record

# ----------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------

.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	$(call check_tool,OPENROAD)
	@$(PNR_ENV) QT_QPA_PLATFORM=offscreen ECO_DESIGN=$(DESIGN) ECO_DEF=$(ECO_DEF) \
	  ECO_PICTURE=$(ECO_PNR_DIR)/7_eco_area.png \
	  $(OPENROAD) -gui -exit eco/picture_eco.tcl > $(ECO_PNR_DIR)/logs/7_eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/7_eco_picture.log; exit 1; }
	@grep '^picture_eco:' $(ECO_PNR_DIR)/logs/7_eco_picture.log

# The whole ECO layout as the final picture of 1.2 shows it, written as
# 6_final.png in the ECO's folder
.PHONY: eco-picture-final
eco-picture-final: $(ECO_DEF)
	$(call check_tool,OPENROAD)
	@$(PNR_ENV) RESULTS_DIR=$(ECO_PNR_DIR) QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_DEF) PICTURE_STAGE=final \
	  $(OPENROAD) -gui -exit flow/picture.tcl > $(ECO_PNR_DIR)/logs/7_eco_picture_final.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/7_eco_picture_final.log; exit 1; }
	@echo "picture: $(ECO_PNR_DIR)/6_final.png"
