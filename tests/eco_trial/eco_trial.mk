# ----------------------------------------------------------------------
# eco_trial.mk: hold trial of spare flops on register clock leaves
# ----------------------------------------------------------------------

# The trial works on a copy of the final database in its own folder, and
# reads the final database only to copy it
TRIAL_DIR     ?= $(BUILD)/eco_trial
TRIAL_SCRIPTS := tests/eco_trial
TRIAL_ENV      = $(PNR_ENV) $(CLOSING_ENV) RESULTS_DIR=$(TRIAL_DIR) REPORTS_DIR=$(TRIAL_DIR) TRIAL_DIR=$(TRIAL_DIR)

# $(call trial_session,LOG,SETTINGS,SCRIPT), a shell command
trial_session = echo "eco trial: $(TRIAL_DIR)/logs/$1.log"; \
    $(TRIAL_ENV) $2 $(PNR) -exit $3 > $(TRIAL_DIR)/logs/$1.log 2>&1 \
    || { tail -n 30 $(TRIAL_DIR)/logs/$1.log; exit 1; }

.PHONY: eco-hold-trial
eco-hold-trial: $(PNR_DIR)/6_final.def
	$(call check_tool,PNR)
	$(check_fast_libs)
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/logs
	cp $(PNR_DIR)/6_final.odb $(TRIAL_DIR)/6_final_copy.odb
	@$(call trial_session,hang_spares,,$(TRIAL_SCRIPTS)/hang_spares.tcl)
	@for database in 6_final_copy 6_trial; do \
	  for corner in fast slow; do \
	    $(call trial_session,$${database}_$$corner,TRIAL_MODE=dump TRIAL_DATABASE=$$database TRIAL_CORNER=$$corner, \
	      $(TRIAL_SCRIPTS)/trial_timing.tcl); \
	  done; \
	done
	tclsh $(TRIAL_SCRIPTS)/compare_trial.tcl $(TRIAL_DIR) $(DESIGN)
	@for database in 6_final_copy 6_trial; do \
	  $(call trial_session,$${database}_paths,TRIAL_MODE=paths TRIAL_DATABASE=$$database TRIAL_CORNER=fast, \
	    $(TRIAL_SCRIPTS)/trial_timing.tcl); \
	done
	@echo "eco trial: $(TRIAL_DIR)/eco_hold_trial.rpt, path reports in $(TRIAL_DIR)/*_paths.rpt"
