# Power analysis of a routed stepping on the sign-off run's parasitics and workload activity
POWER_ANALYSIS_STEPPING ?= em_rev11
POWER_ANALYSIS_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/tgm/$(POWER_ANALYSIS_STEPPING)
POWER_ANALYSIS_SIGNOFF ?= $(CURDIR)/build/signoff/tgm-rev11
POWER_ANALYSIS_DIR ?= $(CURDIR)/build/power-analysis
POWER_ANALYSIS_THREADS = 4
POWER_ANALYSIS_OPENROAD = openroad -exit -no_splash -no_init -threads $(POWER_ANALYSIS_THREADS)
POWER_ANALYSIS_ENV = ANALYSIS_ODB=$(POWER_ANALYSIS_RESULTS)/6_final.odb \
  ANALYSIS_SDC=$(CURDIR)/constraints/tgm_func.sdc ANALYSIS_OUT=$(POWER_ANALYSIS_DIR)

.PHONY: power-analysis

# The slow corner picks the cells with setup slack to spare and tries them
# at their smallest drive, and the typical corner prices the result on the
# workload, as sign-off does.
power-analysis:
	rm -rf $(POWER_ANALYSIS_DIR)
	mkdir -p $(POWER_ANALYSIS_DIR)
	$(POWER_ANALYSIS_ENV) ANALYSIS_SPEF=$(POWER_ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(POWER_ANALYSIS_OPENROAD) scripts/power_analysis/slack.tcl > $(POWER_ANALYSIS_DIR)/slack.log 2>&1 \
	  || { tail -5 $(POWER_ANALYSIS_DIR)/slack.log; false; }
	grep -q '^POWER_ANALYSIS slack done' $(POWER_ANALYSIS_DIR)/slack.log
	$(POWER_ANALYSIS_ENV) ANALYSIS_SPEF=$(POWER_ANALYSIS_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  ANALYSIS_ACTIVITY=$(POWER_ANALYSIS_SIGNOFF)/activity/activity.tcl \
	  ANALYSIS_DOWNSIZE=$(POWER_ANALYSIS_DIR)/downsize.tsv \
	  $(POWER_ANALYSIS_OPENROAD) scripts/power_analysis/power.tcl > $(POWER_ANALYSIS_DIR)/power.log 2>&1 \
	  || { tail -5 $(POWER_ANALYSIS_DIR)/power.log; false; }
	grep -q '^POWER_ANALYSIS power done' $(POWER_ANALYSIS_DIR)/power.log
	$(PYTHON) scripts/power_analysis/tables.py --out $(POWER_ANALYSIS_DIR) --signoff $(POWER_ANALYSIS_SIGNOFF) \
	  --results $(POWER_ANALYSIS_RESULTS) --root $(CURDIR)

# Power by phase of the frame on the workload simulated again on the final netlist
POWER_PHASES_DIR ?= $(CURDIR)/build/power-phases
POWER_PHASES_BENCH ?= $(CURDIR)/build/rev11/src
POWER_PHASES_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_PHASES_SOURCES = $(POWER_PHASES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_PHASES_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(POWER_PHASES_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(POWER_PHASES_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(POWER_PHASES_DIR)/cells.sv $(POWER_PHASES_DIR)/netlist.v \
  $(POWER_PHASES_BENCH)/tb/tgm_tb_pkg.sv $(POWER_PHASES_BENCH)/tb/tgm_tb.sv $(CURDIR)/scripts/power_analysis/phases.sv

.PHONY: power-phases

# The bench opens its scenario by a relative path, so it runs in the build
# folder with a link to tests/.
# $(call phases_run,NETLIST,DIR,SPEF,ODB) simulates the workload on NETLIST
# and prices each phase on ODB with SPEF, or with the flow's wire estimate
# where SPEF is "estimate".
define phases_run
rm -rf $(2)
mkdir -p $(2)/activity
$(PYTHON) scripts/power_analysis/phases.py --netlist $(1) \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --models $(2)/cells.sv --probed $(2)/netlist.v --pins $(2)/pins.tsv
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --x-initial unique --x-assign unique --cc --main --exe --build -j $(POWER_ANALYSIS_THREADS) \
  --Mdir $(2)/obj --prefix Vphases --top-module phases_top -o phases -CFLAGS -O1 \
  --output-split-cfuncs 1000 $(CURDIR)/scripts/power_analysis/phases.cpp \
  $(subst $(POWER_PHASES_DIR),$(2),$(POWER_PHASES_SOURCES)) \
  > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; false; }
ln -s $(CURDIR)/tests $(2)/tests
cd $(2) && ./obj/phases +verilator+seed+1 +test=workload +period_ns=8.62 \
  +phases_out=$(2)/activity > simulation.log 2>&1 || { tail -5 simulation.log; false; }
grep -q '^BENCH PASS' $(2)/simulation.log
! grep -q '^POWER_PHASES FAIL' $(2)/simulation.log
ANALYSIS_ODB=$(4) ANALYSIS_SDC=$(CURDIR)/constraints/tgm_func.sdc ANALYSIS_SPEF=$(strip $(3)) \
  ANALYSIS_OUT=$(2) ANALYSIS_PINS=$(2)/pins.tsv ANALYSIS_ACTIVITY_DIR=$(2)/activity \
  $(POWER_ANALYSIS_OPENROAD) scripts/power_analysis/phases.tcl > $(2)/power.log 2>&1 \
  || { tail -5 $(2)/power.log; false; }
grep -q '^POWER_PHASES power done' $(2)/power.log
grep -E '^(idle|intake|sweep|merge|run|class)' $(2)/power.log
endef

power-phases: rev11-src
	$(call phases_run,$(POWER_ANALYSIS_RESULTS)/6_final.v,$(POWER_PHASES_DIR), \
	  $(POWER_ANALYSIS_SIGNOFF)/parasitics/typ_1p20V_25C.spef,$(POWER_ANALYSIS_RESULTS)/6_final.odb)

# Power of a placed or clock-tree database of revision 1.2 on the flow's wire
# estimate, to judge it before routing. Before the tree the clock is ideal,
# so the tree's own buffers and wires are not in the figure.
POWER_ESTIMATE_ODB ?= $(REV12_RESULTS)/3_place.odb
POWER_ESTIMATE_DIR ?= $(CURDIR)/build/power-estimate/$(basename $(notdir $(POWER_ESTIMATE_ODB)))

.PHONY: power-estimate

power-estimate: rev11-src
	mkdir -p $(POWER_ESTIMATE_DIR)
	echo 'read_db $(POWER_ESTIMATE_ODB); write_verilog $(POWER_ESTIMATE_DIR).v' | openroad -exit -no_splash -no_init \
	  > $(POWER_ESTIMATE_DIR).netlist.log 2>&1 || { tail -5 $(POWER_ESTIMATE_DIR).netlist.log; false; }
	$(call phases_run,$(POWER_ESTIMATE_DIR).v,$(POWER_ESTIMATE_DIR),estimate,$(POWER_ESTIMATE_ODB))
