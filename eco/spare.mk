# Release 1.3 base: revision 1.2 with a metal-programmable revision field and
# spare cells, a new implementation from synthesis
SPARE_WORK = build/rev12_spare
SPARE_SRC = $(SPARE_WORK)/src
SPARE_RTL_PATCH = eco/rev_1_2_spare_rtl.patch
SPARE_CONFIG = signoff/tgm_rev12_spare.toml
SPARE_VARIANT = rev12_spare
SPARE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(SPARE_VARIANT)
SPARE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tgm/$(SPARE_VARIANT)

.PHONY: spare-src spare-bench spare-inputs spare-flow spare-place spare-cts em-rev12-spare spare-checks

spare-src: $(SPARE_WORK)/design.json

# Input hash
# The copy starts from revision 1.2's, so its stamp holds that one's.
$(SPARE_WORK)/inputs.sha256: spare-inputs $(REV12_WORK)/inputs.sha256
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(REV12_WORK)/inputs.sha256 $(SPARE_RTL_PATCH) eco/spare.mk > $@.new || \
	  { echo "SPARE FAIL: cannot hash the revision 1.2 stamp or the patch"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

spare-inputs:

# Patched copy of revision 1.2's copy
$(SPARE_WORK)/design.json: $(SPARE_WORK)/inputs.sha256 $(REV12_WORK)/design.json
	rm -rf $(SPARE_SRC) $@
	mkdir -p $(SPARE_WORK)
	cp -r $(REV12_SRC) $(SPARE_SRC)
	patch -d $(SPARE_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(SPARE_RTL_PATCH) \
	  < /dev/null > $(SPARE_WORK)/patch_rtl.log 2>&1; status=$$?; cat $(SPARE_WORK)/patch_rtl.log; \
	  if test $$status != 0 || grep -qiE 'fuzz|offset|hunk .*failed' $(SPARE_WORK)/patch_rtl.log; then \
	    echo "SPARE FAIL: $(SPARE_RTL_PATCH) does not apply exactly"; exit 1; fi
	$(PYTHON) -c "$$rev11_design_json" $(SPARE_SRC) $@.new
	mv $@.new $@

# RTL bench, coverage and mutants of the base, with revision 1.2's bench
spare-bench: spare-src
	$(SIGNOFF) run $(SPARE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rev12-spare-ci

# Flow of the base
# Its own variant and configuration over revision 1.2's. The sub-make runs
# the base flow's keyed stages on the patched copy.
SPARE_FLOW_CONFIG = $(CURDIR)/eco/spare_config.mk
SPARE_THREADS ?= 8
spare_flow = $(MAKE) --no-print-directory -j1 FLOW_VARIANT=$(SPARE_VARIANT) FLOW_CONFIG=$(SPARE_FLOW_CONFIG) \
  DESIGN_JSON=$(CURDIR)/$(SPARE_WORK)/design.json FLOW_CORES=$(SPARE_THREADS)

ifeq ($(FLOW_VARIANT),$(SPARE_VARIANT))
  FLOW_STAGE_INPUTS_synth += eco/rev12_config.mk eco/spare_config.mk
  FLOW_STAGE_INPUTS_floorplan += eco/spare_ties.tcl eco/spare_floorplan.tcl
  FLOW_STAGE_INPUTS_place += eco/spare_cells.tcl
  FLOW_STAGE_INPUTS_cts += eco/rev12_post_cts.tcl eco/spare_balance.tcl
endif

spare-place: spare-src
	$(spare_flow) place

spare-cts: spare-src
	$(spare_flow) cts

spare-flow: $(SPARE_RESULTS)/6_final.gds

ifneq ($(FLOW_VARIANT),$(SPARE_VARIANT))
$(SPARE_RESULTS)/6_final.gds: FORCE $(SPARE_WORK)/design.json
	$(spare_flow) finish
endif

# Closure rounds on the sign-off extraction, as for revision 1.2
em-rev12-spare: $(ECO_RESULTS)/em_rev12_spare/6_final.odb

# The first round also balances the forwarding words' leaves on the
# sign-off extraction (eco/spare_skew_edit.tcl), and the third the read
# words' (eco/spare_read_edit.tcl).
$(ECO_KEYS)/em_rev12_spare.key: FORCE $(SPARE_RESULTS)/6_final.gds
	$(call write_key,$(ECO_KEY_INPUTS) eco/spare.mk eco/spare_skew_edit.tcl eco/spare_read_edit.tcl \
	  $(KEY_DIR)/flow/$(SPARE_VARIANT)/finish.key,)

$(ECO_RESULTS)/em_rev12_spare/6_final.odb: $(ECO_KEYS)/em_rev12_spare.key
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=$(SPARE_VARIANT) ECO_TARGET=em_rev12_spare_1 ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.05 ECO_EDIT_TCL=$(CURDIR)/eco/spare_skew_edit.tcl
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_rev12_spare_1 ECO_TARGET=em_rev12_spare_2 ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.0
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_rev12_spare_2 ECO_TARGET=em_rev12_spare ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.0 ECO_EDIT_TCL=$(CURDIR)/eco/spare_read_edit.tcl

# Own checks of the base, against its patched RTL, synthesis and chains,
# and its spare cells against the placed base
spare-checks: spare-src
	@status=0; \
	$(MAKE) --no-print-directory -j1 -k checks CHECK_VARIANT=em_rev12_spare \
	  CHECK_DESIGN_JSON=$(SPARE_WORK)/design.json FOURSTATE_NETLIST=$(SPARE_RESULTS)/1_2_yosys.v \
	  SCAN_CHAINS=$(SPARE_REPORTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory -j1 spare-check CHECK_VARIANT=em_rev12_spare || status=1; \
	exit $$status

# Spare cells of a stepping (CHECK_VARIANT): none lost, moved or of another
# master since placement, and the table by master
.PHONY: spare-check spare-check-cases

spare_check_env = SPARE_PLACED=$(SPARE_RESULTS)/3_place.odb SPARE_ODB=$(CHECK_RESULTS)/6_final.odb

spare-check:
	@$(call check_run,SPARE,spare,$(spare_check_env) $(CHECK_OPENROAD) eco/spare_check.tcl)

spare-check-cases:
	@$(call check_case,SPARE,spare_removed, \
	  $(spare_check_env) SPARE_FAULT=tests/cases/spare_removed.tcl $(CHECK_OPENROAD) eco/spare_check.tcl, \
	  spare_regs_core_0_nor4_0 .* is gone)

# Picture of a stepping with its spare clusters marked
SPARE_PICTURE_ODB ?= $(ECO_RESULTS)/em_rev12_spare/6_final.odb
SPARE_PICTURE_PNG ?= $(CURDIR)/build/pictures/spare_clusters.png

.PHONY: spare-picture

spare-picture:
	mkdir -p $(dir $(SPARE_PICTURE_PNG))
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(SPARE_FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=$(SPARE_VARIANT) DESIGN_JSON=$(CURDIR)/$(SPARE_WORK)/design.json SHELL=/bin/bash \
	  run RUN_SCRIPT=$(CURDIR)/eco/spare_picture.tcl RUN_LOG_NAME_STEM=spare_picture \
	  OPENROAD_CMD='$$(OPENROAD_EXE) -gui $$(OPENROAD_ARGS)' QT_QPA_PLATFORM=offscreen \
	  PICTURE_ODB=$(SPARE_PICTURE_ODB) PICTURE_PNG=$(SPARE_PICTURE_PNG)
