# Revision 1.2: clock gates on the idle register groups of revision 1.1, and
# a new implementation from synthesis
REV12_WORK = build/rev12
REV12_SRC = $(REV12_WORK)/src
REV12_RTL_PATCH = eco/rev_1_2_rtl.patch
REV12_CONFIG = signoff/tgm_rev12.toml
REV12_FLIGHT_CONFIG = signoff/tgm_rev12_flight.toml
REV12_VARIANT = rev12
REV12_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(REV12_VARIANT)
REV12_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tgm/$(REV12_VARIANT)

.PHONY: rev12-src rev12-bench rev12-inputs rev12-flow rev12-place rev12-cts em-rev12 flight-rev12 rev12-checks

rev12-src: $(REV12_WORK)/design.json

# Input hash
# The copy starts from revision 1.1's, so its stamp holds that one's.
$(REV12_WORK)/inputs.sha256: rev12-inputs $(REV11_WORK)/inputs.sha256
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(REV11_WORK)/inputs.sha256 $(REV12_RTL_PATCH) eco/rev12.mk > $@.new || \
	  { echo "REV12 FAIL: cannot hash the revision 1.1 stamp or the patch"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

rev12-inputs:

# Patched copy of revision 1.1's copy
$(REV12_WORK)/design.json: $(REV12_WORK)/inputs.sha256 $(REV11_WORK)/design.json
	rm -rf $(REV12_SRC) $@
	mkdir -p $(REV12_WORK)
	cp -r $(REV11_SRC) $(REV12_SRC)
	patch -d $(REV12_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(REV12_RTL_PATCH) \
	  < /dev/null > $(REV12_WORK)/patch_rtl.log 2>&1; status=$$?; cat $(REV12_WORK)/patch_rtl.log; \
	  if test $$status != 0 || grep -qiE 'fuzz|offset|hunk .*failed' $(REV12_WORK)/patch_rtl.log; then \
	    echo "REV12 FAIL: $(REV12_RTL_PATCH) does not apply exactly"; exit 1; fi
	$(PYTHON) -c "$$rev11_design_json" $(REV12_SRC) $@.new
	mv $@.new $@

# RTL bench, coverage and mutants of revision 1.2
rev12-bench: rev12-src
	$(SIGNOFF) run $(REV12_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rev12-ci

# Flow of revision 1.2
# Its own variant and configuration, which takes release 1.0's, so that no
# input of release 1.0's stages changes. The sub-make runs the base flow's
# keyed stages on the patched copy.
REV12_FLOW_CONFIG = $(CURDIR)/eco/rev12_config.mk
REV12_THREADS ?= 8
rev12_flow = $(MAKE) --no-print-directory -j1 FLOW_VARIANT=$(REV12_VARIANT) FLOW_CONFIG=$(REV12_FLOW_CONFIG) \
  DESIGN_JSON=$(CURDIR)/$(REV12_WORK)/design.json FLOW_CORES=$(REV12_THREADS)

ifeq ($(FLOW_VARIANT),$(REV12_VARIANT))
  FLOW_STAGE_INPUTS_synth += eco/rev12_config.mk
  FLOW_STAGE_INPUTS_cts += eco/rev12_post_cts.tcl
endif

rev12-place: rev12-src
	$(rev12_flow) place

rev12-cts: rev12-src
	$(rev12_flow) cts

rev12-flow: $(REV12_RESULTS)/6_final.gds

# In the sub-make this result is the flow's own final stage.
ifneq ($(FLOW_VARIANT),$(REV12_VARIANT))
$(REV12_RESULTS)/6_final.gds: FORCE $(REV12_WORK)/design.json
	$(rev12_flow) finish
endif

# Closure rounds on the sign-off extraction, as for em
em-rev12: $(ECO_RESULTS)/em_rev12/6_final.odb

$(ECO_KEYS)/em_rev12_3.key: FORCE $(REV12_RESULTS)/6_final.gds
	$(call write_key,$(ECO_KEY_INPUTS) eco/rev12.mk $(KEY_DIR)/flow/$(REV12_VARIANT)/finish.key,)

# A third round, because the second one's routing left u_map_1/A_DIN[56] at
# 0.78 ns against the pin's 0.595 ns on its own extraction.
$(ECO_RESULTS)/em_rev12_3/6_final.odb: $(ECO_KEYS)/em_rev12_3.key
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=$(REV12_VARIANT) ECO_TARGET=em_rev12_1 ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.05
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_rev12_1 ECO_TARGET=em_rev12_2 ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.0
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_rev12_2 ECO_TARGET=em_rev12_3 ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.0

# Two more rounds make em_rev12 of em_rev12_3 (eco/rev12_hold.mk).

# Flight stepping: the unchanged flight ECO on em 1.2, held to 3% against it
flight-rev12: $(ECO_RESULTS)/flight_rev12/6_final.odb
	@status=0; \
	$(call check_eco,em_rev12,flight_rev12) || status=1; \
	{ $(call check_flight_sdc,flight_rev12,tgm_rev12_flight); } || status=1; \
	exit $$status

$(ECO_KEYS)/flight_rev12.key: FORCE $(ECO_KEYS)/em_rev12.key
	$(call write_key,$(FLIGHT_KEY_INPUTS) $(ECO_KEYS)/em_rev12.key,)

$(ECO_RESULTS)/flight_rev12/6_final.odb: $(ECO_KEYS)/flight_rev12.key | $(ECO_RESULTS)/em_rev12/6_final.odb
	$(call flight_rounds,em_rev12,flight_rev12)

# Own checks of a revision 1.2 stepping (REV12_STEPPING), against the patched
# RTL, its own synthesis and scan chains
REV12_STEPPING ?= em_rev12

rev12-checks: rev12-src
	$(MAKE) --no-print-directory -j1 -k checks CHECK_VARIANT=$(REV12_STEPPING) \
	  CHECK_DESIGN_JSON=$(REV12_WORK)/design.json FOURSTATE_NETLIST=$(REV12_RESULTS)/1_2_yosys.v \
	  SCAN_CHAINS=$(REV12_REPORTS)/scan_chains.txt

# Tree trials
# The clock tree of the placed revision 1.2 built again with another leaf
# buffer (TRIAL_LEAF) in a variant of its own, then its clock-pin slew and
# its power on the workload, both on the flow's wire estimate. The skew at
# the port registers is in the trial's 4_cts_clocks.rpt.
TRIAL_LEAF ?= sg13g2_buf_4
TRIAL_ARGS ?=
TRIAL_NAME ?=
TRIAL_THREADS ?= 4
TRIAL_VARIANT = rev12_leaf_$(subst sg13g2_,,$(TRIAL_LEAF))$(TRIAL_NAME)
TRIAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(TRIAL_VARIANT)

.PHONY: rev12-tree-trial

rev12-tree-trial: rev12-src
	test -f $(REV12_RESULTS)/3_place.odb
	rm -rf $(TRIAL_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/tgm/$(TRIAL_VARIANT) $(FLOW_WORK)/reports/ihp-sg13g2/tgm/$(TRIAL_VARIANT)
	mkdir -p $(TRIAL_RESULTS)
	cp $(REV12_RESULTS)/3_place.odb $(REV12_RESULTS)/3_place.sdc $(TRIAL_RESULTS)/
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(REV12_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=$(TRIAL_VARIANT) NUM_CORES=$(TRIAL_THREADS) DESIGN_JSON=$(CURDIR)/$(REV12_WORK)/design.json \
	  CTS_LEAF_BUFFER=$(TRIAL_LEAF) CTS_TRIAL_ARGS='$(TRIAL_ARGS)' SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' do-cts
	-$(call check_run,CLOCK_SLEW,clock_slew_$(TRIAL_VARIANT), \
	  CHECK_ODB=$(TRIAL_RESULTS)/4_cts.odb CHECK_MODE=func FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/check_clock_slew.tcl)
	$(MAKE) --no-print-directory -j1 power-estimate POWER_ESTIMATE_ODB=$(TRIAL_RESULTS)/4_cts.odb \
	  POWER_ESTIMATE_DIR=$(CURDIR)/build/power-estimate/$(TRIAL_VARIANT)

# Margins of a stage's database (MARGIN_ODB, MARGIN_SDC) of a variant
MARGIN_VARIANT ?= $(REV12_VARIANT)
MARGIN_ODB ?= 3_place.odb
MARGIN_SDC ?= 3_place.sdc

.PHONY: rev12-margins

rev12-margins:
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(if $(filter rev12%,$(MARGIN_VARIANT)),$(REV12_FLOW_CONFIG),$(FLOW_CONFIG)) \
	  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(MARGIN_VARIANT) NUM_CORES=4 \
	  $(if $(filter rev12%,$(MARGIN_VARIANT)),DESIGN_JSON=$(CURDIR)/$(REV12_WORK)/design.json) \
	  SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT=$(CURDIR)/eco/rev12_margins.tcl \
	  RUN_LOG_NAME_STEM=margins_$(basename $(MARGIN_ODB)) MARGIN_ODB=$(MARGIN_ODB) MARGIN_SDC=$(MARGIN_SDC)
