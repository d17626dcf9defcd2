# Register side of tgm against the reference model, for release 1.0 and
# revisions 1.1 and 1.2, and the planted faults that the comparison must catch
REGS_MODEL_WORK = build/regs-model
REGS_MODEL_SEEDS ?= 1 2 3
REGS_MODEL_JOBS ?= 3
REGS_MODEL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
REGS_MODEL_LIBRARIES = $(addprefix $(REGS_MODEL_KIT)/, \
  sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_stdcell/verilog/sg13g2_udp.v)

.PHONY: regs-model rev11-regs-model rev12-regs-model regs-model-cases regs-model-case-control

# $(call regs_model_build,RUN,DESIGN_JSON) builds the bench on the design's
# sources in RUN's folder.
define regs_model_build
mkdir -p $(REGS_MODEL_WORK)/$(1); \
rm -f $(REGS_MODEL_WORK)/$(1)/bench.vvp; \
sources=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)) || \
  { echo "REGS_MODEL FAIL: $(1), cannot read $(2)"; exit 1; }; \
iverilog -g2012 -DFUNCTIONAL -s regs_model_tb -o $(REGS_MODEL_WORK)/$(1)/bench.vvp \
  tests/regs_model_tb.sv $$sources $(REGS_MODEL_LIBRARIES) > $(REGS_MODEL_WORK)/$(1)/build.log 2>&1; \
if test ! -f $(REGS_MODEL_WORK)/$(1)/bench.vvp; then \
  echo "REGS_MODEL FAIL: $(1), iverilog cannot build the bench, see $(REGS_MODEL_WORK)/$(1)/build.log"; exit 1; \
fi
endef

# $(call regs_model_simulate,RUN,PLUSARGS) writes one trace with RUN's bench
# into the folder RUN. A simulation that stops early leaves a trace without
# its summary line, which the replay rejects.
define regs_model_simulate
mkdir -p $(REGS_MODEL_WORK)/$(1); \
rm -f $(REGS_MODEL_WORK)/$(1)/trace.txt; \
timeout 900 vvp -n $(REGS_MODEL_WORK)/$(1)/bench.vvp $(2) +trace=$(REGS_MODEL_WORK)/$(1)/trace.txt \
  > $(REGS_MODEL_WORK)/$(1)/simulation.log 2>&1; \
grep -a '^regs_model_tb' $(REGS_MODEL_WORK)/$(1)/simulation.log
endef

# $(call regs_model_seeds,RUN,DESIGN_JSON,LABEL,MODEL,RTL_TOP) simulates
# every seed, REGS_MODEL_JOBS at a time, and replays each trace on its own.
# All seeds are replayed even after one has failed, and the call fails if any
# did.
define regs_model_seeds
test -n "$(strip $(REGS_MODEL_SEEDS))" || { echo "REGS_MODEL FAIL: $(3), no seeds given"; exit 1; }; \
$(call regs_model_build,$(1),$(2)); \
rm -rf $(REGS_MODEL_WORK)/$(1)/seed_*; \
printf '%s\n' $(REGS_MODEL_SEEDS) | xargs -P $(REGS_MODEL_JOBS) -I @ sh -c \
  'mkdir -p $(REGS_MODEL_WORK)/$(1)/seed_@ && timeout 900 vvp -n $(REGS_MODEL_WORK)/$(1)/bench.vvp +seed=@ \
   +trace=$(REGS_MODEL_WORK)/$(1)/seed_@/trace.txt > $(REGS_MODEL_WORK)/$(1)/seed_@/simulation.log 2>&1'; \
failed=""; \
for seed in $(REGS_MODEL_SEEDS); do \
  grep -a '^regs_model_tb' $(REGS_MODEL_WORK)/$(1)/seed_$$seed/simulation.log; \
  $(PYTHON) tests/regs_model.py --label "$(3), seed $$seed" --model $(4) --rtl-top $(5) \
    $(REGS_MODEL_WORK)/$(1)/seed_$$seed/trace.txt || failed="$$failed $$seed"; \
done; \
if test -n "$$failed"; then echo "REGS_MODEL FAIL: $(3), seeds$$failed failed"; exit 1; fi; \
echo "REGS_MODEL PASS: $(3), seeds $(strip $(REGS_MODEL_SEEDS))"
endef

# Release 1.0
regs-model:
	@$(call regs_model_seeds,release_1_0,design.json,release 1.0,model/tgm_model.py,rtl/tgm.sv)

# Revisions 1.1 and 1.2, on their patched copies
rev11-regs-model: rev11-src
	@$(call regs_model_seeds,revision_1_1,$(REV11_WORK)/design.json,revision 1.1,$(REV11_SRC)/model/tgm_model.py,$(REV11_SRC)/rtl/tgm.sv)

rev12-regs-model: rev12-src
	@$(call regs_model_seeds,revision_1_2,$(REV12_WORK)/design.json,revision 1.2,$(REV12_SRC)/model/tgm_model.py,$(REV12_SRC)/rtl/tgm.sv)

# Planted faults
# Every case runs on a short trace of revision 1.1 without frames, which must
# pass against the clean sources. A model case replays that trace with a
# patched copy of the model. An RTL case simulates a patched copy of the
# sources with the same seed and replays its own trace with the clean model.
# Each must fail on a difference of the kind that it plants.
REGS_MODEL_CASES = $(REGS_MODEL_WORK)/cases
REGS_MODEL_CASE_PLUSARGS = +seed=1 +steps=2000 +phase_steps=500 +frames=0
REGS_MODEL_CASE_ARGS = --rtl-top $(REV11_SRC)/rtl/tgm.sv --min-edges 5000 --min-maps 0

REGS_MODEL_MODEL_CASES = irq_set_at_write status_busy_until_map
REGS_MODEL_RTL_CASES = outstanding_set_late busy_clear_at_request pready_late

# Differences that each case must give
regs_model_case_irq_set_at_write = (read 00c data|apb_irq) [0-9a-f]
regs_model_case_status_busy_until_map = read 030 data [0-9a-f]
regs_model_case_outstanding_set_late = STATUS\[1:0\] [01]
regs_model_case_busy_clear_at_request = STATUS\[1:0\] [01]
regs_model_case_pready_late = apb_pready [01]

regs-model-cases: $(addprefix regs-model-case-,$(REGS_MODEL_MODEL_CASES) $(REGS_MODEL_RTL_CASES))

# $(call regs_model_case_patch,CASE,FOLDER) copies FOLDER of revision 1.1 and
# applies the case to the copy.
define regs_model_case_patch
rm -rf $(REGS_MODEL_CASES)/$(1)/src; \
mkdir -p $(REGS_MODEL_CASES)/$(1)/src; \
cp -r $(REV11_SRC)/$(2) $(REGS_MODEL_CASES)/$(1)/src/$(2); \
if ! patch -d $(REGS_MODEL_CASES)/$(1)/src -p1 -N --fuzz=0 --no-backup-if-mismatch \
  -i $(CURDIR)/tests/cases/regs_model_$(1).patch < /dev/null > $(REGS_MODEL_CASES)/$(1)/patch.log 2>&1; then \
  cat $(REGS_MODEL_CASES)/$(1)/patch.log; echo "REGS_MODEL case $(1): the patch does not apply"; exit 1; \
fi
endef

# $(call regs_model_case_verdict,CASE,MODEL,TRACE) replays TRACE and
# requires a rejection on the case's own difference.
define regs_model_case_verdict
$(PYTHON) tests/regs_model.py --label "case $(1)" --model $(2) $(REGS_MODEL_CASE_ARGS) $(3) \
  > $(REGS_MODEL_CASES)/$(1)/replay.log 2>&1; \
status=$$?; \
grep -a -m3 -E '$(regs_model_case_$(1))' $(REGS_MODEL_CASES)/$(1)/replay.log; \
grep -a '^REGS_MODEL' $(REGS_MODEL_CASES)/$(1)/replay.log; \
if test $$status = 0; then echo "REGS_MODEL case $(1): the planted fault was accepted"; exit 1; fi; \
grep -qaE '^REGS_MODEL FAIL: .*differences' $(REGS_MODEL_CASES)/$(1)/replay.log && \
  grep -qaE '$(regs_model_case_$(1))' $(REGS_MODEL_CASES)/$(1)/replay.log || \
  { echo "REGS_MODEL case $(1): rejected for another reason, see $(REGS_MODEL_CASES)/$(1)/replay.log"; exit 1; }; \
echo "REGS_MODEL case $(1) rejected as expected"
endef

regs-model-case-control: rev11-src
	@$(call regs_model_build,cases/control,$(REV11_WORK)/design.json); \
	$(call regs_model_simulate,cases/control,$(REGS_MODEL_CASE_PLUSARGS)); \
	$(PYTHON) tests/regs_model.py --label "case control" --model $(REV11_SRC)/model/tgm_model.py \
	  $(REGS_MODEL_CASE_ARGS) $(REGS_MODEL_CASES)/control/trace.txt > $(REGS_MODEL_CASES)/control/replay.log 2>&1; \
	status=$$?; grep -a '^REGS_MODEL' $(REGS_MODEL_CASES)/control/replay.log; \
	if test $$status != 0; then echo "REGS_MODEL case: the trace fails without a planted fault"; exit 1; fi

$(addprefix regs-model-case-,$(REGS_MODEL_MODEL_CASES)): regs-model-case-%: regs-model-case-control
	@$(call regs_model_case_patch,$*,model); \
	$(call regs_model_case_verdict,$*,$(REGS_MODEL_CASES)/$*/src/model/tgm_model.py,$(REGS_MODEL_CASES)/control/trace.txt)

# The copy's file list is revision 1.1's with the copied folder in its place.
$(addprefix regs-model-case-,$(REGS_MODEL_RTL_CASES)): regs-model-case-%: regs-model-case-control
	@$(call regs_model_case_patch,$*,rtl); \
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  $(REV11_WORK)/design.json $(REV11_SRC)/rtl/ $(REGS_MODEL_CASES)/$*/src/rtl/ $(REGS_MODEL_CASES)/$*/design.json || \
	  { echo "REGS_MODEL case $*: cannot write the copy's file list"; exit 1; }; \
	$(call regs_model_build,cases/$*,$(REGS_MODEL_CASES)/$*/design.json); \
	$(call regs_model_simulate,cases/$*,$(REGS_MODEL_CASE_PLUSARGS)); \
	$(call regs_model_case_verdict,$*,$(REV11_SRC)/model/tgm_model.py,$(REGS_MODEL_CASES)/$*/trace.txt)
