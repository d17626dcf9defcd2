# Revision 1.1: the register change on a patched copy of the frozen sources
REV11_WORK = build/rev11
REV11_SRC = $(REV11_WORK)/src
REV11_RTL_PATCH = eco/rev_1_1_rtl.patch
REV11_TB_PATCH = eco/rev_1_1_tb.patch
REV11_TB_PATCH_OPTIONAL ?= 0
REV11_CONFIG = signoff/tgm_rev11.toml
REV11_THREADS ?= 4
REV11_SYNTH_VARIANT = rev11_synth
REV11_SYNTH_NETLIST = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(REV11_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: rev11-src rev11-bench rev11-synth rev11-inputs

# A missing testbench patch fails unless REV11_TB_PATCH_OPTIONAL=1, and is
# reported on every call, also when the copy is up to date.
define rev11_tb_patch_check
@if test ! -f $(REV11_TB_PATCH); then \
  echo "REV11 no testbench patch: $(REV11_TB_PATCH) is missing, so the bench is release 1.0's"; \
  test "$(REV11_TB_PATCH_OPTIONAL)" = 1; \
fi
endef

rev11-src: $(REV11_WORK)/design.json
	$(rev11_tb_patch_check)

# Input hash
# The copy is taken from the committed tree, so the tree hashes stand for
# the sources. The stamp is rewritten only when its content changes.
$(REV11_WORK)/inputs.sha256: rev11-inputs
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ git rev-parse HEAD:rtl HEAD:model HEAD:tb HEAD:design.json && \
	  sha256sum $(REV11_RTL_PATCH) eco/rev11.mk && \
	  if test -f $(REV11_TB_PATCH); then sha256sum $(REV11_TB_PATCH); \
	  else echo "no testbench patch, optional=$(REV11_TB_PATCH_OPTIONAL)"; fi; } > $@.new || \
	  { echo "REV11 FAIL: cannot hash the committed sources or the patches"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

rev11-inputs:

# Design description of the copy
define rev11_design_json
import json, os, sys
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(source, "design.json")))
design["files"] = [os.path.join(source, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(source, name) for name in design["bench"]["files"]]
missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
if missing:
    sys.exit("REV11 FAIL: missing " + " ".join(missing))
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export rev11_design_json

# Patched copy
# patch runs without fuzz, and an offset also fails, because both patches
# are made against the committed files.
$(REV11_WORK)/design.json: $(REV11_WORK)/inputs.sha256
	rm -rf $(REV11_SRC) $@
	mkdir -p $(REV11_SRC)
	set -o pipefail; git archive HEAD rtl model tb design.json | tar -x -C $(REV11_SRC)
	patch -d $(REV11_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(REV11_RTL_PATCH) \
	  < /dev/null > $(REV11_WORK)/patch_rtl.log 2>&1; status=$$?; cat $(REV11_WORK)/patch_rtl.log; \
	  if test $$status != 0 || grep -qiE 'fuzz|offset|hunk .*failed' $(REV11_WORK)/patch_rtl.log; then \
	    echo "REV11 FAIL: $(REV11_RTL_PATCH) does not apply exactly"; exit 1; fi
	$(rev11_tb_patch_check)
	@if test -f $(REV11_TB_PATCH); then \
	  patch -d $(REV11_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(REV11_TB_PATCH) \
	    < /dev/null > $(REV11_WORK)/patch_tb.log 2>&1; status=$$?; cat $(REV11_WORK)/patch_tb.log; \
	  if test $$status != 0 || grep -qiE 'fuzz|offset|hunk .*failed' $(REV11_WORK)/patch_tb.log; then \
	    echo "REV11 FAIL: $(REV11_TB_PATCH) does not apply exactly"; exit 1; fi; \
	fi
	$(PYTHON) -c "$$rev11_design_json" $(REV11_SRC) $@.new
	mv $@.new $@

# RTL bench, coverage and mutants of revision 1.1
rev11-bench: rev11-src
	$(SIGNOFF) run $(REV11_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rev11-ci

# Synthesis of the patched RTL, which the ECO netlist is proved against. The
# flow's synthesis stage is keyed on the copy's content, so the sub-make
# redoes it only when the patched sources or the flow change.
rev11-synth: $(REV11_SYNTH_NETLIST)

$(REV11_SYNTH_NETLIST): FORCE $(REV11_WORK)/design.json
	$(MAKE) --no-print-directory -j1 synth FLOW_VARIANT=$(REV11_SYNTH_VARIANT) \
	  DESIGN_JSON=$(CURDIR)/$(REV11_WORK)/design.json FLOW_CORES=$(REV11_THREADS)
	@grep -q 'irq_enable\[1\]' $@ && grep -q 'irq_status\[1\]' $@ || \
	  { echo "REV11 FAIL: $@ lacks the revision 1.1 interrupt registers"; rm -f $@; exit 1; }
	@echo "REV11 synthesised $$(grep -cE '^ +(sg13g2|RM_IHPSG13)_' $@) cells into $@"

# Layout of revision 1.1
# The edit goes onto the routed engineering model of release 1.0 in one ECO
# round with the sign-off extraction. Flight 1.1 is the flight ECO, unchanged,
# on em 1.1. Chain 7's new length comes from the edit.
REV11_EDIT = $(CURDIR)/eco/rev11_edit.tcl
REV11_BASE_CHAINS = $(FLOW_WORK)/reports/ihp-sg13g2/tgm/base/scan_chains.txt
REV11_CHAINS = $(ECO_RESULTS)/em_rev11/scan_chains.txt
REV11_FLIGHT_CONFIG = signoff/tgm_rev11_flight.toml

.PHONY: em-rev11 flight-rev11 rev11-checks

em-rev11: $(ECO_RESULTS)/em_rev11/6_final.odb

$(ECO_KEYS)/em_rev11.key: FORCE $(ECO_KEYS)/em.key
	$(call write_key,$(ECO_KEY_INPUTS) eco/rev11.mk eco/rev11_edit.tcl $(ECO_KEYS)/em.key,)

$(ECO_RESULTS)/em_rev11/6_final.odb: $(ECO_KEYS)/em_rev11.key | $(ECO_RESULTS)/em/6_final.odb
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em ECO_TARGET=em_rev11 ECO_SDC=$(EM_SDC) \
	  ECO_EDIT_TCL=$(REV11_EDIT) ECO_SCAN_CHAINS=$(REV11_BASE_CHAINS) ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.0

# The flight stepping's count is held to 3% against em 1.1. rev11-checks also
# takes it against em 1.0.
flight-rev11: $(ECO_RESULTS)/flight_rev11/6_final.odb
	@status=0; \
	$(call check_eco,em_rev11,flight_rev11) || status=1; \
	{ $(call check_flight_sdc,flight_rev11); } || status=1; \
	exit $$status

$(ECO_KEYS)/flight_rev11.key: FORCE $(ECO_KEYS)/em_rev11.key
	$(call write_key,$(FLIGHT_KEY_INPUTS) $(ECO_KEYS)/em_rev11.key,)

$(ECO_RESULTS)/flight_rev11/6_final.odb: $(ECO_KEYS)/flight_rev11.key | $(ECO_RESULTS)/em_rev11/6_final.odb
	$(call flight_rounds,em_rev11,flight_rev11)

# Own checks of a revision 1.1 stepping (REV11_STEPPING), against the patched
# RTL, its synthesis and chain 7 with the new flip-flops
REV11_STEPPING ?= em_rev11

rev11-checks: rev11-src $(REV11_SYNTH_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory -j1 -k checks CHECK_VARIANT=$(REV11_STEPPING) \
	  CHECK_DESIGN_JSON=$(REV11_WORK)/design.json FOURSTATE_NETLIST=$(REV11_SYNTH_NETLIST) \
	  SCAN_CHAINS=$(REV11_CHAINS) || status=1; \
	$(call check_eco,em,$(REV11_STEPPING),2) || status=1; \
	exit $$status
