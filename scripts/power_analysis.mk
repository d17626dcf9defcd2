# Power analysis of a routed stepping on the sign-off run's parasitics and workload activity
POWER_ANALYSIS_STEPPING ?= em_rev11
POWER_ANALYSIS_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(POWER_ANALYSIS_STEPPING)
POWER_ANALYSIS_SIGNOFF ?= $(CURDIR)/build/signoff/tgm-rev11
POWER_ANALYSIS_DIR ?= $(CURDIR)/build/power-analysis
POWER_ANALYSIS_THREADS = 4
POWER_ANALYSIS_OPENROAD = openroad -exit -no_splash -no_init -threads $(POWER_ANALYSIS_THREADS)
POWER_ANALYSIS_ENV = ANALYSIS_ODB=$(POWER_ANALYSIS_RESULTS)/6_final.odb \
  ANALYSIS_SDC=$(CURDIR)/constraints/tgm_func.sdc ANALYSIS_OUT=$(POWER_ANALYSIS_DIR)

.PHONY: power-analysis

# The slow corner picks the cells with setup slack to spare and tries them
# at their smallest drive, and the typical corner prices the result on the
# workload, as sign-off does.
power-analysis:
	rm -rf $(POWER_ANALYSIS_DIR)
	mkdir -p $(POWER_ANALYSIS_DIR)
	$(POWER_ANALYSIS_ENV) ANALYSIS_SPEF=$(POWER_ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(POWER_ANALYSIS_OPENROAD) scripts/power_analysis/slack.tcl > $(POWER_ANALYSIS_DIR)/slack.log 2>&1 \
	  || { tail -5 $(POWER_ANALYSIS_DIR)/slack.log; false; }
	grep -q '^POWER_ANALYSIS slack done' $(POWER_ANALYSIS_DIR)/slack.log
	$(POWER_ANALYSIS_ENV) ANALYSIS_SPEF=$(POWER_ANALYSIS_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  ANALYSIS_ACTIVITY=$(POWER_ANALYSIS_SIGNOFF)/activity/activity.tcl \
	  ANALYSIS_DOWNSIZE=$(POWER_ANALYSIS_DIR)/downsize.tsv \
	  $(POWER_ANALYSIS_OPENROAD) scripts/power_analysis/power.tcl > $(POWER_ANALYSIS_DIR)/power.log 2>&1 \
	  || { tail -5 $(POWER_ANALYSIS_DIR)/power.log; false; }
	grep -q '^POWER_ANALYSIS power done' $(POWER_ANALYSIS_DIR)/power.log
	$(PYTHON) scripts/power_analysis/tables.py --out $(POWER_ANALYSIS_DIR) --signoff $(POWER_ANALYSIS_SIGNOFF) \
	  --results $(POWER_ANALYSIS_RESULTS) --root $(CURDIR)
