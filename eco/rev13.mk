# Revision 1.3: the points-dropped interrupt on a patched copy of the release
# 1.3 base, later built as a metal-only change on its spare cells
REV13_WORK = build/rev13
REV13_SRC = $(REV13_WORK)/src
REV13_RTL_PATCH = eco/rev_1_3_rtl.patch
REV13_MODEL_PATCH = eco/rev_1_3_model.patch
REV13_TB_PATCH = eco/rev_1_3_tb.patch
REV13_TB_PATCH_OPTIONAL ?= 0
REV13_CONFIG = signoff/tgm_rev13.toml
REV13_THREADS ?= 4
REV13_SYNTH_VARIANT = rev13_synth
REV13_SYNTH_NETLIST = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(REV13_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: rev13-src rev13-bench rev13-regs-model rev13-regs-model-case rev13-synth rev13-inputs

# A missing testbench patch fails unless REV13_TB_PATCH_OPTIONAL=1, and is
# reported on every call, also when the copy is up to date.
define rev13_tb_patch_check
@if test ! -f $(REV13_TB_PATCH); then \
  echo "REV13 no testbench patch: $(REV13_TB_PATCH) is missing, so the bench is revision 1.2's"; \
  test "$(REV13_TB_PATCH_OPTIONAL)" = 1; \
fi
endef

rev13-src: $(REV13_WORK)/design.json
	$(rev13_tb_patch_check)

# Input hash
# The copy starts from the base's, so its stamp holds that one's.
$(REV13_WORK)/inputs.sha256: rev13-inputs $(SPARE_WORK)/inputs.sha256
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ sha256sum $(SPARE_WORK)/inputs.sha256 $(REV13_RTL_PATCH) $(REV13_MODEL_PATCH) eco/rev13.mk && \
	  if test -f $(REV13_TB_PATCH); then sha256sum $(REV13_TB_PATCH); \
	  else echo "no testbench patch, optional=$(REV13_TB_PATCH_OPTIONAL)"; fi; } > $@.new || \
	  { echo "REV13 FAIL: cannot hash the base's stamp or the patches"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

rev13-inputs:

# $(call rev13_patch,PATCH,LOG) applies PATCH to the copy. patch runs without
# fuzz, and an offset also fails, because every patch is made against the
# base's copy.
define rev13_patch
patch -d $(REV13_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(1) \
  < /dev/null > $(REV13_WORK)/$(2) 2>&1; status=$$?; cat $(REV13_WORK)/$(2); \
  if test $$status != 0 || grep -qiE 'fuzz|offset|hunk .*failed' $(REV13_WORK)/$(2); then \
    echo "REV13 FAIL: $(1) does not apply exactly"; exit 1; fi
endef

# Patched copy of the base's copy
$(REV13_WORK)/design.json: $(REV13_WORK)/inputs.sha256 $(SPARE_WORK)/design.json
	rm -rf $(REV13_SRC) $@
	mkdir -p $(REV13_WORK)
	cp -r $(SPARE_SRC) $(REV13_SRC)
	$(call rev13_patch,$(REV13_RTL_PATCH),patch_rtl.log)
	$(call rev13_patch,$(REV13_MODEL_PATCH),patch_model.log)
	$(rev13_tb_patch_check)
	@if test -f $(REV13_TB_PATCH); then $(call rev13_patch,$(REV13_TB_PATCH),patch_tb.log); fi
	$(PYTHON) -c "$$rev11_design_json" $(REV13_SRC) $@.new
	mv $@.new $@

# RTL bench, coverage and mutants of revision 1.3
rev13-bench: rev13-src
	$(SIGNOFF) run $(REV13_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rev13-ci

# Register side against the patched model
rev13-regs-model: rev13-src
	@$(call regs_model_seeds,revision_1_3,$(REV13_WORK)/design.json,revision 1.3,$(REV13_SRC)/model/tgm_model.py,$(REV13_SRC)/rtl/tgm.sv)

# Planted fault: IRQ_STATUS[2] ignores a write of 1. The short traces of the
# other cases hold no frame, so this case runs seed 1 in full, whose maps set
# the bit, and must be rejected on a read of IRQ_STATUS or on apb_irq. The
# clean run of seed 1 is its control.
REV13_CASE = rev13_dropped_kept
regs_model_case_$(REV13_CASE) = (read 00c data|apb_irq) [0-9a-f]

rev13-regs-model-case: REGS_MODEL_CASE_ARGS = --rtl-top $(REV13_SRC)/rtl/tgm.sv --min-maps 1
rev13-regs-model-case: rev13-regs-model
	@rm -rf $(REGS_MODEL_CASES)/$(REV13_CASE)/src; \
	mkdir -p $(REGS_MODEL_CASES)/$(REV13_CASE)/src; \
	cp -r $(REV13_SRC)/rtl $(REGS_MODEL_CASES)/$(REV13_CASE)/src/rtl; \
	if ! patch -d $(REGS_MODEL_CASES)/$(REV13_CASE)/src -p1 -N --fuzz=0 --no-backup-if-mismatch \
	  -i $(CURDIR)/tests/cases/regs_model_$(REV13_CASE).patch < /dev/null > $(REGS_MODEL_CASES)/$(REV13_CASE)/patch.log 2>&1; then \
	  cat $(REGS_MODEL_CASES)/$(REV13_CASE)/patch.log; echo "REGS_MODEL case $(REV13_CASE): the patch does not apply"; exit 1; \
	fi; \
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  $(REV13_WORK)/design.json $(REV13_SRC)/rtl/ $(REGS_MODEL_CASES)/$(REV13_CASE)/src/rtl/ \
	  $(REGS_MODEL_CASES)/$(REV13_CASE)/design.json || \
	  { echo "REGS_MODEL case $(REV13_CASE): cannot write the copy's file list"; exit 1; }; \
	$(call regs_model_build,cases/$(REV13_CASE),$(REGS_MODEL_CASES)/$(REV13_CASE)/design.json); \
	$(call regs_model_simulate,cases/$(REV13_CASE),+seed=1); \
	$(call regs_model_case_verdict,$(REV13_CASE),$(REV13_SRC)/model/tgm_model.py,$(REGS_MODEL_CASES)/$(REV13_CASE)/trace.txt)

# Synthesis of the patched copy in the base's configuration, which the
# metal-only change is proved against. The grep looks for the new
# flip-flops by their RTL names.
rev13-synth: $(REV13_SYNTH_NETLIST)

ifeq ($(FLOW_VARIANT),$(REV13_SYNTH_VARIANT))
  FLOW_STAGE_INPUTS_synth += eco/rev12_config.mk eco/spare_config.mk
endif

$(REV13_SYNTH_NETLIST): FORCE $(REV13_WORK)/design.json
	$(MAKE) --no-print-directory -j1 synth FLOW_VARIANT=$(REV13_SYNTH_VARIANT) FLOW_CONFIG=$(SPARE_FLOW_CONFIG) \
	  DESIGN_JSON=$(CURDIR)/$(REV13_WORK)/design.json FLOW_CORES=$(REV13_THREADS)
	@for register in 'irq_enable[2]' 'irq_status[2]' sweep_dropped dropped_pending status_hold_dropped; do \
	  grep -qF "\\$$register"'$$_DFF' $@ || \
	    { echo "REV13 FAIL: $@ lacks the flip-flop $$register"; rm -f $@; exit 1; }; \
	done
	@echo "REV13 synthesised $$(grep -cE '^ +(sg13g2|RM_IHPSG13)_' $@) cells into $@"

# Own checks of a revision 1.3 stepping (REV13_STEPPING), against the patched
# RTL and its synthesis, with the base's chains, which a metal-only change
# keeps, and the spare cells against the placed base
REV13_STEPPING ?= em_rev13
REV13_FLIGHT_CONFIG = signoff/tgm_rev13_flight.toml

.PHONY: rev13-checks

rev13-checks: rev13-src $(REV13_SYNTH_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory -j1 -k checks CHECK_VARIANT=$(REV13_STEPPING) \
	  CHECK_DESIGN_JSON=$(REV13_WORK)/design.json FOURSTATE_NETLIST=$(REV13_SYNTH_NETLIST) \
	  SCAN_CHAINS=$(SPARE_REPORTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory -j1 spare-check CHECK_VARIANT=$(REV13_STEPPING) || status=1; \
	$(call check_eco,em_rev12_spare,$(REV13_STEPPING)) || status=1; \
	exit $$status
