# Top level mfib: views of mfib_part from laypnr, synthesis with gatesyn around them, and the
# top's floorplan and placement with laypnr under OpenROAD-flow-scripts.
# Run as make -f tools/flow_top.mk TARGET.

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

TOP_THREADS ?= $(THREADS)
TOP_CONFIG = $(MFIB_ROOT)/flow/mfib/config.mk
TOP_FLOW = $(MFIB_ROOT)/flow/mfib
TOP_WORK = $(FLOW_BUILD)/mfib
TOP_RESULTS = $(TOP_WORK)/results/asap7/mfib/base

# Libraries of one corner (SS, TT or FF), all three thresholds, with the partition's memories
corner_libs = $(KIT_LIBS_$(1)) $(PART_MACRO_LIBS)

# ---------------------------------------------------------------- mfib_part views

# The latest stage of the partition that exists, unless PART_DB names one
PART_STAGES = 6_final 5_route 4_cts 3_place 2_floorplan
PART_DB ?= $(firstword $(wildcard $(foreach stage,$(PART_STAGES),$(PART_RESULTS)/$(stage).odb)))
PART_SPEF ?= $(if $(findstring 6_final,$(PART_DB)),$(wildcard $(PART_RESULTS)/6_final.spef))
PART_CLOCK_TREE = $(if $(filter %/4_cts.odb %/5_route.odb %/6_final.odb,$(PART_DB)),1,0)
PART_VIEWS = $(PART_WORK)/views
VIEW_SDC_DIR = $(TOP_WORK)/view_sdc

# M1 to M6 closed but for a band of 0.54 um at the edge, where the top's rails meet the partition.
# At the default bloat the band's wires merge into one shape over the edge pins, and the router
# finds no access to half of them (DRT-0073); without bloat each pin keeps its own wire.
ABSTRACT_BAND = 0.54
ABSTRACT_ARGS = -bloat_factor 0 -edge_detail $(ABSTRACT_BAND)

.PHONY: top-views top-view-sdc

# write_timing_model adds the clock port's driving cell to every arc, so the views are written from
# copies of the partition's SDC without set_driving_cell.
top-view-sdc:
	mkdir -p $(VIEW_SDC_DIR)
	for sdc in $(MFIB_ROOT)/constraints/mfib*.sdc; do \
	  grep -v '^ *set_driving_cell' $$sdc > $(VIEW_SDC_DIR)/$$(basename $$sdc); \
	done

top-views: top-view-sdc
	@test -n "$(PART_DB)" || { echo "no layout of mfib_part under $(PART_RESULTS)"; exit 1; }
	mkdir -p $(PART_VIEWS)
	$(call part_view,slow,SS)
	$(call part_view,typical,TT)
	$(call part_view,fast,FF)
	echo "$(PART_DB)" > $(PART_VIEWS)/source.txt

# One laypnr session a corner, so that each view holds its own corner's clock-to-output
define part_view
	cd $(TOP_WORK) && env PART_DB=$(PART_DB) PART_SPEF='$(PART_SPEF)' PART_CLOCK_TREE=$(PART_CLOCK_TREE) ABSTRACT_ARGS='$(ABSTRACT_ARGS)' \
	  CORNER_LIBS='$(call corner_libs,$(2))' VIEW_SDC=$(VIEW_SDC_DIR)/mfib_part.func.sdc \
	  PLATFORM_DIR=$(ASAP7) VIEWS=$(PART_VIEWS) VIEW_CORNER=$(1) \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/part_views.tcl 2>&1 | tee $(TOP_WORK)/views_$(1).log
	test -s $(PART_VIEWS)/mfib_part_$(1).lib
	$(if $(filter slow,$(1)),$(PYTHON_EXE) $(MFIB_ROOT)/scripts/abstract_pins.py $(PART_VIEWS)/mfib_part.lef \
	  --cuts $(PART_WORK)/final.gds $(ABSTRACT_BAND))
endef

# ---------------------------------------------------------------- mfib synthesis

# mfib_part enters as a library cell from its slow view, so its RTL stays out.
PART_ONLY_RTL = mfib_part mfib_lane mfib_level mfib_node_ram mfib_entry_ram
TOP_RTL = $(filter-out $(foreach unit,$(PART_ONLY_RTL),%/$(unit).v),$(sort $(wildcard $(MFIB_ROOT)/rtl/*.v)))
TOP_MACRO_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_slow.lib
TOP_MACRO_LEFS = $(ASAP7)/lef/fakeram_256x64.lef $(PART_VIEWS)/mfib_part.lef

.PHONY: top-synth top-floorplan top-place top-report top-picture top-congestion

# A step that is piped into its log must still fail the target.
PIPE = set -o pipefail;

top-synth:
	mkdir -p $(TOP_WORK) $(TOP_RESULTS)
	$(PIPE) cd $(TOP_WORK) && env DESIGN_NAME=mfib VERILOG_FILES='$(TOP_RTL)' SDC_FILE=$(MFIB_ROOT)/constraints/mfib.func.sdc \
	  SYNTH_OUT=$(TOP_WORK)/synth.v SYNTH_REPORTS=$(TOP_WORK)/reports/synth \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(or $(SYNTH_EFFORT),medium) SYNTH_STAGES=$(SYNTH_STAGES) \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBS='$(SS_LIBS) $(TOP_MACRO_LIBS)' \
	  SYNTH_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' \
	  $(GATESYN) $(MFIB_ROOT)/tools/synth.tcl 2>&1 | tee $(TOP_WORK)/synth.log
	cp $(TOP_WORK)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	echo 'source $(MFIB_ROOT)/constraints/mfib.func.sdc' > $(TOP_RESULTS)/1_2_yosys.sdc

# ---------------------------------------------------------------- mfib layout

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PART_VIEWS=$(PART_VIEWS) \
           LAYER_PARASITICS_FILE=$(MFIB_ROOT)/tools/part_parasitics.tcl

# The make flow would synthesize again; these keep gatesyn's netlist.
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan:
	$(TOP_ORFS) $(TOP_KEEP) do-1_synth
	$(PIPE) $(TOP_ORFS) $(TOP_KEEP) do-floorplan 2>&1 | tee $(TOP_WORK)/floorplan.log
	$(call save_stage,2_floorplan,floorplan)

top-place:
	$(PIPE) $(TOP_ORFS) $(TOP_KEEP) do-place 2>&1 | tee $(TOP_WORK)/place.log
	$(call save_stage,3_place,placed)

# Each stage's database and a DEF of it under build/flow/mfib
define save_stage
	cp $(TOP_RESULTS)/$(1).odb $(TOP_WORK)/$(2).odb
	cd $(TOP_WORK) && env ODB=$(TOP_WORK)/$(2).odb DEF=$(TOP_WORK)/$(2).def $(LAYPNR) -exit $(TOP_FLOW)/write_def.tcl
endef

REPORT_ODB ?= $(TOP_WORK)/placed.odb
REPORT_DIR ?= $(TOP_WORK)/reports/place
REPORT_MODE ?= func
# setup at the slow corner, or hold at the fast one with REPORT_CORNER=fast
REPORT_CORNER ?= slow
report_libs_slow = $(SS_LIBS) $(TOP_MACRO_LIBS)
report_libs_fast = $(FF_LIBS) $(ASAP7_LIB)/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_fast.lib

top-report:
	mkdir -p $(REPORT_DIR)
	$(PIPE) cd $(TOP_WORK) && env ODB=$(REPORT_ODB) PLATFORM_DIR=$(ASAP7) REPORTS=$(REPORT_DIR) REPORT_CORNER=$(REPORT_CORNER) REPORT_MODE=$(REPORT_MODE) \
	  MFIB_SDC=$(MFIB_ROOT)/constraints/mfib.$(REPORT_MODE).sdc LIBS='$(report_libs_$(REPORT_CORNER))' \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/report_place.tcl 2>&1 | tee $(REPORT_DIR)/report_$(REPORT_MODE)_$(REPORT_CORNER).log

# global route of the placed top, for its overflow and the congestion of the channels
top-congestion:
	mkdir -p $(REPORT_DIR)
	$(PIPE) cd $(TOP_WORK) && env ODB=$(REPORT_ODB) REPORT=$(REPORT_DIR)/congestion.rpt \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/congestion.tcl 2>&1 | tee $(REPORT_DIR)/congestion.log

top-picture:
	cd $(TOP_WORK) && env DEF=$(TOP_WORK)/placed.def LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' PICTURE=$(TOP_WORK)/placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl
