# Terrain goodness map builder: build, flow and sign-off entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tgm.toml

.DELETE_ON_ERROR:

.PHONY: test ci-signoff vectors-check bench lint early power-sources signoff signoff-rev11 signoff-rev12 signoff-rev13 clean

test: vectors-check ci-signoff macs-bench macs-bench-case rev11-bench rev12-bench rev13-bench regs-model rev11-regs-model rev12-regs-model \
  rev13-regs-model regs-model-cases rev13-regs-model-case rev12-equiv rev12-equiv-cases spare-equiv spare-equiv-cases \
  place check-floorplan check-floorplan-cases early

# Reference model and scenario files
vectors-check:
	$(PYTHON) tests/cases/gen_vectors.py --check

# RTL bench, coverage, mutants
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module tgm $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

include flow/keys.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk
include eco/rev11.mk
include eco/rev12.mk
include eco/rev12_hold.mk
include eco/spare.mk
include eco/rev13.mk
include eco/rev13_layout.mk
include scripts/equiv.mk
include tests/regs_model.mk
include tests/macs_bench.mk
include scripts/power_analysis.mk

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early

clean:
	rm -rf build/*

# Supply feed points for the IR-drop run, from the grid of the given database
POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
power-sources:
	mkdir -p build/power
	cd build/power && POWER_ODB=$(abspath $(POWER_ODB)) POWER_TOML=$(CURDIR)/signoff/tgm_power.toml \
	  openroad -exit -no_init $(CURDIR)/scripts/power_sources.tcl

# Release 1.0 and revision 1.1 from the RTL
# The base flow to GDS, the closure rounds on the sign-off extraction (em),
# the flight ECO on em, revision 1.1 as an ECO on em and the same flight ECO
# on that. Each of the four steppings then gets its sign-off run (--record),
# its own checks and its hand-off views. Every step is keyed on the content
# of its inputs and leaves a .pass file only when it passed, so a second call
# redoes only what changed or failed. Steps run three at a time. The
# sign-off runs, which all write runs/signoff.csv, take turns and set the
# pace: the ECO rounds run beside them, and a stepping's own checks and
# hand-off views follow its sign-off run. The own checks, which share work
# folders, take turns too. A miss fails the target, but every
# step that does not depend on it still runs.
SIGNOFF_JOBS ?= 3
# --record writes runs/signoff.csv, so record runs take turns. A release run
# (SIGNOFF_FLAGS=--release) only reads the record, and starts as soon as its
# stepping is built.
SIGNOFF_FLAGS ?= --record
SIGNOFF_TURNS = $(filter --record,$(SIGNOFF_FLAGS))
RELEASE_KEYS = $(KEY_DIR)/release
RELEASE_STEPPINGS = em flight em_rev11 flight_rev11 em_rev12 flight_rev12 em_rev12_spare em_rev13 flight_rev13
EM_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/em
FLIGHT_CONFIG := signoff/tgm_flight.toml

RELEASE_CONFIG_em = $(CONFIG)
RELEASE_CONFIG_flight = $(FLIGHT_CONFIG)
RELEASE_CONFIG_em_rev11 = $(REV11_CONFIG)
RELEASE_CONFIG_flight_rev11 = $(REV11_FLIGHT_CONFIG)
RELEASE_CONFIG_em_rev12 = $(REV12_CONFIG)
RELEASE_CONFIG_flight_rev12 = $(REV12_FLIGHT_CONFIG)
RELEASE_CONFIG_em_rev12_spare = $(SPARE_CONFIG)
RELEASE_CONFIG_em_rev13 = $(REV13_CONFIG)
RELEASE_CONFIG_flight_rev13 = $(REV13_FLIGHT_CONFIG)
RELEASE_NAME_em = tgm
RELEASE_NAME_flight = tgm-flight
RELEASE_NAME_em_rev11 = tgm-rev11
RELEASE_NAME_flight_rev11 = tgm-rev11-flight
RELEASE_NAME_em_rev12 = tgm-rev12
RELEASE_NAME_flight_rev12 = tgm-rev12-flight
RELEASE_NAME_em_rev12_spare = tgm-rev12-spare
RELEASE_NAME_em_rev13 = tgm-rev13
RELEASE_NAME_flight_rev13 = tgm-rev13-flight
RELEASE_BEFORE_flight = em
RELEASE_BEFORE_em_rev11 = flight
RELEASE_BEFORE_flight_rev11 = em_rev11
RELEASE_BEFORE_em_rev12 = flight_rev11
RELEASE_BEFORE_flight_rev12 = em_rev12
RELEASE_BEFORE_em_rev12_spare = flight_rev12
RELEASE_BEFORE_em_rev13 = em_rev12_spare
RELEASE_BEFORE_flight_rev13 = em_rev13

# What a sign-off run reads beyond the stepping: the committed sources,
# bench, model, cases, constraints and configurations, and for revision 1.1
# the patched copy and its synthesis
RELEASE_SOURCES = $(filter-out runs/%,$(call tracked,rtl tb model tests design.json constraints signoff doc/specification.rst))
RELEASE_EXTRA_em_rev11 = $(REV11_WORK)/inputs.sha256 $(KEY_DIR)/flow/$(REV11_SYNTH_VARIANT)/synth.key
RELEASE_EXTRA_flight_rev11 = $(RELEASE_EXTRA_em_rev11)
RELEASE_AFTER_em_rev11 = $(REV11_WORK)/inputs.sha256 $(REV11_SYNTH_NETLIST)
RELEASE_AFTER_flight_rev11 = $(RELEASE_AFTER_em_rev11)
RELEASE_EXTRA_em_rev12 = $(REV12_WORK)/inputs.sha256 $(KEY_DIR)/flow/$(REV12_VARIANT)/synth.key eco/rev12.mk
RELEASE_EXTRA_flight_rev12 = $(RELEASE_EXTRA_em_rev12)
RELEASE_AFTER_em_rev12 = $(REV12_WORK)/inputs.sha256
RELEASE_AFTER_flight_rev12 = $(RELEASE_AFTER_em_rev12)
RELEASE_EXTRA_em_rev12_spare = $(SPARE_WORK)/inputs.sha256 $(KEY_DIR)/flow/$(SPARE_VARIANT)/synth.key eco/spare.mk
RELEASE_AFTER_em_rev12_spare = $(SPARE_WORK)/inputs.sha256
RELEASE_EXTRA_em_rev13 = $(REV13_WORK)/inputs.sha256 $(KEY_DIR)/flow/$(REV13_SYNTH_VARIANT)/synth.key eco/rev13.mk
RELEASE_EXTRA_flight_rev13 = $(RELEASE_EXTRA_em_rev13)
RELEASE_AFTER_em_rev13 = $(REV13_WORK)/inputs.sha256 $(REV13_SYNTH_NETLIST)
RELEASE_AFTER_flight_rev13 = $(RELEASE_AFTER_em_rev13)

# Own checks of each stepping, and the ECO counts and flight SDC checks
CHECK_KEY_INPUTS = scripts/checks.mk eco/eco.mk eco/rev11.mk eco/count_changes.tcl eco/check_flight_sdc.tcl \
  flow/pin_order.cfg $(call tracked,scripts/check_* scripts/scan_shift* tests/fourstate_tb.sv) $(RELEASE_SOURCES)
release_checks_em = $(MAKE) --no-print-directory -j1 -k checks CHECK_VARIANT=em
release_checks_flight = $(MAKE) --no-print-directory -j1 -k checks eco-checks CHECK_VARIANT=flight ECO_CHECK_START=em
release_checks_em_rev11 = $(MAKE) --no-print-directory -j1 -k rev11-checks CHECK_VARIANT=em_rev11 REV11_STEPPING=em_rev11
release_checks_flight_rev11 = $(MAKE) --no-print-directory -j1 -k rev11-checks eco-checks CHECK_VARIANT=flight_rev11 \
  REV11_STEPPING=flight_rev11 ECO_CHECK_START=em_rev11
release_checks_em_rev12 = $(MAKE) --no-print-directory -j1 -k rev12-checks REV12_STEPPING=em_rev12
release_checks_flight_rev12 = $(MAKE) --no-print-directory -j1 -k rev12-checks eco-checks CHECK_VARIANT=flight_rev12 \
  REV12_STEPPING=flight_rev12 ECO_CHECK_START=em_rev12 FLIGHT_SDC_STEM=tgm_rev12_flight
release_checks_em_rev12_spare = $(MAKE) --no-print-directory -j1 -k spare-checks
release_checks_em_rev13 = $(MAKE) --no-print-directory -j1 -k rev13-checks REV13_STEPPING=em_rev13
release_checks_flight_rev13 = $(MAKE) --no-print-directory -j1 -k rev13-checks eco-checks CHECK_VARIANT=flight_rev13 \
  REV13_STEPPING=flight_rev13 ECO_CHECK_START=em_rev13 FLIGHT_SDC_STEM=tgm_rev12_flight

# Revision 1.2's hand-off is held to revision 1.1's abstract
RELEASE_HANDOFF_AFTER_em_rev12 = em_rev11
RELEASE_HANDOFF_AFTER_flight_rev12 = flight_rev11
RELEASE_HANDOFF_AFTER_em_rev12_spare = em_rev11
RELEASE_HANDOFF_AFTER_em_rev13 = em_rev12_spare
RELEASE_HANDOFF_AFTER_flight_rev13 = flight_rev11

HANDOFF_KEY_INPUTS = scripts/handoff.mk $(call tracked,scripts/handoff constraints signoff)

RELEASE_PASSES = $(foreach stepping,$(RELEASE_STEPPINGS), \
  build/signoff/$(RELEASE_NAME_$(stepping)).pass build/checks/$(stepping).pass $(HANDOFF_DIR)/$(stepping).pass)

.PHONY: release-passes
signoff:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) release-passes

release-passes: $(RELEASE_PASSES)

# Revision 1.1 of both steppings, on the engineering model of release 1.0
signoff-rev11:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(filter %rev11.pass %rev11-flight.pass,$(RELEASE_PASSES))

# Revision 1.2 of both steppings
signoff-rev12:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(filter %rev12.pass %rev12-flight.pass,$(RELEASE_PASSES))

# Release 1.3: the spare-cell base, revision 1.3 on it and its flight stepping
signoff-rev13:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) \
	  $(filter %rev12-spare.pass %rev12_spare.pass %rev13.pass %rev13-flight.pass,$(RELEASE_PASSES))

# Feed points
$(RELEASE_KEYS)/power-sources.key: FORCE $(ECO_KEYS)/em.key
	$(call write_key,scripts/power_sources.tcl $(ECO_KEYS)/em.key,)

build/power/sources.pass: $(RELEASE_KEYS)/power-sources.key | $(EM_RESULTS)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory -j1 power-sources POWER_ODB=$(EM_RESULTS)/6_final.odb
	touch $@

# $(call release_stepping,STEPPING)
define release_stepping
$(RELEASE_KEYS)/signoff-$(1).key: FORCE $(ECO_KEYS)/$(1).key build/power/sources.pass $(RELEASE_AFTER_$(1))
	$$(call write_key,$(RELEASE_SOURCES) $(ECO_KEYS)/$(1).key $(RELEASE_EXTRA_$(1)) $(KEY_DIR)/tools.key,$(SIGNOFF_FLAGS))

# Record runs take turns in a fixed order, which is also the order in which the
# steppings are built, so that runs/signoff.csv is written the same way
# every time. A run that failed is redone on the next call.
build/signoff/$(RELEASE_NAME_$(1)).ran: $(RELEASE_KEYS)/signoff-$(1).key | $(ECO_RESULTS)/$(1)/6_final.odb \
    $(if $(and $(SIGNOFF_TURNS),$(RELEASE_BEFORE_$(1))),build/signoff/$(RELEASE_NAME_$(RELEASE_BEFORE_$(1))).ran)
	rm -f $$@ build/signoff/$(RELEASE_NAME_$(1)).pass
	mkdir -p build/signoff
	set -o pipefail; $$(SIGNOFF) run $(RELEASE_CONFIG_$(1)) $(SIGNOFF_FLAGS) --out build/signoff/$(RELEASE_NAME_$(1)) 2>&1 \
	  | tee build/signoff/$(RELEASE_NAME_$(1)).log; echo $$$$? > build/signoff/$(RELEASE_NAME_$(1)).status
	touch $$@

build/signoff/$(RELEASE_NAME_$(1)).pass: build/signoff/$(RELEASE_NAME_$(1)).ran
	@if test "$$$$(cat build/signoff/$(RELEASE_NAME_$(1)).status)" = 0 && \
	    tail -n 1 build/signoff/$(RELEASE_NAME_$(1)).log | grep -q '^SIGNOFF PASS'; then touch $$@; \
	else rm -f $$<; echo "$(RELEASE_NAME_$(1)) is not signed off: see build/signoff/$(RELEASE_NAME_$(1)).log"; exit 1; fi

$(RELEASE_KEYS)/checks-$(1).key: FORCE $(ECO_KEYS)/$(1).key $(RELEASE_AFTER_$(1))
	$$(call write_key,$(CHECK_KEY_INPUTS) $(ECO_KEYS)/$(1).key $(RELEASE_EXTRA_$(1)) $(KEY_DIR)/tools.key,)

build/checks/$(1).pass: $(RELEASE_KEYS)/checks-$(1).key | $(ECO_RESULTS)/$(1)/6_final.odb \
    build/signoff/$(RELEASE_NAME_$(1)).ran
	rm -f $$@
	mkdir -p $$(@D)
	flock $(KEY_DIR)/checks.lock $$(release_checks_$(1))
	touch $$@

$(RELEASE_KEYS)/handoff-$(1).key: FORCE $(ECO_KEYS)/$(1).key build/power/sources.pass
	$$(call write_key,$(HANDOFF_KEY_INPUTS) $(ECO_KEYS)/$(1).key $(KEY_DIR)/tools.key \
	  $(if $(RELEASE_HANDOFF_AFTER_$(1)),$(ECO_KEYS)/$(RELEASE_HANDOFF_AFTER_$(1)).key),)

$(HANDOFF_DIR)/$(1).pass: $(RELEASE_KEYS)/handoff-$(1).key | $(ECO_RESULTS)/$(1)/6_final.odb \
    build/signoff/$(RELEASE_NAME_$(1)).ran $(if $(RELEASE_HANDOFF_AFTER_$(1)),$(HANDOFF_DIR)/$(RELEASE_HANDOFF_AFTER_$(1)).pass)
	rm -rf $$@ $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	$$(MAKE) --no-print-directory -j1 -k handoff-stepping HANDOFF_STEPPING=$(1)
	touch $$@
endef
$(foreach stepping,$(RELEASE_STEPPINGS),$(eval $(call release_stepping,$(stepping))))
