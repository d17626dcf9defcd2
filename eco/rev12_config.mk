# ORFS design configuration of revision 1.2
# Release 1.0's configuration, with the clock tree built for the gated design
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Clock tree
# The leaf clusters keep eight sinks, the kit's fanout limit. Only the
# buffer that drives each cluster changes, chosen from the tree trials of
# revision 1.2 (see the revision 1.2 power record). CTS_ARGS takes the place
# of the separate settings, so they are all repeated here.
export CTS_LEAF_BUFFER ?= sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list $(CTS_BUF_LIST) -sink_clustering_buffer $(CTS_LEAF_BUFFER) $(CTS_TRIAL_ARGS)

# SRAM clock nets at full drive after the tree (see the hook)
export POST_CTS_TCL = $(PROJECT_ROOT)/eco/rev12_post_cts.tcl
