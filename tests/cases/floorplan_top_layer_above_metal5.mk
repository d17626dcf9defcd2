# Faulty flow settings for the floorplan check: signals allowed on TopMetal1
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
export MAX_ROUTING_LAYER = TopMetal1
