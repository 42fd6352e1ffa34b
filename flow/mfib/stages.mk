# mfib from the clock tree on: both corners, the top's own tree, global and detailed routing, GDS

ifeq ($(TOP_STAGE),route)

# setup at the slow corner and hold at the fast one, each with the partition's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_fast.lib

# clock tree: the H stands since placement. The top's registers get a tree for each region, built
# in PRE_CTS_TCL, and the flow's own call of the tree builder makes the ring clock's.
export PRE_CTS_TCL = $(MFIB_FLOW)/cts_pre.tcl
export CTS_BUFFERS = $(KIT_CLOCK_TREE_BUFFERS)
export CTS_MAX_SLEW = 60
export CTS_MAX_SKEW = 30
# tree buffers further than this (um, x plus y) from the middle of their loads are moved there
export CTS_RECENTRE = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MFIB_FLOW)/cts_post.tcl

# Region drivers are small, so that they legalize among a band's own cells. The delay chains take a
# buffer that keeps the H's and the partition's delay ratio from SS to FF, since a BUFx2 chain left
# the trunks 37 ps early at FF in top-cts-4.
export CTS_REGION_BUFFER = $(KIT_CLOCK_REGION_BUFFER)
export CTS_DELAY_BUFFER = $(KIT_CLOCK_DELAY_BUFFER)

# Mean insertion delay inside the partition, from its pin to its registers (part-final-4). The top's
# registers are balanced at SS to the H's arrival at the partition pins plus this.
export PART_INSERTION_SS = 252.7
export PART_INSERTION_FF = 170.0

# Regions clocked apart from the partitions' registers (ps at SS). The key inputs may change at the
# mean clock arrival, and the 5% derates part the early reference from the late capture by about
# 60 ps at FF, which took 3,099 hold buffers in the west column (top-cts-18). The key registers are
# clocked early instead, within the 85 ps before its mean at which the partition takes its keys.
export CTS_REGION_OFFSET = west -75
# x of the west column's driver in the middle gap's west stop, from the partitions' west edge (um)
export CTS_WEST_DRIVER_X = 20

# Hold at the partition pins reads worse on extracted wires than on the estimate.
export HOLD_SLACK_MARGIN = 18

# global route: share of each layer's tracks held back from the global routes (grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(MFIB_FLOW)/grt_pre.tcl
export GRT_LAYER_ADJUSTMENT = 0.10
export POST_GLOBAL_ROUTE_TCL = $(MFIB_ROOT)/flow/mfib_part/grt_post.tcl

# final report: M8 and M9 carry no resistance in the platform, so the drop analysis stops without this
export PRE_FINAL_REPORT_TCL = $(MFIB_FLOW)/final_pre.tcl

# GDS: the partition's own layout goes in; the punt memories have no layout
export ADDITIONAL_GDS = $(TOP_PART_GDS)

endif
