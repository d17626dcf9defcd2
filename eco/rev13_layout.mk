# Revision 1.3 layout: the metal-only change on the spare cells of the closed
# release 1.3 base, and the flight ECO on it
REV13_STAGE = $(CURDIR)/eco/rev13_eco.tcl
REV13_CONE = $(CURDIR)/eco/rev13_cone.sv
REV13_BASE = em_rev12_spare
REV13_LAYOUT_WORK = $(CURDIR)/build/eco/rev13_em
REV13_TRIAL_WORK = $(CURDIR)/build/eco/rev13_trial
REV13_LAYOUT_THREADS ?= 4
REV13_TRIAL_ARGS ?=

.PHONY: rev13-trial-map rev13-trial-map-case em-rev13 rev13-final-report flight-rev13

# $(call rev13_orfs,VARIANT) runs ORFS on one variant's folder
rev13_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(REV13_LAYOUT_THREADS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'

# Trial mapping
# The cone goes onto the placed base's spares without routing, so that a
# cluster mix that cannot hold it is found before the base is routed. Every
# output stays in the trial's own folder.
rev13_trial = rm -rf $(1) && mkdir -p $(1) && \
  $(call rev13_orfs,rev13_trial) LOG_DIR=$(1) REPORTS_DIR=$(1) RESULTS_DIR=$(1) OBJECTS_DIR=$(1)/objects \
  run RUN_SCRIPT=$(REV13_STAGE) RUN_LOG_NAME_STEM=rev13_trial REV13_MODE=trial \
  REV13_START_ODB=$(SPARE_RESULTS)/3_place.odb REV13_SDC=$(EM_SDC) REV13_CONE=$(REV13_CONE) \
  REV13_WORK=$(1) REV13_REPORT=$(1)/rev13_trial.rpt $(2)

rev13-trial-map:
	@test -f $(SPARE_RESULTS)/3_place.odb || \
	  { echo "REV13 FAIL: no placed base $(SPARE_RESULTS)/3_place.odb"; exit 1; }
	@status=0; \
	$(call rev13_trial,$(REV13_TRIAL_WORK),$(REV13_TRIAL_ARGS)) > /dev/null 2>&1 || status=1; \
	grep -ah "^REV13 " $(REV13_TRIAL_WORK)/rev13_trial.log || \
	  echo "REV13 FAIL: the trial stopped without a verdict, see $(REV13_TRIAL_WORK)/rev13_trial.log"; \
	grep -aq "^REV13 PASS" $(REV13_TRIAL_WORK)/rev13_trial.log && test $$status = 0

# Planted fault: only one APB cluster counts as beside the register blocks,
# which cannot hold the cone, so the trial must reject the mix.
rev13-trial-map-case: CHECKS_WORK = $(CURDIR)/build/eco/rev13_trial_case
rev13-trial-map-case:
	@test -f $(SPARE_RESULTS)/3_place.odb || \
	  { echo "REV13 FAIL: no placed base $(SPARE_RESULTS)/3_place.odb"; exit 1; }
	@$(call check_case,REV13,one_cluster, \
	  $(call rev13_trial,$(CHECKS_WORK)/one_cluster,REV13_NEAR_CLUSTERS=spare_regs_apb_0), \
	  cannot hold the cone)

# Engineering model of revision 1.3
# The start's parasitics come from the base's own configuration, and the
# result's from revision 1.3's. The stage's figures are early ones, since the
# new wires have no extraction there, so the touched nets are timed again on
# the final extraction.
em-rev13: $(ECO_RESULTS)/em_rev13/6_final.odb

REV13_KEY_INPUTS = eco/rev13_layout.mk eco/rev13_eco.tcl eco/rev13_cone.sv eco/eco_session.tcl eco/eco.mk \
  $(SPARE_CONFIG) $(REV13_CONFIG) signoff/tgm.limits.toml flow/tgm_flow.sdc constraints/tgm_func.sdc

$(ECO_KEYS)/em_rev13.key: FORCE $(ECO_KEYS)/$(REV13_BASE).key
	$(call write_key,$(REV13_KEY_INPUTS) $(ECO_KEYS)/$(REV13_BASE).key,)

$(ECO_RESULTS)/em_rev13/6_final.odb: ECO_SIGNOFF_CONFIG = $(SPARE_CONFIG)
$(ECO_RESULTS)/em_rev13/6_final.odb: $(ECO_KEYS)/em_rev13.key
	@test -f $(ECO_RESULTS)/$(REV13_BASE)/6_final.odb || \
	  { echo "REV13 FAIL: no closed base $(ECO_RESULTS)/$(REV13_BASE)/6_final.odb"; exit 1; }
	rm -f $(ECO_RESULTS)/em_rev13/6_*
	rm -rf $(REV13_LAYOUT_WORK)
	mkdir -p $(REV13_LAYOUT_WORK)
	$(call eco_parasitics,$(REV13_BASE),$(REV13_LAYOUT_WORK)/start)
	$(call rev13_orfs,em_rev13) run RUN_SCRIPT=$(REV13_STAGE) RUN_LOG_NAME_STEM=6_rev13 REV13_MODE=change \
	  REV13_START_ODB=$(ECO_RESULTS)/$(REV13_BASE)/6_final.odb REV13_SPEF_DIR=$(REV13_LAYOUT_WORK)/start/parasitics \
	  REV13_SDC=$(EM_SDC) REV13_CONE=$(REV13_CONE) REV13_WORK=$(REV13_LAYOUT_WORK) \
	  REV13_REPORT=$(REV13_LAYOUT_WORK)/rev13_eco.rpt
	$(call rev13_orfs,em_rev13) do-6_report do-gds
	$(MAKE) --no-print-directory -j1 rev13-final-report
	@grep -ah "^REV13 " $(FLOW_WORK)/logs/ihp-sg13g2/tgm/em_rev13/6_rev13.log \
	  $(FLOW_WORK)/logs/ihp-sg13g2/tgm/em_rev13/6_rev13_final.log

rev13-final-report: ECO_SIGNOFF_CONFIG = $(REV13_CONFIG)
rev13-final-report:
	$(call eco_parasitics,em_rev13,$(REV13_LAYOUT_WORK)/final)
	$(call rev13_orfs,em_rev13) run RUN_SCRIPT=$(REV13_STAGE) RUN_LOG_NAME_STEM=6_rev13_final REV13_MODE=report \
	  REV13_START_ODB=$(ECO_RESULTS)/em_rev13/6_final.odb REV13_SPEF_DIR=$(REV13_LAYOUT_WORK)/final/parasitics \
	  REV13_SDC=$(EM_SDC) REV13_WORK=$(REV13_LAYOUT_WORK) REV13_REPORT=$(REV13_LAYOUT_WORK)/rev13_final.rpt

# Flight stepping: the unchanged flight ECO on em 1.3, held to 3% against it
flight-rev13: $(ECO_RESULTS)/flight_rev13/6_final.odb
	@status=0; \
	$(call check_eco,em_rev13,flight_rev13) || status=1; \
	{ $(call check_flight_sdc,flight_rev13); } || status=1; \
	exit $$status

$(ECO_KEYS)/flight_rev13.key: FORCE $(ECO_KEYS)/em_rev13.key
	$(call write_key,$(FLIGHT_KEY_INPUTS) $(ECO_KEYS)/em_rev13.key,)

$(ECO_RESULTS)/flight_rev13/6_final.odb: $(ECO_KEYS)/flight_rev13.key | $(ECO_RESULTS)/em_rev13/6_final.odb
	$(call flight_rounds,em_rev13,flight_rev13)
