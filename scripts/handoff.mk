# Hand-off views of each stepping for chip integration, and their read-back checks
HANDOFF_STEPPINGS ?= em flight em_rev11 flight_rev11 em_rev12 flight_rev12 em_rev12_spare em_rev13 flight_rev13
HANDOFF_VARIANT_em ?= em
HANDOFF_VARIANT_flight ?= flight
HANDOFF_CONFIG_em ?= signoff/tgm.toml
HANDOFF_CONFIG_flight ?= signoff/tgm_flight.toml
HANDOFF_VARIANT_em_rev11 ?= em_rev11
HANDOFF_VARIANT_flight_rev11 ?= flight_rev11
HANDOFF_CONFIG_em_rev11 ?= signoff/tgm_rev11.toml
HANDOFF_CONFIG_flight_rev11 ?= signoff/tgm_rev11_flight.toml
HANDOFF_VARIANT_em_rev12 ?= em_rev12
HANDOFF_VARIANT_flight_rev12 ?= flight_rev12
HANDOFF_CONFIG_em_rev12 ?= signoff/tgm_rev12.toml
HANDOFF_CONFIG_flight_rev12 ?= signoff/tgm_rev12_flight.toml
HANDOFF_VARIANT_em_rev12_spare ?= em_rev12_spare
HANDOFF_VARIANT_em_rev13 ?= em_rev13
HANDOFF_VARIANT_flight_rev13 ?= flight_rev13
HANDOFF_CONFIG_em_rev12_spare ?= signoff/tgm_rev12_spare.toml
HANDOFF_CONFIG_em_rev13 ?= signoff/tgm_rev13.toml
HANDOFF_CONFIG_flight_rev13 ?= signoff/tgm_rev13_flight.toml

# Revision 1.2 must drop into the chip in place of revision 1.1, so its
# abstract must have the same outline and pins.
HANDOFF_SAME_AS_em_rev12 = em_rev11
HANDOFF_SAME_AS_flight_rev12 = flight_rev11
# So must the release 1.3 base and revision 1.3 on it.
HANDOFF_SAME_AS_em_rev12_spare = em_rev11
HANDOFF_SAME_AS_em_rev13 = em_rev12_spare
HANDOFF_SAME_AS_flight_rev13 = flight_rev11
# Revision 1.2's gated tree moves the registers' clock arrivals apart from
# one corner to the next, and no register of em_rev12 stands off every
# corner's reference within the SDC tolerance (2.2 ps at best), so its
# steppings get an SDC for each mode and corner, as the project's SDC
# gives it there, in place of one joined SDC a mode. The release 1.3
# steppings have a gated tree of the same kind.
HANDOFF_SDC_PER_CORNER_em_rev12 = 1
HANDOFF_SDC_PER_CORNER_flight_rev12 = 1
HANDOFF_SDC_PER_CORNER_em_rev12_spare = 1
HANDOFF_SDC_PER_CORNER_em_rev13 = 1
HANDOFF_SDC_PER_CORNER_flight_rev13 = 1
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/tgm
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= 2

HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The SDC is written at every corner and checked against each.
HANDOFF_SDC_CORNERS = $(HANDOFF_CORNERS)
# A model arc may stand a quarter of the hold uncertainty from the block's
# own timing, and the written SDC 1 ps from the project's.
HANDOFF_MODEL_TOLERANCE_PS = 10
HANDOFF_SDC_TOLERANCE_PS = 1

# Kit views
# The kit's fast SRAM views are at -55 C and go with the standard cells' -40 C.
HANDOFF_TOP_LAYER = TopMetal1
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
HANDOFF_MACROS = $(shell $(PYTHON) scripts/handoff/config.py $(HANDOFF_CONFIG_em) macros)
handoff_liberty = $(HANDOFF_CELL_LIB)_$(1).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM_LIB)/$(macro)_$(HANDOFF_SRAM_CORNER_$(1)).lib)

HANDOFF_OPENROAD = openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -exit -no_splash -no_init -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-check handoff-check-cases handoff-stepping handoff-stepping-check \
  handoff-stepping-cases handoff-abstract-match-cases

# Each stepping's views are keyed on its database and the scripts (see the
# release steps in the Makefile). A stepping whose check fails keeps its
# views, and the next stepping is still built; the target fails at the end.
handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),$(HANDOFF_DIR)/$(stepping).pass)

# The checks run as part of handoff, which must come first so that two
# sessions never build one stepping at once.
handoff-check: handoff
	@for stepping in $(HANDOFF_STEPPINGS); do \
	  $(MAKE) --no-print-directory -j1 handoff-stepping-check HANDOFF_STEPPING=$$stepping || exit 1; \
	done

# Each case plants one fault, and its check must reject it.
HANDOFF_CASE_STEPPING ?= $(firstword $(HANDOFF_STEPPINGS))

handoff-check-cases: handoff
	@$(MAKE) --no-print-directory -j1 handoff-stepping-cases HANDOFF_STEPPING=$(HANDOFF_CASE_STEPPING)
	@$(MAKE) --no-print-directory -j1 handoff-abstract-match-cases HANDOFF_STEPPING=em_rev12

ifdef HANDOFF_STEPPING

STEPPING_CONFIG = $(HANDOFF_CONFIG_$(HANDOFF_STEPPING))
STEPPING_VARIANT = $(HANDOFF_VARIANT_$(HANDOFF_STEPPING))
STEPPING_RESULTS = $(HANDOFF_RESULTS)/$(STEPPING_VARIANT)
STEPPING_DIR = $(HANDOFF_DIR)/$(HANDOFF_STEPPING)
STEPPING_WORK = $(HANDOFF_DIR)/work/$(HANDOFF_STEPPING)
STEPPING_ODB = $(STEPPING_RESULTS)/6_final.odb

ifeq ($(and $(STEPPING_CONFIG),$(STEPPING_VARIANT)),)
  $(error stepping $(HANDOFF_STEPPING): set HANDOFF_CONFIG_$(HANDOFF_STEPPING) and HANDOFF_VARIANT_$(HANDOFF_STEPPING))
endif

STEPPING_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(STEPPING_DIR)/tgm_$(corner).spef)
STEPPING_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(STEPPING_DIR)/tgm_$(corner).lib)
STEPPING_PER_CORNER = $(HANDOFF_SDC_PER_CORNER_$(HANDOFF_STEPPING))
STEPPING_SDCS = $(foreach mode,$(HANDOFF_MODES),$(if $(STEPPING_PER_CORNER), \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(STEPPING_DIR)/tgm_$(mode)_$(corner).sdc),$(STEPPING_DIR)/tgm_$(mode).sdc))
# $(call stepping_sdc,MODE,CORNER) is the hand-off SDC of the mode at the corner
stepping_sdc = $(STEPPING_DIR)/tgm_$(1)$(if $(STEPPING_PER_CORNER),_$(2)).sdc
STEPPING_VIEWS = $(STEPPING_DIR)/tgm.gds $(STEPPING_DIR)/tgm.lef $(STEPPING_DIR)/tgm.v \
  $(STEPPING_DIR)/tgm_pwr.v $(STEPPING_SPEFS) $(STEPPING_LIBS) $(STEPPING_SDCS)
STEPPING_CHECKS = $(STEPPING_WORK)/abstract.pass $(STEPPING_WORK)/power_netlist.pass \
  $(foreach corner,$(HANDOFF_CORNERS),$(STEPPING_WORK)/model_$(corner).pass) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(STEPPING_WORK)/sdc_$(mode)_$(corner).pass)) \
  $(if $(STEPPING_SAME_AS),$(STEPPING_WORK)/abstract_match.pass)
STEPPING_SAME_AS = $(HANDOFF_SAME_AS_$(HANDOFF_STEPPING))

handoff-stepping: $(STEPPING_DIR)/README.txt

handoff-stepping-check: $(STEPPING_CHECKS)
	@cat $^

# $(call handoff_check,NAME,LOG,COMMAND) runs one read-back check into its
# log, shows its own lines, and fails unless it ends with NAME PASS.
define handoff_check
mkdir -p $(STEPPING_WORK); \
$(3) > $(2) 2>&1; status=$$?; \
grep -a '^$(1)' $(2); \
if [ $$status -ne 0 ] || ! grep -qa '^$(1) PASS' $(2); then \
  echo "$(1) FAIL: see $(2)"; exit 1; \
fi
endef

# Layout, abstract and netlists
$(STEPPING_DIR)/tgm.gds: $(STEPPING_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(STEPPING_DIR)/tgm.lef $(STEPPING_DIR)/tgm.v $(STEPPING_DIR)/tgm_pwr.v &: $(STEPPING_ODB) scripts/handoff/views.tcl
	mkdir -p $(STEPPING_DIR) $(STEPPING_WORK)
	HANDOFF_ODB=$(STEPPING_ODB) HANDOFF_OUT=$(STEPPING_DIR) HANDOFF_TOP_LAYER=$(HANDOFF_TOP_LAYER) \
	  $(HANDOFF_OPENROAD) scripts/handoff/views.tcl > $(STEPPING_WORK)/views.log 2>&1 \
	  || { tail -n 20 $(STEPPING_WORK)/views.log; exit 1; }

# Parasitics from the sign-off extraction
# The one extraction gives every corner, so its SPEFs are made together. A
# configuration without a variant entry names its database itself, so the
# report must show that the run read this stepping's database.
STEPPING_EXTRACTED = $(foreach corner,$(HANDOFF_CORNERS),$(STEPPING_WORK)/signoff/parasitics/$(corner).spef)

$(STEPPING_EXTRACTED) &: $(STEPPING_ODB) $(STEPPING_CONFIG)
	mkdir -p $(STEPPING_WORK)
	defines="-D results=$(HANDOFF_RESULTS)"; \
	if $(PYTHON) scripts/handoff/config.py $(STEPPING_CONFIG) var variant; then \
	  defines="$$defines -D variant=$(STEPPING_VARIANT)"; fi; \
	$(SIGNOFF) run $(STEPPING_CONFIG) $$defines --only parasitics --out $(STEPPING_WORK)/signoff \
	  > $(STEPPING_WORK)/parasitics.log 2>&1 || { cat $(STEPPING_WORK)/parasitics.log; exit 1; }
	grep -q '^PASS  *parasitics' $(STEPPING_WORK)/parasitics.log || { cat $(STEPPING_WORK)/parasitics.log; exit 1; }
	$(PYTHON) scripts/handoff/config.py $(STEPPING_WORK)/signoff/report.json read $(STEPPING_ODB)

$(STEPPING_DIR)/tgm_%.spef: $(STEPPING_WORK)/signoff/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# Constraints
# Each mode is written at each corner in a session of its own, with that
# corner's reference registers, and the corners are then joined into one SDC
# whose budgets count from one common register per clock.
$(STEPPING_WORK)/written_%.sdc $(STEPPING_WORK)/written_%.arrivals &: $(STEPPING_ODB) $(STEPPING_SPEFS) \
    $(wildcard constraints/*.sdc) $(STEPPING_CONFIG) scripts/handoff/constraints.tcl
	mkdir -p $(STEPPING_WORK)
	sdc_files=$$($(PYTHON) scripts/handoff/config.py $(STEPPING_CONFIG) mode $(call handoff_sdc_mode,$*)) || exit 1; \
	HANDOFF_ODB=$(STEPPING_ODB) HANDOFF_PROJECT_SDC="$$sdc_files" \
	  HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_sdc_corner,$*))" \
	  HANDOFF_SPEF=$(STEPPING_DIR)/tgm_$(call handoff_sdc_corner,$*).spef \
	  HANDOFF_OUT=$(STEPPING_WORK)/written_$*.sdc HANDOFF_ARRIVALS=$(STEPPING_WORK)/written_$*.arrivals \
	  $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl > $(STEPPING_WORK)/written_$*.log 2>&1 \
	  || { rm -f $(STEPPING_WORK)/written_$*.sdc; tail -n 20 $(STEPPING_WORK)/written_$*.log; exit 1; }

ifeq ($(STEPPING_PER_CORNER),)
$(STEPPING_DIR)/tgm_%.sdc: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(STEPPING_WORK)/written_%_$(corner).sdc) \
    scripts/handoff/reference.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff/reference.py $@ \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner):$(STEPPING_WORK)/written_$*_$(corner).sdc:$(STEPPING_WORK)/written_$*_$(corner).arrivals) \
	  > $(STEPPING_WORK)/sdc_$*.log 2>&1 || { rm -f $@; cat $(STEPPING_WORK)/sdc_$*.log; exit 1; }
else
# One mode at one corner: the SDC written there, port budgets counted from
# that corner's reference registers
$(STEPPING_DIR)/tgm_%.sdc: $(STEPPING_WORK)/written_%.sdc
	mkdir -p $(@D)
	{ echo "# Constraints of mode $(call handoff_sdc_mode,$*) at $(call handoff_sdc_corner,$*) only. Port budgets count"; \
	  echo "# from the register nearest the mean clock arrival at this corner."; cat $<; } > $@
endif

# Timing models, one corner a session
$(STEPPING_DIR)/tgm_%.lib: $(STEPPING_ODB) $(STEPPING_DIR)/tgm_%.spef $(call stepping_sdc,func,%) \
    scripts/handoff/timing_model.tcl scripts/handoff/sdc_commands.tcl
	HANDOFF_ODB=$(STEPPING_ODB) HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(call handoff_liberty,$*)" \
	  HANDOFF_SPEF=$(STEPPING_DIR)/tgm_$*.spef HANDOFF_SDC=$(call stepping_sdc,func,$*) \
	  HANDOFF_MODEL_SDC=$(STEPPING_WORK)/model_$*.sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(STEPPING_WORK)/lib_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(STEPPING_WORK)/lib_$*.log; exit 1; }

# File list
$(STEPPING_DIR)/README.txt: $(STEPPING_VIEWS) $(STEPPING_CHECKS)
	@{ echo "tgm hand-off views, stepping $(HANDOFF_STEPPING)"; \
	  echo "Written by make handoff (scripts/handoff.mk) from commit $$(git rev-parse --short HEAD)."; \
	  if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	    echo "The work tree had changes to tracked files that are not in that commit."; fi; \
	  echo "Routed database: flow variant $(STEPPING_VARIANT). Sign-off configuration: $(STEPPING_CONFIG)."; \
	  echo; \
	  echo "tgm.gds                    routed layout with the SRAM layouts merged in"; \
	  echo "tgm.lef                    abstract: outline, pins, supply pins on $(HANDOFF_TOP_LAYER), Metal1 to $(HANDOFF_TOP_LAYER) blocked"; \
	  echo "tgm.v                      netlist without supplies and filler cells, for timing and simulation"; \
	  echo "tgm_pwr.v                  netlist of every instance with its supply pins"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    printf "%-26s %s\n" tgm_$$corner.spef "parasitics of the sign-off extraction at $$corner"; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    printf "%-26s %s\n" tgm_$$corner.lib "timing model at $$corner (functional mode, no OCV derates)"; done; \
	  if [ -n "$(STEPPING_PER_CORNER)" ]; then \
	    for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_SDC_CORNERS); do \
	      printf "%-34s %s\n" tgm_$${mode}_$$corner.sdc "constraints of the $$mode mode at $$corner, propagated clocks"; done; done; \
	  else \
	    for mode in $(HANDOFF_MODES); do \
	      printf "%-26s %s\n" tgm_$$mode.sdc "constraints of the $$mode mode, propagated clocks"; done; \
	  fi; \
	  echo; \
	  echo "The timing models carry VDD and VSS as pins without arcs. Their setup and hold arcs are"; \
	  echo "single values for an ideal input transition. The arcs of rst_core_n and rst_apb_n count"; \
	  echo "from the clock pins, while the block bounds each reset to one period from its pin alone."; \
	  if [ -n "$(STEPPING_PER_CORNER)" ]; then \
	    echo "Each SDC holds one corner. Its port budgets count from the register nearest the mean"; \
	    echo "clock arrival of clk_core and clk_apb at that corner, as in the block's own SDC, since"; \
	    echo "no one register stands off every corner's within 1 ps in this stepping's clock tree."; \
	  else \
	    echo "Port budgets in the SDC count from one reference register each for clk_core and clk_apb,"; \
	    echo "moved by that register's standoff from the mean clock arrival (its header gives both)."; \
	    echo "They give the block's own port timing at $(HANDOFF_SDC_CORNERS)."; \
	  fi; \
	  echo; \
	  echo "Read-back checks:"; \
	  cat $(STEPPING_CHECKS); } > $@
	@echo "Hand-off views of the stepping $(HANDOFF_STEPPING) are in $(STEPPING_DIR)"

# Read-back checks
$(STEPPING_WORK)/abstract_match.pass: $(STEPPING_DIR)/tgm.lef scripts/handoff/compare_abstracts.py
	@$(call handoff_check,ABSTRACT_MATCH,$(STEPPING_WORK)/abstract_match.log, \
	  $(PYTHON) scripts/handoff/compare_abstracts.py $(HANDOFF_DIR)/$(STEPPING_SAME_AS)/tgm.lef $(STEPPING_DIR)/tgm.lef)
	@grep -a '^ABSTRACT_MATCH' $(STEPPING_WORK)/abstract_match.log | sed 's|$$| (against $(STEPPING_SAME_AS))|' > $@

$(STEPPING_WORK)/abstract.pass: $(STEPPING_DIR)/tgm.lef $(STEPPING_DIR)/tgm.gds $(STEPPING_ODB) \
    scripts/handoff/check_abstract.tcl scripts/handoff/gds_outline.py
	@$(call handoff_check,ABSTRACT,$(STEPPING_WORK)/abstract.log, \
	  HANDOFF_LEF=$(STEPPING_DIR)/tgm.lef HANDOFF_GDS=$(STEPPING_DIR)/tgm.gds HANDOFF_ODB=$(STEPPING_ODB) \
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_TOP_LAYER=$(HANDOFF_TOP_LAYER) HANDOFF_PYTHON=$(HANDOFF_PYTHON) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_abstract.tcl)
	@grep -a '^ABSTRACT' $(STEPPING_WORK)/abstract.log > $@

# Netlist with supplies against the supply pins of the routed database
STEPPING_SUPPLIES = $(STEPPING_WORK)/supplies.txt

$(STEPPING_SUPPLIES): $(STEPPING_ODB) scripts/handoff/power_pins.tcl
	mkdir -p $(STEPPING_WORK)
	HANDOFF_ODB=$(STEPPING_ODB) HANDOFF_SUPPLIES=$@ $(HANDOFF_OPENROAD) scripts/handoff/power_pins.tcl \
	  > $(STEPPING_WORK)/power_pins.log 2>&1 || { rm -f $@; tail -n 20 $(STEPPING_WORK)/power_pins.log; exit 1; }

handoff_power_check = $(HANDOFF_PYTHON) scripts/handoff/check_power_netlist.py $(1) $(STEPPING_SUPPLIES) $(HANDOFF_MACROS)

$(STEPPING_WORK)/power_netlist.pass: $(STEPPING_DIR)/tgm_pwr.v $(STEPPING_SUPPLIES) scripts/handoff/check_power_netlist.py
	@$(call handoff_check,POWER_NETLIST,$(STEPPING_WORK)/power_netlist.log, \
	  $(call handoff_power_check,$(STEPPING_DIR)/tgm_pwr.v))
	@grep -a '^POWER_NETLIST' $(STEPPING_WORK)/power_netlist.log > $@

# The model side writes its slacks, the block side compares.
handoff_model_check = HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(call handoff_liberty,$(1))" \
  HANDOFF_MODEL=$(STEPPING_DIR)/tgm_$(1).lib HANDOFF_NETLIST=$(STEPPING_DIR)/tgm.v \
  HANDOFF_SPEF=$(STEPPING_DIR)/tgm_$(1).spef HANDOFF_SDC=$(call stepping_sdc,func,$(1)) \
  HANDOFF_TABLE=$(2).txt HANDOFF_MODEL_TOLERANCE_PS=$(HANDOFF_MODEL_TOLERANCE_PS) $(3) \
  sh -c 'HANDOFF_SIDE=model $(HANDOFF_STA) scripts/handoff/check_timing_model.tcl && \
         HANDOFF_SIDE=block $(HANDOFF_STA) scripts/handoff/check_timing_model.tcl'

$(STEPPING_WORK)/model_%.pass: $(STEPPING_DIR)/tgm_%.lib $(STEPPING_DIR)/tgm.v $(STEPPING_DIR)/tgm_%.spef \
    $(call stepping_sdc,func,%) scripts/handoff/check_timing_model.tcl
	@$(call handoff_check,TIMING_MODEL,$(STEPPING_WORK)/model_$*.log, \
	  $(call handoff_model_check,$*,$(STEPPING_WORK)/model_$*))
	@grep -a '^TIMING_MODEL' $(STEPPING_WORK)/model_$*.log > $@

# The project side reads the project's SDC, the written side compares.
handoff_sdc_mode = $(word 1,$(subst _, ,$(1)))
handoff_sdc_corner = $(patsubst $(call handoff_sdc_mode,$(1))_%,%,$(1))
handoff_sdc_check = HANDOFF_MODE=$(call handoff_sdc_mode,$(1)) HANDOFF_CORNER=$(call handoff_sdc_corner,$(1)) \
  HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_sdc_corner,$(1)))" \
  HANDOFF_ODB=$(STEPPING_ODB) HANDOFF_NETLIST=$(STEPPING_DIR)/tgm.v \
  HANDOFF_SPEF=$(STEPPING_DIR)/tgm_$(call handoff_sdc_corner,$(1)).spef \
  HANDOFF_SDC=$(call stepping_sdc,$(call handoff_sdc_mode,$(1)),$(call handoff_sdc_corner,$(1))) \
  HANDOFF_SLACKS=$(STEPPING_WORK)/sdc_$(1).txt HANDOFF_SDC_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS)

$(STEPPING_WORK)/sdc_%.pass: $(STEPPING_DIR)/tgm.v $(STEPPING_SDCS) $(STEPPING_SPEFS) \
    scripts/handoff/check_constraints.tcl
	@$(call handoff_check,CONSTRAINTS,$(STEPPING_WORK)/sdc_$*.log, \
	  sdc_files=$$($(PYTHON) scripts/handoff/config.py $(STEPPING_CONFIG) mode $(call handoff_sdc_mode,$*)) && \
	  $(call handoff_sdc_check,$*) HANDOFF_PROJECT_SDC="$$sdc_files" sh -c \
	  'HANDOFF_SIDE=project $(HANDOFF_OPENROAD) scripts/handoff/check_constraints.tcl && \
	   HANDOFF_SIDE=written $(HANDOFF_STA) scripts/handoff/check_constraints.tcl')
	@grep -a '^CONSTRAINTS' $(STEPPING_WORK)/sdc_$*.log > $@

# Cases
# $(call handoff_case,NAME,CASE,COMMAND,PATTERN) passes only where the check
# rejects the case and its log shows the planted fault.
define handoff_case
mkdir -p $(STEPPING_WORK)/cases; \
if $(strip $(3)) > $(STEPPING_WORK)/cases/$(2).log 2>&1; then \
  echo "$(1) accepted the faulty case $(2)"; exit 1; \
fi; \
grep -am1 '^$(1) FAIL' $(STEPPING_WORK)/cases/$(2).log || { echo "$(1) gave no verdict on the case $(2)"; exit 1; }; \
grep -qaE '$(strip $(4))' $(STEPPING_WORK)/cases/$(2).log || { echo "$(1) rejected the case $(2) for another reason"; exit 1; }
endef

# A pin of revision 1.2's abstract moved by 3.78 um
handoff-abstract-match-cases: $(STEPPING_WORK)/abstract_match.pass
	@mkdir -p $(STEPPING_WORK)/cases && sed -f tests/cases/handoff_abstract_match_pin_moved.sed \
	  $(STEPPING_DIR)/tgm.lef > $(STEPPING_WORK)/cases/tgm_pin_moved.lef
	@$(call handoff_case,ABSTRACT_MATCH,handoff_abstract_match_pin_moved, \
	  $(PYTHON) scripts/handoff/compare_abstracts.py $(HANDOFF_DIR)/$(STEPPING_SAME_AS)/tgm.lef \
	    $(STEPPING_WORK)/cases/tgm_pin_moved.lef, \
	  ^ABSTRACT_MATCH: apb_irq: direction, use or shapes differ)

handoff-stepping-cases: $(STEPPING_WORK)/abstract.pass $(STEPPING_WORK)/power_netlist.pass \
    $(STEPPING_WORK)/model_fast_1p32V_m40C.pass \
    $(STEPPING_WORK)/sdc_func_slow_1p08V_125C.pass
	@$(call handoff_case,ABSTRACT,handoff_abstract_pin_moved, \
	  HANDOFF_FAULT=tests/cases/handoff_abstract_pin_moved.tcl HANDOFF_CASE_WORK=$(STEPPING_WORK)/cases \
	  HANDOFF_LEF=$(STEPPING_DIR)/tgm.lef HANDOFF_GDS=$(STEPPING_DIR)/tgm.gds HANDOFF_ODB=$(STEPPING_ODB) \
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_TOP_LAYER=$(HANDOFF_TOP_LAYER) HANDOFF_PYTHON=$(HANDOFF_PYTHON) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_abstract.tcl, \
	  ^ABSTRACT: pt_valid: abstract shapes)
	@mkdir -p $(STEPPING_WORK)/cases && sed -f tests/cases/handoff_power_netlist_vddarray_on_vss.sed \
	  $(STEPPING_DIR)/tgm_pwr.v > $(STEPPING_WORK)/cases/tgm_pwr_vddarray_on_vss.v
	@$(call handoff_case,POWER_NETLIST,handoff_power_netlist_vddarray_on_vss, \
	  $(call handoff_power_check,$(STEPPING_WORK)/cases/tgm_pwr_vddarray_on_vss.v), \
	  ^POWER_NETLIST: .* pin VDDARRAY! on VSS in the netlist)
	@$(call handoff_case,TIMING_MODEL,handoff_timing_model_wrong_corner, \
	  $(call handoff_model_check,fast_1p32V_m40C,$(STEPPING_WORK)/cases/model_wrong_corner, \
	    HANDOFF_FAULT=tests/cases/handoff_timing_model_wrong_corner.tcl), \
	  ^TIMING_MODEL fast_1p32V_m40C: .* ps apart)
	@$(call handoff_case,CONSTRAINTS,handoff_constraints_no_reference, \
	  $(call handoff_sdc_check,func_slow_1p08V_125C) HANDOFF_FAULT=tests/cases/handoff_constraints_no_reference.tcl \
	  HANDOFF_CASE_WORK=$(STEPPING_WORK)/cases HANDOFF_SIDE=written \
	  $(HANDOFF_STA) scripts/handoff/check_constraints.tcl, \
	  ^CONSTRAINTS func slow_1p08V_125C worst hold slack: .* apart)
	@$(call handoff_case,CONSTRAINTS,handoff_constraints_output_standoff, \
	  $(call handoff_sdc_check,func_slow_1p08V_125C) HANDOFF_FAULT=tests/cases/handoff_constraints_output_standoff.tcl \
	  HANDOFF_CASE_WORK=$(STEPPING_WORK)/cases HANDOFF_SIDE=written \
	  $(HANDOFF_STA) scripts/handoff/check_constraints.tcl, \
	  ^CONSTRAINTS func slow_1p08V_125C (map_rsp|map_req_ready|pt_ready|scan_out).* slack: .* apart$$)

endif
