# Jet builder top level, release 1.3 base: the 1.2 GHz grade with spare cell groups

include $(dir $(lastword $(MAKEFILE_LIST)))config_1g2.mk

# Spare groups go in after the first placement step, ahead of the scan segments
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/spares.tcl
