# Register side of tgm against the reference model, for release 1.0 and
# revision 1.1, and the planted model fault that the comparison must catch
REGS_MODEL_WORK = build/regs-model
REGS_MODEL_SEED ?= 1
REGS_MODEL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
REGS_MODEL_LIBRARIES = $(addprefix $(REGS_MODEL_KIT)/, \
  sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_stdcell/verilog/sg13g2_udp.v)
REGS_MODEL_CASE = tests/cases/regs_model_irq_set_at_write.patch

.PHONY: regs-model rev11-regs-model regs-model-cases

# $(call regs_model_simulate,RUN,DESIGN_JSON,PLUSARGS) builds the bench on
# the design's sources and writes RUN's trace. A failed build stops here, and
# a simulation that stops early leaves a trace without its summary line,
# which the replay rejects.
define regs_model_simulate
mkdir -p $(REGS_MODEL_WORK)/$(1); \
rm -f $(REGS_MODEL_WORK)/$(1)/bench.vvp $(REGS_MODEL_WORK)/$(1)/trace.txt; \
sources=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)) || \
  { echo "REGS_MODEL FAIL: $(1), cannot read $(2)"; exit 1; }; \
iverilog -g2012 -DFUNCTIONAL -s regs_model_tb -o $(REGS_MODEL_WORK)/$(1)/bench.vvp \
  tests/regs_model_tb.sv $$sources $(REGS_MODEL_LIBRARIES) > $(REGS_MODEL_WORK)/$(1)/build.log 2>&1; \
if test ! -f $(REGS_MODEL_WORK)/$(1)/bench.vvp; then \
  echo "REGS_MODEL FAIL: $(1), iverilog cannot build the bench, see $(REGS_MODEL_WORK)/$(1)/build.log"; exit 1; \
fi; \
timeout 900 vvp -n $(REGS_MODEL_WORK)/$(1)/bench.vvp +seed=$(REGS_MODEL_SEED) \
  +trace=$(REGS_MODEL_WORK)/$(1)/trace.txt $(3) > $(REGS_MODEL_WORK)/$(1)/simulation.log 2>&1; \
grep -a '^regs_model_tb' $(REGS_MODEL_WORK)/$(1)/simulation.log
endef

# Release 1.0
regs-model:
	@$(call regs_model_simulate,release_1_0,design.json,)
	@$(PYTHON) tests/regs_model.py --label "release 1.0" --model model/tgm_model.py --rtl-top rtl/tgm.sv \
	  $(REGS_MODEL_WORK)/release_1_0/trace.txt

# Revision 1.1, on the patched copy
rev11-regs-model: rev11-src
	@$(call regs_model_simulate,revision_1_1,$(REV11_WORK)/design.json,)
	@$(PYTHON) tests/regs_model.py --label "revision 1.1" --model $(REV11_SRC)/model/tgm_model.py \
	  --rtl-top $(REV11_SRC)/rtl/tgm.sv $(REGS_MODEL_WORK)/revision_1_1/trace.txt

# Planted fault: the revision 1.1 model sets IRQ_STATUS[1] at the
# configuration write instead of at the take. A short trace without frames
# must pass with the patched model and fail with the faulty copy, on a
# difference in IRQ_STATUS or apb_irq.
REGS_MODEL_CASE_WORK = $(REGS_MODEL_WORK)/case_irq_set_at_write
REGS_MODEL_CASE_ARGS = --rtl-top $(REV11_SRC)/rtl/tgm.sv --min-edges 5000 --min-maps 0

regs-model-cases: rev11-src
	@$(call regs_model_simulate,case_irq_set_at_write,$(REV11_WORK)/design.json,+steps=2000 +phase_steps=500 +frames=0)
	@rm -rf $(REGS_MODEL_CASE_WORK)/model; \
	cp -r $(REV11_SRC)/model $(REGS_MODEL_CASE_WORK)/model; \
	if ! patch -d $(REGS_MODEL_CASE_WORK) -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(REGS_MODEL_CASE) \
	  < /dev/null > $(REGS_MODEL_CASE_WORK)/patch.log 2>&1; then \
	  cat $(REGS_MODEL_CASE_WORK)/patch.log; echo "REGS_MODEL case: $(REGS_MODEL_CASE) does not apply"; exit 1; \
	fi; \
	$(PYTHON) tests/regs_model.py --label "case control" --model $(REV11_SRC)/model/tgm_model.py \
	  $(REGS_MODEL_CASE_ARGS) $(REGS_MODEL_CASE_WORK)/trace.txt > $(REGS_MODEL_CASE_WORK)/control.log 2>&1; \
	status=$$?; grep -a '^REGS_MODEL' $(REGS_MODEL_CASE_WORK)/control.log; \
	if test $$status != 0; then echo "REGS_MODEL case: the trace fails without the planted fault"; exit 1; fi; \
	$(PYTHON) tests/regs_model.py --label "case irq_set_at_write" --model $(REGS_MODEL_CASE_WORK)/model/tgm_model.py \
	  $(REGS_MODEL_CASE_ARGS) $(REGS_MODEL_CASE_WORK)/trace.txt > $(REGS_MODEL_CASE_WORK)/case.log 2>&1; \
	status=$$?; grep -a -m3 -E 'read 00c|apb_irq' $(REGS_MODEL_CASE_WORK)/case.log; grep -a '^REGS_MODEL' $(REGS_MODEL_CASE_WORK)/case.log; \
	if test $$status = 0; then echo "REGS_MODEL case: the planted fault was accepted"; exit 1; fi; \
	grep -qaE '^REGS_MODEL FAIL: .*differences' $(REGS_MODEL_CASE_WORK)/case.log && \
	  grep -qaE '(read 00c data|apb_irq) ' $(REGS_MODEL_CASE_WORK)/case.log || \
	  { echo "REGS_MODEL case: rejected for another reason, see $(REGS_MODEL_CASE_WORK)/case.log"; exit 1; }; \
	echo "REGS_MODEL case irq_set_at_write rejected as expected"
