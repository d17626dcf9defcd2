# ECO rounds on the routed database: base to em, em to flight
ECO_THREADS ?= 8
ECO_HOLD_MARGIN ?= 0.03
ECO_SLEW_MARGIN ?= 10
ECO_MAX_BUFFER_PERCENT ?= 3
ECO_SIGNOFF_CONFIG ?= signoff/tgm.toml
ECO_WORK ?= $(CURDIR)/build/eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm

# $(call eco_orfs,VARIANT) runs ORFS on one variant's folder
eco_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(ECO_THREADS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'

# $(call eco_parasitics,VARIANT,FOLDER) extracts a variant's database as
# sign-off does. Each round keeps its own folders, since two rounds may start
# from one stepping at once.
eco_parasitics = $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D results=$(ECO_RESULTS) -D variant=$(1) \
  --only parasitics --out $(2)

# One round: parasitics of the start, repair and routing into the target's
# 6_1_fill, the final report and GDS through ORFS, then the target's figures
# on its own parasitics
define eco_round
@test -n "$(ECO_START)" -a -n "$(ECO_TARGET)" -a -n "$(ECO_SDC)" || \
  { echo "ECO FAIL: ECO_START, ECO_TARGET and ECO_SDC must be given"; exit 1; }
@test -f $(ECO_RESULTS)/$(ECO_START)/6_final.odb || \
  { echo "ECO FAIL: no start database $(ECO_RESULTS)/$(ECO_START)/6_final.odb"; exit 1; }
rm -f $(ECO_RESULTS)/$(ECO_TARGET)/6_*
$(call eco_parasitics,$(ECO_START),$(ECO_WORK)/$(ECO_TARGET)/start)
$(call eco_orfs,$(ECO_TARGET)) run RUN_SCRIPT=$(CURDIR)/eco/eco_round.tcl RUN_LOG_NAME_STEM=6_eco \
  ECO_START_ODB=$(ECO_RESULTS)/$(ECO_START)/6_final.odb ECO_SPEF_DIR=$(ECO_WORK)/$(ECO_TARGET)/start/parasitics \
  ECO_SDC=$(ECO_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) ECO_EDIT_TCL=$(ECO_EDIT_TCL) ECO_SCAN_CHAINS=$(ECO_SCAN_CHAINS)
$(call eco_orfs,$(ECO_TARGET)) do-6_report do-gds
$(call eco_parasitics,$(ECO_TARGET),$(ECO_WORK)/$(ECO_TARGET)/final)
$(call eco_orfs,$(ECO_TARGET)) run RUN_SCRIPT=$(CURDIR)/eco/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_final \
  ECO_FINAL_ODB=$(ECO_RESULTS)/$(ECO_TARGET)/6_final.odb ECO_SPEF_DIR=$(ECO_WORK)/$(ECO_TARGET)/final/parasitics \
  ECO_SDC=$(ECO_SDC)
@grep -h "^ECO " $(FLOW_WORK)/logs/ihp-sg13g2/tgm/$(ECO_TARGET)/6_eco.log \
  $(FLOW_WORK)/logs/ihp-sg13g2/tgm/$(ECO_TARGET)/6_eco_final.log
endef

.PHONY: em flight eco-round check-eco eco-checks check-flight-sdc check-eco-cases

# Closure of the engineering model in two rounds. The first also leaves the
# margins that the flight stepping needs: data nets aimed at 0.78 ns (0.8 ns
# there) and hold at 50 ps (20 ps more uncertainty there), so that its ECO
# has little left to change. A round's new wires have no extracted
# parasitics while it repairs, and on route trial 7 the first round's hold
# buffers left four SRAM inputs over their 0.595 ns limit. The second round
# sees them extracted and repairs slew and capacitance only, with no hold
# margin. The flight stepping takes two rounds for the same reason.
# Each stepping is rebuilt only when the content of its start, its scripts or
# its constraints changes (see the stage keys in flow/keys.mk).
ECO_SCRIPTS = $(CURDIR)/eco/eco_round.tcl $(CURDIR)/eco/eco_session.tcl $(CURDIR)/eco/eco_report.tcl
EM_SDC = $(CURDIR)/flow/tgm_flow.sdc
FLIGHT_SDC = $(CURDIR)/flow/tgm_flight_flow.sdc
ECO_KEYS = $(KEY_DIR)/eco
ECO_KEY_INPUTS = eco/eco.mk eco/eco_round.tcl eco/eco_session.tcl eco/eco_report.tcl $(ECO_SIGNOFF_CONFIG) \
  signoff/tgm.limits.toml flow/tgm_flow.sdc constraints/tgm_func.sdc
FLIGHT_KEY_INPUTS = $(ECO_KEY_INPUTS) flow/tgm_flight_flow.sdc constraints/tgm_flight_func.sdc

em: $(ECO_RESULTS)/em/6_final.odb

$(ECO_KEYS)/em.key: FORCE $(KEY_DIR)/flow/base/finish.key
	$(call write_key,$(ECO_KEY_INPUTS) $(KEY_DIR)/flow/base/finish.key,)

$(ECO_RESULTS)/em/6_final.odb: $(ECO_KEYS)/em.key | $(ECO_RESULTS)/base/6_final.gds
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=base ECO_TARGET=em_1 ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.05
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_1 ECO_TARGET=em ECO_SDC=$(EM_SDC) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.0

flight: $(ECO_RESULTS)/flight/6_final.odb
	@status=0; \
	$(call check_eco,em,flight) || status=1; \
	{ $(call check_flight_sdc,flight); } || status=1; \
	exit $$status

# $(call flight_rounds,START,TARGET) makes a flight stepping of START
define flight_rounds
$(MAKE) --no-print-directory -j1 eco-round ECO_START=$(1) ECO_TARGET=$(2)_1 ECO_SDC=$(FLIGHT_SDC)
$(MAKE) --no-print-directory -j1 eco-round ECO_START=$(2)_1 ECO_TARGET=$(2) ECO_SDC=$(FLIGHT_SDC) \
  ECO_HOLD_MARGIN=0.0
endef

$(ECO_KEYS)/flight.key: FORCE $(ECO_KEYS)/em.key
	$(call write_key,$(FLIGHT_KEY_INPUTS) $(ECO_KEYS)/em.key,)

$(ECO_RESULTS)/flight/6_final.odb: $(ECO_KEYS)/flight.key | $(ECO_RESULTS)/em/6_final.odb
	$(call flight_rounds,em,flight)

# Any other pair of variants, with ECO_START, ECO_TARGET and ECO_SDC given
eco-round:
	$(eco_round)

# Flight against em: at most 3% of the cells changed, clock tree untouched
# $(call check_eco,START,STEPPING[,NEW_SINKS]) counts the changes from START,
# where NEW_SINKS added flip-flops may join the clock nets
check_eco = $(call check_run,CHANGES,eco_changes_$(1)_$(2), \
  ECO_BEFORE=$(ECO_RESULTS)/$(1)/6_final.odb ECO_AFTER=$(ECO_RESULTS)/$(2)/6_final.odb ECO_NEW_SINKS=$(3) \
  $(CHECK_OPENROAD) eco/count_changes.tcl)

check-eco:
	@$(call check_eco,em,flight)

# Change count of a flight stepping (CHECK_VARIANT) against its start
# (ECO_CHECK_START), and its SDCs (constraints/FLIGHT_SDC_STEM_MODE.sdc)
ECO_CHECK_START ?= em
FLIGHT_SDC_STEM ?= tgm_flight

eco-checks:
	@status=0; \
	$(call check_eco,$(ECO_CHECK_START),$(CHECK_VARIANT)) || status=1; \
	{ $(call check_flight_sdc,$(CHECK_VARIANT),$(FLIGHT_SDC_STEM)); } || status=1; \
	exit $$status

# Flight SDCs against 60 ps of hold uncertainty and 0.8 ns of transition,
# which the locked sign-off limits cannot be tightened to
# $(call check_flight_sdc,STEPPING[,STEM]) reads constraints/STEM_MODE.sdc,
# tgm_flight_MODE.sdc by default
check_flight_sdc = sdc_status=0; \
for mode in func shift; do \
  $(call check_run,FLIGHT_SDC,flight_sdc_$$mode, \
    $(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/check_flight_sdc.tcl RUN_LOG_NAME_STEM=check_flight_sdc_$$mode \
    CHECK_ODB=$(ECO_RESULTS)/$(1)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/$(or $(2),tgm_flight)_$$mode.sdc) \
    || sdc_status=1; \
done; \
test $$sdc_status = 0

check-flight-sdc:
	@$(call check_flight_sdc,flight)

check-eco-cases:
	@$(call check_case,CHANGES,eco_moved_cells, \
	  ECO_BEFORE=$(ECO_RESULTS)/em/6_final.odb ECO_AFTER=$(ECO_RESULTS)/em/6_final.odb \
	  ECO_FAULT=tests/cases/eco_moved_cells.tcl $(CHECK_OPENROAD) eco/count_changes.tcl, \
	  ^changes: 4.00 % of the cells changed)
	@$(call check_case,CHANGES,eco_clock_buffer_moved, \
	  ECO_BEFORE=$(ECO_RESULTS)/em/6_final.odb ECO_AFTER=$(ECO_RESULTS)/em/6_final.odb \
	  ECO_FAULT=tests/cases/eco_clock_buffer_moved.tcl $(CHECK_OPENROAD) eco/count_changes.tcl, \
	  ^changes: clock-tree cell clkbuf_leaf_.* was moved)
	@$(call check_case,CHANGES,eco_clock_net_gains_buffer, \
	  ECO_BEFORE=$(ECO_RESULTS)/em/6_final.odb ECO_AFTER=$(ECO_RESULTS)/em/6_final.odb ECO_NEW_SINKS=2 \
	  ECO_FAULT=tests/cases/eco_clock_net_gains_buffer.tcl $(CHECK_OPENROAD) eco/count_changes.tcl, \
	  ^changes: clock net clknet_.* gained eco_case_buffer/A)
	@$(call check_case,FLIGHT_SDC,eco_flight_sdc_hold_40ps, \
	  $(call eco_orfs,em) run RUN_SCRIPT=$(CURDIR)/eco/check_flight_sdc.tcl RUN_LOG_NAME_STEM=check_flight_sdc_case \
	  CHECK_ODB=$(ECO_RESULTS)/em/6_final.odb CHECK_SDC=$(CURDIR)/tests/cases/eco_flight_sdc_hold_40ps.sdc, \
	  ^flight_sdc: clk_core hold uncertainty 0.040 ns)
