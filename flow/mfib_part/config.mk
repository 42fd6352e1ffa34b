# mfib_part on ASAP7, for OpenROAD-flow-scripts

MFIB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MFIB_FLOW := $(MFIB_ROOT)/flow/mfib_part

export DESIGN_NAME = mfib_part
export DESIGN_NICKNAME = mfib_part
export PLATFORM = asap7

# design
export VERILOG_FILES = $(filter-out %/mfib.v,$(sort $(wildcard $(MFIB_ROOT)/rtl/*.v)))
export SDC_FILE = $(MFIB_ROOT)/constraints/mfib_part.func.sdc
export MFIB_SDC = $(SDC_FILE)

# libraries, slow corner, with thresholds and cell names from the kit's lists
SETUP_DIR ?= $(MFIB_ROOT)/build/setup
include $(SETUP_DIR)/cells.mk
export CORNER = WC
export ASAP7_USE_VT = $(KIT_VTS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# setup at the slow corner and hold at the fast one; the memories have a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(MFIB_FLOW)/parasitics.tcl

# floorplan: the outline follows from the netlist's area, see outline.tcl
export FLOOR_UTILIZATION = 0.62
# Four of these stacked with the top's columns, strips and channels make a 3:2 die at 62% at this aspect.
export FLOOR_ASPECT = 5.84
export FLOOR_WEST_END = 12.96
export FLOOR_EAST_END = 12.96
export FLOOR_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(MFIB_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(MFIB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MFIB_FLOW)/scan_swap.tcl

# macros
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(MFIB_FLOW)/macros.tcl

# power grid
export PDN_TCL = $(MFIB_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MFIB_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 8
# scan_en tree: 16 flops on each BUFx8 and 8 buffers on each BUFx12f above them
export POST_RESIZE_TCL = $(MFIB_FLOW)/scan_enable.tcl
export SCAN_ENABLE_FANOUT = 16 8
export SCAN_ENABLE_LEAF = $(KIT_SCAN_ENABLE_LEAF)
export SCAN_ENABLE_BRANCH = $(KIT_SCAN_ENABLE_BRANCH)
export SCAN_ENABLE_SLEW_MARGIN = 20

# clock tree: SLVT buffers from the clock pin, 60 ps of slew at the registers
# The skew limit keeps the builder from spending skew on timing, since registers on port paths
# must stay within 30 ps of the mean arrival.
export PRE_CTS_TCL = $(MFIB_FLOW)/cts_pre.tcl
export CTS_ARGS = -buf_list {$(KIT_CLOCK_TREE_BUFFERS)} -max_slew 60 -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MFIB_FLOW)/cts_post.tcl

# Hold at the ports reads up to 14 ps worse in sign-off and in flat timing at the top than on the
# global routes, because the mean clock arrival is taken again there on extracted wires.
export HOLD_SLACK_MARGIN = 18

# global route
# before routing: margins closed, long legs sized up (wire in fF, slack and edge in ps)
export PRE_GLOBAL_ROUTE_TCL = $(MFIB_FLOW)/grt_pre.tcl
export LONG_LEG_WIRE = 5
export LONG_LEG_SLACK = 150
export LONG_LEG_SLEW = 80
export POST_GLOBAL_ROUTE_TCL = $(MFIB_FLOW)/grt_post.tcl

# reports
export SKIP_REPORT_METRICS = 1
