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

# libraries, slow corner, with the partition's slow view and the punt memories, and thresholds
# and cell names from the kit's lists
SETUP_DIR ?= $(MFIB_ROOT)/build/setup
include $(SETUP_DIR)/cells.mk
export CORNER = WC
export ASAP7_USE_VT = $(KIT_VTS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PART_VIEWS)/mfib_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_slow.lib

# floorplan: die, regions and fences follow from the netlist, see outline.tcl
export FLOOR_UTILIZATION = 0.62
export FLOOR_REGION_LIMIT = 0.70
export FLOOR_MARGIN = 1.08
export FLOOR_MAX_CHANNEL = 12
export FLOOR_PAIR_CHANNEL_ROWS = 4
export FLOOR_MIDDLE_GAP_ROWS = 4
# a key register's scan flop (1.35 um) and a port buffer (0.324 um) between the end caps of a
# row (0.108 um each), which also holds the H's riser buffer
export FLOOR_MIN_COLUMN = 1.89
# band without rows between the west column's rows and the partitions, for the column's own wires
export FLOOR_WEST_BAND = 1.62
# hold padding a bit (um2) of the inputs that may change at the mean clock arrival. The key inputs
# took 3,099 buffers of 0.073 um2 for 784 bits in top-cts-18; their registers are now clocked early
# instead (CTS_REGION_OFFSET), so none is reserved.
export FLOOR_HOLD_PORTS = key*_data*
export FLOOR_PORT_HOLD = 0
# the north strip's cells grew from 384 to 620 um2 in placement's repair (top-place-31), which four
# rows of 0.27 um over the strip did not hold on that netlist. With the punt lanes' clock gates and
# the placement's own scan enable tree, four rows held them again (top-floor-1: 59.9% after
# placement), and the top then starts at 61.3% over its rows, where six left it at 59.8% against
# the 62% that the plan asks for.
export FLOOR_MIN_NORTH_ROWS = 4
export FLOOR_NORTH_FREE_ROWS = 1
# rows east of the memories, where their pins face, for the punt queue's memory registers, their 278
# pin wires and the port strip. With 0.54 um the wires crowded the die's margin, and with 2.70 um the
# global route overflowed by about 7,700 in these rows (top-place-24).
export FLOOR_SRAM_ROWS = 4.32
# least band without rows along the partitions' east edge: the count of wires along the east column
# asked for 3.51 um, and with that the global route overflowed by 80,508, vertically over the whole
# column (top-place-23). With 7.07 um on the previous netlist it overflowed by 1,888 (top-place-21).
export FLOOR_EAST_BAND = 7.02
export FLOOR_PORT_BUFFER = $(KIT_PORT_BUFFER)
# share of the tracks that long wires may take: M4 and M6 over rows, M7 over the partitions, and
# M2, M4 and M6 in a band without rows
export FLOOR_ROUTE_USAGE = 0.5
export FLOOR_BAND_USAGE = 0.7
export FLOOR_LONG_WIRE = 30
# room for each fence group's clock tree, in um2: a leaf buffer of about 0.22 um2 for every 25
# registers, and a driver with its delay chain
export FLOOR_TREE_AREA = 0.009
export FLOOR_TREE_CHAIN = 2.5
# least band of a pair channel, for the trunk's wires to the partitions' write pins, which stand
# 0.096 um apart (global route of a placed top: up to 11 tracks over a gcell there without it)
export FLOOR_TRUNK_BAND = 0.54
# clock H: a buffer every 100 um, each in a stop of rows that one pair of M7 straps crosses
export FLOOR_H_REPEAT = 100
export FLOOR_H_STOP = 13
# The middle gap's west stop reaches at least this far east of the partitions' west edge, and the
# stop at the clock x is this long, for the reset synchronizers.
export FLOOR_WEST_STOP = 6.5
export FLOOR_CENTRE_STOP = 40
# the core reset's first stage west and east of the centre, which keeps every reset net to about
# 150 um
export FLOOR_RESET_HOP = 150
export CLOCK_H_BUFFER = $(KIT_CLOCK_H_BUFFER)
export PRE_FLOORPLAN_TCL = $(MFIB_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(MFIB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MFIB_FLOW)/post_floorplan.tcl
# stretch of the pair channels at the clock x, and strip along the east edge, that no fence covers
export FENCE_CLOCK_HOLE = 12
export FENCE_PORT_STRIP = 0.54
# cell area over box area in the trunk's and the counters' end boxes
export FENCE_DENSITY = 0.5
# least gap between a channel's boxes, for the hop registers and the scan ports' buffers
export FENCE_GAP = 2
# Segment boxes start at this fill at most. Repair added 2 to 3 points to each in top-place-16,
# which leaves them under FENCE_JOIN_LIMIT.
export FENCE_SEGMENT_FILL = 0.70
# share of a fence's boxes that its cells may take once repair's buffers have joined it, and how far
# a buffer off the rows may stand from a fence and still join it
export FENCE_JOIN_LIMIT = 0.85
export FENCE_JOIN_REACH = 20

# macros: partitions and punt memories, placed by script
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MACRO_PLACEMENT_TCL = $(MFIB_FLOW)/macros.tcl
export PRE_TAPCELL_TCL = $(MFIB_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(MFIB_FLOW)/taps.tcl
export POST_RESIZE_TCL = $(MFIB_FLOW)/repair.tcl
# scan_en tree, built in repair.tcl as at the partition: 16 loads on each BUFx8 and 8 buffers on each
# BUFx12f above them. Its upper nets run hundreds of um, and the sign-off read 0.339 ns on this tree
# where the flow saw none over 0.32 ns (top-final-6), so its repeaters aim at 60% of the limit.
export SCAN_ENABLE_FANOUT = 16 8
export SCAN_ENABLE_LEAF = $(KIT_SCAN_ENABLE_LEAF)
export SCAN_ENABLE_BRANCH = $(KIT_SCAN_ENABLE_BRANCH)
export SCAN_ENABLE_SLEW_MARGIN = 40
# Hold margin at placement, in ps. The punt memories' write data pins still miss hold at FF by
# 6.8 ps with it, because they keep more than this at SS.
export PLACE_HOLD_MARGIN = 25

# power grid. The M7 pairs stand 7.2 um apart: at 10.8 um, rails fed from one side reached 8 um
# into the east column's rows north and south of the memories, and the sign-off's power of the
# top's own cells, with each partition's spread over its straps, dropped 2.1% (top-signoff-3's
# layout).
# In the pair channels' rows, pdn_post.tcl keeps the stacks of two of every three pairs, so that
# global route finds M4 and M6 tracks at the channels' west ends (top-gate-5, top-gate-8).
export PDN_TCL = $(MFIB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MFIB_FLOW)/pdn_post.tcl
export PDN_M7_PITCH = 7.2

# routing layers: M7 is the top's own over the partitions
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MFIB_FLOW)/clock_h.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MFIB_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(MFIB_FLOW)/port_buffers.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32

# reports
export SKIP_REPORT_METRICS = 1
include $(MFIB_FLOW)/stages.mk
