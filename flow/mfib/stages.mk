# mfib from the clock tree on: both corners, the top's own tree, global and detailed routing, GDS

ifeq ($(TOP_STAGE),route)

# setup at the slow corner and hold at the fast one, each with the partition's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_fast.lib

# clock tree: the H stands since placement; the tree builder only makes the top's own trees
export PRE_CTS_TCL = $(MFIB_FLOW)/cts_pre.tcl
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SLEW = 60
export CTS_MAX_SKEW = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MFIB_FLOW)/cts_post.tcl

# Mean insertion delay inside the partition at SS, from the pin to its registers (part-final-2:
# 260 to 280 ps). The top's registers are balanced to the H's arrival at the partition pins plus this.
export PART_INSERTION_SS = 270

# Hold at the partition pins reads worse on extracted wires than on the estimate.
export HOLD_SLACK_MARGIN = 18

# global route
export POST_GLOBAL_ROUTE_TCL = $(MFIB_ROOT)/flow/mfib_part/grt_post.tcl

# final report: M8 and M9 carry no resistance in the platform, so the drop analysis stops without this
export PRE_FINAL_REPORT_TCL = $(MFIB_FLOW)/final_pre.tcl

# GDS: the partition's own layout goes in; the punt memories have no layout
export ADDITIONAL_GDS = $(PART_VIEWS)/../final.gds

endif
