# ORFS design configuration of the release 1.3 base
# Revision 1.2's, with the spare cells, the revision field's tie cells held,
# and the tree of the forwarding words balanced
include $(dir $(lastword $(MAKEFILE_LIST)))rev12_config.mk

# Floorplan
# The tie cells of the revision field are held before the flow gives every
# tied pin a tie cell of its own, which would drop the unused one of each pair.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/eco/spare_ties.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/eco/spare_floorplan.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/eco/spare_cells.tcl

# Clock tree
# Revision 1.2's post-tree hook, which runs these steps ahead of repair
export TREE_STEPS_TCL = $(PROJECT_ROOT)/eco/spare_balance.tcl
