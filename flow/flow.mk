# Physical flow of tgm, run by ORFS
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES = 8

# The ORFS recipes pipe the tools through tee, so run them under pipefail to
# keep the tools' exit status.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(FLOW_VARIANT)

.PHONY: synth floorplan place place-report check-floorplan check-floorplan-cases \
  cts grt route final gds route-report layout-picture layout-image signoff-run

# Stages of the base flow
# Each stage runs ORFS's own steps unconditionally (its do- targets) once its
# key has changed, and a stage's key holds the key of the stage before it.
# A flow file is listed with the first stage that reads it. ORFS runs one
# step at a time (-j1), also under a parallel make.
FLOW_KEYS = $(KEY_DIR)/flow/$(FLOW_VARIANT)
FLOW_DESIGN_JSON = $(patsubst $(CURDIR)/%,%,$(or $(DESIGN_JSON),design.json))
FLOW_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_JSON))
FLOW_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_*.lef \
  $(foreach master,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*/$(master)*)
FLOW_SETTINGS = variant=$(FLOW_VARIANT) threads=$(FLOW_CORES) rtl=$(RTL_FILES) sdc=$(FLOW_SDC)

FLOW_STAGES = synth floorplan place cts grt route finish
FLOW_STAGE_INPUTS_synth = $(FLOW_RTL) $(FLOW_DESIGN_JSON) $(wildcard $(FLOW_KIT)) flow/config.mk flow/flow.mk \
  flow/keys.mk flow/post_synth.tcl flow/sdc_check.tcl flow/tgm_flow.sdc constraints/tgm_func.sdc
FLOW_STAGE_INPUTS_floorplan = flow/tracks.tcl flow/routing_layers.tcl flow/set_rc.tcl flow/post_floorplan.tcl \
  flow/check_endpoints.tcl flow/share_ties.tcl flow/scan.tcl flow/plan.tcl flow/pin_order.cfg flow/pins.tcl \
  flow/macro_place.tcl flow/check_macros.tcl flow/keepouts.tcl flow/pdn.tcl flow/check_grid.tcl
FLOW_STAGE_INPUTS_place = flow/post_global_place.tcl flow/post_detail_place.tcl
FLOW_STAGE_INPUTS_cts = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_measure.tcl flow/clock_report.tcl
FLOW_STAGE_INPUTS_grt = flow/post_global_route.tcl
FLOW_STAGE_INPUTS_route = flow/pre_detail_route.tcl
FLOW_STAGE_INPUTS_finish =

# Flow files that no stage reads: reports, pictures and the ECO's constraints
FLOW_NOT_STAGE_INPUTS = flow/place_report.tcl flow/route_report.tcl flow/layout_picture.tcl flow/layout_image.py \
  flow/tgm_flight_flow.sdc
FLOW_UNLISTED = $(filter-out $(foreach stage,$(FLOW_STAGES),$(FLOW_STAGE_INPUTS_$(stage))) $(FLOW_NOT_STAGE_INPUTS), \
  $(call tracked,flow))
ifneq ($(FLOW_UNLISTED),)
  $(error flow files in no stage's inputs: $(FLOW_UNLISTED))
endif

FLOW_STAGE_BEFORE_floorplan = synth
FLOW_STAGE_BEFORE_place = floorplan
FLOW_STAGE_BEFORE_cts = place
FLOW_STAGE_BEFORE_grt = cts
FLOW_STAGE_BEFORE_route = grt
FLOW_STAGE_BEFORE_finish = route

$(FLOW_KEYS)/synth.key: FORCE $(KEY_DIR)/tools.key
	$(call write_key,$(FLOW_STAGE_INPUTS_synth) $(KEY_DIR)/tools.key,$(FLOW_SETTINGS))

# A stage's input list is read when the key is written, so that the files
# that a variant's make file adds after this one count too.
define flow_key
$(FLOW_KEYS)/$(1).key: FORCE $(FLOW_KEYS)/$(FLOW_STAGE_BEFORE_$(1)).key
	$$(call write_key,$$(FLOW_STAGE_INPUTS_$(1)) $(FLOW_KEYS)/$(FLOW_STAGE_BEFORE_$(1)).key,)
endef
$(foreach stage,$(filter-out synth,$(FLOW_STAGES)),$(eval $(call flow_key,$(stage))))

FLOW_STAGE_RESULT_synth = 1_synth.odb
FLOW_STAGE_RESULT_floorplan = 2_floorplan.odb
FLOW_STAGE_RESULT_place = 3_place.odb
FLOW_STAGE_RESULT_cts = 4_cts.odb
FLOW_STAGE_RESULT_grt = 5_1_grt.odb
FLOW_STAGE_RESULT_route = 5_route.odb
FLOW_STAGE_RESULT_finish = 6_final.gds

FLOW_STAGE_STEPS_synth = do-yosys-canonicalize do-yosys do-1_synth
FLOW_STAGE_STEPS_floorplan = do-floorplan
FLOW_STAGE_STEPS_place = do-place
FLOW_STAGE_STEPS_cts = do-cts
FLOW_STAGE_STEPS_grt = do-grt
FLOW_STAGE_STEPS_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FLOW_STAGE_STEPS_finish = do-finish do-gds

# A stage that fails leaves no result, so that the next call redoes it.
define flow_stage
$(FLOW_RESULTS)/$(FLOW_STAGE_RESULT_$(1)): $(FLOW_KEYS)/$(1).key | \
    $(if $(FLOW_STAGE_BEFORE_$(1)),$(FLOW_RESULTS)/$(FLOW_STAGE_RESULT_$(FLOW_STAGE_BEFORE_$(1))))
	rm -f $$@
	$$(ORFS) $(FLOW_STAGE_STEPS_$(1)) || { rm -f $$@; exit 1; }
	test -f $$@

$(1): $(FLOW_RESULTS)/$(FLOW_STAGE_RESULT_$(1))
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# Final report, netlist and the GDS with the SRAMs merged
final gds: finish

# Congestion of the bank channels at global route, as a picture
route-report: grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl RUN_LOG_NAME_STEM=5_route_report \
	  OPENROAD_CMD='$$(OPENROAD_EXE) -gui $$(OPENROAD_ARGS)' QT_QPA_PLATFORM=offscreen

# Whole block and one bank channel from the routed database
layout-picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl RUN_LOG_NAME_STEM=6_layout_picture \
	  OPENROAD_CMD='$$(OPENROAD_EXE) -gui $$(OPENROAD_ARGS)' QT_QPA_PLATFORM=offscreen

layout-image: gds
	klayout -zz -rd gds=$(FLOW_RESULTS)/6_final.gds -rd png=$(FLOW_RESULTS)/6_final.png \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r $(CURDIR)/flow/layout_image.py

# Timing and layout sign-off of the routed block
signoff-run: gds
	$(SIGNOFF) run $(CONFIG) --only timing,layout --out build/signoff-layout

# Timing and congestion at global placement
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  OPENROAD_CMD='$$(OPENROAD_EXE) -gui $$(OPENROAD_ARGS)' QT_QPA_PLATFORM=offscreen

# Floorplan and scan targets on the placed database
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Each case holds one fault, and the check must reject it.
FLOORPLAN_CASES = pin_order_port_moved top_layer_above_metal5

check-floorplan-cases: place
	@for name in $(FLOORPLAN_CASES); do \
	  case_file=$$(ls $(CURDIR)/tests/cases/floorplan_$$name.*); \
	  case "$$case_file" in \
	    *.cfg) arguments="PIN_ORDER_FILE=$$case_file" ;; \
	    *.mk) arguments="DESIGN_CONFIG=$$case_file" ;; \
	  esac; \
	  if $(ORFS) run $$arguments RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	       RUN_LOG_NAME_STEM=check_floorplan_$$name > $(FLOW_WORK)/check_floorplan_$$name.log 2>&1; then \
	    echo "check_floorplan accepted the faulty case $$name"; exit 1; \
	  fi; \
	  grep -h "^FLOORPLAN FAIL" $(FLOW_WORK)/check_floorplan_$$name.log | head -3; \
	  grep -q "^FLOORPLAN FAIL" $(FLOW_WORK)/check_floorplan_$$name.log || \
	    { echo "check_floorplan did not run on the case $$name"; exit 1; }; \
	done
