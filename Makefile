# Terrain goodness map builder: build, flow and sign-off entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tgm.toml

.PHONY: test ci-signoff vectors-check bench lint early power-sources signoff signoff-rev11 clean

test: vectors-check ci-signoff rev11-bench place check-floorplan check-floorplan-cases early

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

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk
include eco/rev11.mk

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

# Release 1.0 and revision 1.1 from the RTL: the base flow to GDS, the
# closure round on the sign-off extraction (em), its sign-off run and own
# checks, the flight ECO on em with its run and checks, then revision 1.1 as
# an ECO on em and the same flight ECO on that, and the hand-off views of all
# four steppings. A miss anywhere fails the target, but every later step
# still runs.
FLIGHT_CONFIG := signoff/tgm_flight.toml
EM_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/em

signoff:
	$(MAKE) gds
	$(MAKE) em
	$(MAKE) power-sources POWER_ODB=$(EM_RESULTS)/6_final.odb
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record --out build/signoff/tgm || status=1; \
	$(MAKE) -k checks CHECK_VARIANT=em || status=1; \
	$(MAKE) flight || status=1; \
	$(SIGNOFF) run $(FLIGHT_CONFIG) --record --out build/signoff/tgm-flight || status=1; \
	$(MAKE) -k checks CHECK_VARIANT=flight || status=1; \
	$(MAKE) signoff-rev11 || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Revision 1.1 of both steppings, on the engineering model of release 1.0
signoff-rev11:
	status=0; \
	$(MAKE) rev11-src rev11-synth em-rev11 || status=1; \
	$(SIGNOFF) run $(REV11_CONFIG) --record --out build/signoff/tgm-rev11 || status=1; \
	$(MAKE) -k rev11-checks REV11_STEPPING=em_rev11 || status=1; \
	$(MAKE) flight-rev11 || status=1; \
	$(SIGNOFF) run $(REV11_FLIGHT_CONFIG) --record --out build/signoff/tgm-rev11-flight || status=1; \
	$(MAKE) -k rev11-checks REV11_STEPPING=flight_rev11 || status=1; \
	exit $$status
