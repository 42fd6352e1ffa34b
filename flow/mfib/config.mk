# mfib top level on ASAP7, for OpenROAD-flow-scripts

MFIB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MFIB_FLOW := $(MFIB_ROOT)/flow/mfib
PART_VIEWS ?= $(MFIB_ROOT)/build/flow/mfib_part/views

export DESIGN_NAME = mfib
export DESIGN_NICKNAME = mfib
export PLATFORM = asap7

# design
export VERILOG_FILES = $(MFIB_ROOT)/rtl/mfib.v
export SDC_FILE = $(MFIB_ROOT)/constraints/mfib.func.sdc
export MFIB_SDC = $(SDC_FILE)

# libraries, slow corner, with the partition's slow view and the punt memories
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PART_VIEWS)/mfib_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_slow.lib

# floorplan: die and regions follow from the netlist's area, see outline.tcl
export FLOOR_UTILIZATION = 0.62
export FLOOR_MARGIN = 1.08
export FLOOR_PAIR_CHANNEL_ROWS = 4
export FLOOR_MIDDLE_GAP_ROWS = 2
export FLOOR_MIN_COLUMN = 1.62
# the west column's vertical routing: usage of its tracks and the M7 strap pair inside it
export FLOOR_WEST_ROUTE_USAGE = 0.5
export FLOOR_WEST_STRAP = 1.408
export FLOOR_MIN_NORTH_ROWS = 4
export FLOOR_SRAM_GAP = 1.08
# 1 sizes the east column for its own cells at the utilization, not for the rest of the free area
export FLOOR_EAST_OWN ?= 1
export PRE_FLOORPLAN_TCL = $(MFIB_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(MFIB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MFIB_FLOW)/post_floorplan.tcl
# cell area over box area in each counter fence
export FENCE_DENSITY = 0.6

# macros: partitions and punt memories, placed by script
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MACRO_PLACEMENT_TCL = $(MFIB_FLOW)/macros.tcl
export POST_TAPCELL_TCL = $(MFIB_FLOW)/taps.tcl
export POST_RESIZE_TCL = $(MFIB_FLOW)/repair.tcl

# power grid
export PDN_TCL = $(MFIB_FLOW)/pdn.tcl

# routing layers: M7 is the top's own over the partitions
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MFIB_FLOW)/clock_h.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MFIB_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32

# reports
export SKIP_REPORT_METRICS = 1
