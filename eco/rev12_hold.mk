# Revision 1.2: hold between the clocks in the shift mode, and reset timing,
# as two rounds on the closed em_rev12_3

REV12_HOLD_EDIT = $(CURDIR)/eco/rev12_hold_edit.tcl

# Shift mode
# A capture can pulse both clocks, and clk_core reaches its registers about
# 0.4 ns after clk_apb at the fast corner, so the crossings into clk_core
# need delay. A round with the shift constraints repairs them.
# The hold repair is an edit, and the round leaves slew repair out
# (eco/rev12_hold_edit.tcl).
$(ECO_KEYS)/em_rev12_4.key: FORCE $(ECO_KEYS)/em_rev12_3.key
	$(call write_key,$(ECO_KEY_INPUTS) eco/rev12_hold.mk eco/rev12_hold_edit.tcl \
	  constraints/tgm_rev12_shift.sdc $(ECO_KEYS)/em_rev12_3.key,)

$(ECO_RESULTS)/em_rev12_4/6_final.odb: $(ECO_KEYS)/em_rev12_4.key | $(ECO_RESULTS)/em_rev12_3/6_final.odb
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_rev12_3 ECO_TARGET=em_rev12_4 \
	  ECO_SDC=$(CURDIR)/constraints/tgm_rev12_shift.sdc ECO_EDIT_TCL=$(REV12_HOLD_EDIT) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.03

# Reset timing
# The release into each reset synchronizer may not be taken at a clock edge
# ahead of it, so its removal check needs delay as long as the clock
# latency. A round with the functional constraints of revision 1.2 repairs
# it. Both rounds keep 30 ps of hold margin, which covers the flight
# stepping's 20 ps of extra hold uncertainty.
$(ECO_KEYS)/em_rev12.key: FORCE $(ECO_KEYS)/em_rev12_4.key
	$(call write_key,$(ECO_KEY_INPUTS) eco/rev12_hold.mk eco/rev12_hold_edit.tcl \
	  constraints/tgm_rev12_func.sdc $(ECO_KEYS)/em_rev12_4.key,)

$(ECO_RESULTS)/em_rev12/6_final.odb: $(ECO_KEYS)/em_rev12.key | $(ECO_RESULTS)/em_rev12_4/6_final.odb
	$(MAKE) --no-print-directory -j1 eco-round ECO_START=em_rev12_4 ECO_TARGET=em_rev12 ECO_SDC=$(EM_SDC) \
	  TGM_FUNC_SDC=$(CURDIR)/constraints/tgm_rev12_func.sdc ECO_EDIT_TCL=$(REV12_HOLD_EDIT) \
	  ECO_SLEW_MARGIN=35 ECO_HOLD_MARGIN=0.03
