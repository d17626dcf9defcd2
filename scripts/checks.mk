# Own checks beside the sign-off command
# They judge one stepping's routed database (CHECK_VARIANT), and take the
# synthesised netlist and the scan chains from the base, since no ECO
# touches either.
CHECK_VARIANT ?= em
CHECKS_WORK = $(CURDIR)/build/checks/$(CHECK_VARIANT)
CHECK_THREADS = 4
CHECK_OPENROAD = openroad -exit -no_splash -no_init -threads $(CHECK_THREADS)
CHECK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(CHECK_VARIANT)
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/base
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
FOURSTATE_NETLIST ?= $(BASE_RESULTS)/1_2_yosys.v
FOURSTATE_FINAL ?= $(CHECK_RESULTS)/6_final.v
CHECK_DESIGN_JSON ?= design.json
RTL_SOURCES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN_JSON))
SCAN_CHAINS ?= $(FLOW_WORK)/reports/ihp-sg13g2/tgm/base/scan_chains.txt

# The scan shift runs on the final netlist, or on the placed database while
# the block is not yet routed, because the chains are stitched at placement.
SCAN_DESIGN ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.v) $(BASE_RESULTS)/3_place.odb)

.PHONY: checks checks-cases check-fourstate check-fourstate-cases check-final check-final-cases \
  check-clock-slew check-clock-slew-cases check-scan check-scan-cases

checks: check-fourstate check-final check-clock-slew check-scan

checks-cases: check-fourstate-cases check-final-cases check-clock-slew-cases check-scan-cases

# $(call check_run,NAME,LOG,COMMAND) keeps the whole log, shows the check's
# own lines and fails where the tool stopped before it gave a verdict.
define check_run
mkdir -p $(CHECKS_WORK); \
$(3) > $(CHECKS_WORK)/$(2).log 2>&1; \
grep -aiE '^$(1)[: ]' $(CHECKS_WORK)/$(2).log; \
if ! grep -qaE '^$(1) (PASS|FAIL)' $(CHECKS_WORK)/$(2).log; then \
  echo "$(1) FAIL: stopped without a verdict, see $(CHECKS_WORK)/$(2).log"; false; \
else \
  ! grep -qaE '^$(1) FAIL' $(CHECKS_WORK)/$(2).log; \
fi
endef

# $(call check_case,NAME,CASE,COMMAND,PATTERN) passes only where the check
# rejects the case and its log shows the planted fault.
define check_case
mkdir -p $(CHECKS_WORK)/cases; \
if $(strip $(3)) > $(CHECKS_WORK)/cases/$(2).log 2>&1; then \
  echo "$(1) accepted the faulty case $(2)"; exit 1; \
fi; \
grep -am1 -E '^$(1) FAIL' $(CHECKS_WORK)/cases/$(2).log || { echo "$(1) gave no verdict on the case $(2)"; exit 1; }; \
grep -qaE '$(strip $(4))' $(CHECKS_WORK)/cases/$(2).log || { echo "$(1) rejected the case $(2) for another reason"; exit 1; }
endef

# Four-state simulation after reset, on the RTL, the synthesised netlist and
# the final netlist with its scan chains
check-fourstate:
	@status=0; \
	$(call check_run,FOURSTATE,fourstate_rtl,tclsh scripts/check_fourstate.tcl rtl $(RTL_SOURCES)) || status=1; \
	$(call check_run,FOURSTATE,fourstate_netlist,tclsh scripts/check_fourstate.tcl netlist $(FOURSTATE_NETLIST)) || status=1; \
	$(call check_run,FOURSTATE,fourstate_final,tclsh scripts/check_fourstate.tcl final $(FOURSTATE_FINAL)) || status=1; \
	exit $$status

check-fourstate-cases:
	@$(call check_case,FOURSTATE,fourstate_no_reset_netlist, \
	  tclsh scripts/check_fourstate.tcl -plusargs tests/cases/fourstate_no_reset.args netlist_no_reset $(FOURSTATE_NETLIST), \
	  unknown samples)
	@$(call check_case,FOURSTATE,fourstate_no_reset_rtl, \
	  tclsh scripts/check_fourstate.tcl -plusargs tests/cases/fourstate_no_reset.args rtl_no_reset $(RTL_SOURCES), \
	  unknown samples)

# Area, hold buffers, pins and TopMetal2 of the routed block
check-final:
	@status=0; \
	$(call check_run,FINAL,final,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_final.tcl) || status=1; \
	$(call check_run,TOPMETAL2,topmetal2,$(PYTHON_KLAYOUT) scripts/check_topmetal2.py $(CHECK_GDS)) || status=1; \
	exit $$status

check-final-cases:
	@$(call check_case,FINAL,final_pin_order_clocks_swapped, \
	  CHECK_ODB=$(CHECK_ODB) PIN_ORDER_FILE=tests/cases/final_pin_order_clocks_swapped.cfg \
	  $(CHECK_OPENROAD) scripts/check_final.tcl, \
	  ^final: west pins out of order)
	@$(call check_case,FINAL,final_topmetal2_strap, \
	  CHECK_ODB=$(CHECK_ODB) CHECK_FAULT=tests/cases/final_topmetal2_strap.tcl $(CHECK_OPENROAD) scripts/check_final.tcl, \
	  ^final: grid of VDD uses TopMetal2)
	@mkdir -p $(CHECKS_WORK)/cases && \
	  $(PYTHON_KLAYOUT) tests/cases/topmetal2_lines.py $(CHECKS_WORK)/cases/topmetal2_lines.gds
	@$(call check_case,TOPMETAL2,topmetal2_lines, \
	  $(PYTHON_KLAYOUT) scripts/check_topmetal2.py $(CHECKS_WORK)/cases/topmetal2_lines.gds, \
	  ^topmetal2: TM2.bR [1-9])

# Clock-tree slew in both modes
check-clock-slew:
	@status=0; \
	for mode in func shift; do \
	  $(call check_run,CLOCK_SLEW,clock_slew_$$mode, \
	    CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/check_clock_slew.tcl) \
	    || status=1; \
	done; \
	exit $$status

check-clock-slew-cases:
	@$(call check_case,CLOCK_SLEW,clock_slew_port_load, \
	  CHECK_ODB=$(CHECK_ODB) CHECK_MODE=func CHECK_FAULT=tests/cases/clock_slew_port_load.tcl FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/check_clock_slew.tcl, \
	  clock-tree slew over)

# Scan shift through every chain
# scan_shift.tcl prints SCAN PASS or lines of SCAN FAIL, and its verdict is
# condensed here into one line.
check-scan:
	@mkdir -p $(CHECKS_WORK); \
	SCAN_THREADS=$(CHECK_THREADS) tclsh scripts/scan_shift.tcl $(SCAN_DESIGN) $(SCAN_CHAINS) $(CHECKS_WORK)/scan \
	  > $(CHECKS_WORK)/scan.log 2>&1; status=$$?; \
	grep -aE '^chain [0-9]+: ' $(CHECKS_WORK)/scan.log; \
	if [ $$status = 0 ] && grep -qx 'SCAN PASS' $(CHECKS_WORK)/scan.log; then \
	  echo "SCAN PASS: $(notdir $(SCAN_DESIGN)), $$(grep -cE '^chain [0-9]+: ' $(CHECKS_WORK)/scan.log) chains shifted"; \
	else \
	  reason=$$(grep -am1 'SCAN FAIL' $(CHECKS_WORK)/scan.log | sed 's/^SCAN FAIL *//'); \
	  echo "SCAN FAIL: $(notdir $(SCAN_DESIGN)), $${reason:-stopped without a verdict, see $(CHECKS_WORK)/scan.log}"; \
	  exit 1; \
	fi

check-scan-cases:
	@mkdir -p $(CHECKS_WORK)/cases && \
	  awk -f tests/cases/scan_length_off_by_one.awk $(SCAN_CHAINS) > $(CHECKS_WORK)/cases/scan_length_off_by_one.txt
	@$(call check_case,SCAN,scan_length_off_by_one, \
	  SCAN_THREADS=$(CHECK_THREADS) tclsh scripts/scan_shift.tcl $(SCAN_DESIGN) \
	    $(CHECKS_WORK)/cases/scan_length_off_by_one.txt $(CHECKS_WORK)/cases/scan, \
	  ^SCAN FAIL chain 3 )
	@case "$(SCAN_DESIGN)" in *.v) ;; *) echo "SCAN case scan_gate_test_pin_low needs a final netlist"; exit 1;; esac; \
	  sed -f tests/cases/scan_gate_test_pin_low.sed $(SCAN_DESIGN) > $(CHECKS_WORK)/cases/scan_gate_test_pin_low.v; \
	  ! cmp -s $(SCAN_DESIGN) $(CHECKS_WORK)/cases/scan_gate_test_pin_low.v || \
	  { echo "SCAN case scan_gate_test_pin_low changed nothing"; exit 1; }
	@$(call check_case,SCAN,scan_gate_test_pin_low, \
	  SCAN_THREADS=$(CHECK_THREADS) tclsh scripts/scan_shift.tcl $(CHECKS_WORK)/cases/scan_gate_test_pin_low.v \
	    $(SCAN_CHAINS) $(CHECKS_WORK)/cases/scan_sce, \
	  ^SCAN FAIL chain [0-9] )
