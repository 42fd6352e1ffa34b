# Synthesis with gatesyn and layout with laypnr under OpenROAD-flow-scripts.
# Include from the project's Makefile, or run as make -f tools/flow.mk TARGET.

TOOLS_FLOW_MK := $(lastword $(MAKEFILE_LIST))
MFIB_ROOT ?= $(abspath $(dir $(TOOLS_FLOW_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(MFIB_ROOT)/build/flow
THREADS ?= 8
# Python with the klayout module, for the GDS steps
PYTHON_EXE ?= python3

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM

# Library lists, cell lists and layer RC, read from the installed kit into SETUP_DIR by the rule
# at the end of this file
SETUP_DIR ?= $(abspath $(FLOW_BUILD)/../setup)
export SETUP_DIR
SS_LIBS = $(KIT_LIBS_SS)
TT_LIBS = $(KIT_LIBS_TT)
FF_LIBS = $(KIT_LIBS_FF)
CELL_LEFS = $(KIT_CELL_LEFS)

# Reasons are given in the lists under SETUP_DIR.
SYNTH_DONT_USE = $(KIT_DONT_USE_SYNTHESIS)
LAYOUT_DONT_USE = $(KIT_DONT_USE_LAYOUT)

# ---------------------------------------------------------------- mfib_part

PART_CONFIG = $(MFIB_ROOT)/flow/mfib_part/config.mk
PART_WORK = $(FLOW_BUILD)/mfib_part
PART_RESULTS = $(PART_WORK)/results/asap7/mfib_part/base
PART_MACRO_LIBS = $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_256x32.lib
PART_MACRO_LEFS = $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x32.lef

PART_ORFS = $(MAKE) --no-print-directory -C $(PART_WORK) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
            DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
            LAYER_PARASITICS_FILE=$(MFIB_ROOT)/tools/part_parasitics.tcl

.PHONY: part-synth part-gatesyn part-floorplan part-place part-report part-congestion part-early
.PHONY: part-cts part-grt part-route part-final part-extract part-correlation part-picture

part-synth:
	mkdir -p $(PART_WORK) $(PART_RESULTS)
	$(MAKE) --no-print-directory -f $(PART_CONFIG) -f $(TOOLS_FLOW_MK) part-gatesyn \
	  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(ASAP7)
	cp $(PART_WORK)/synth.v $(PART_RESULTS)/1_2_yosys.v
	echo 'source $(MFIB_ROOT)/constraints/mfib_part.func.sdc' > $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS) do-1_synth

part-gatesyn:
	cd $(PART_WORK) && env DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES='$(VERILOG_FILES)' SDC_FILE=$(SDC_FILE) \
	  SYNTH_OUT=$(PART_WORK)/synth.v SYNTH_REPORTS=$(PART_WORK)/reports/synth \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(or $(SYNTH_EFFORT),medium) SYNTH_STAGES=$(SYNTH_STAGES) \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBS='$(SS_LIBS) $(PART_MACRO_LIBS)' \
	  SYNTH_LEFS='$(CELL_LEFS) $(PART_MACRO_LEFS)' \
	  $(GATESYN) $(MFIB_ROOT)/tools/synth.tcl 2>&1 | tee $(PART_WORK)/synth.log

part-floorplan:
	$(PART_ORFS) do-floorplan

part-place:
	$(PART_ORFS) do-place
	cd $(PART_WORK) && env RESULTS_DIR=$(PART_RESULTS) $(LAYPNR) -exit $(MFIB_ROOT)/flow/mfib_part/write_placed.tcl

part-report:
	cd $(PART_WORK) && env RESULTS_DIR=$(PART_RESULTS) PLATFORM_DIR=$(ASAP7) REPORTS=$(PART_WORK)/reports/place MFIB_SDC=$(MFIB_ROOT)/constraints/mfib_part.func.sdc \
	  LIBS='$(SS_LIBS) $(PART_MACRO_LIBS)' $(LAYPNR) -threads $(THREADS) -exit $(MFIB_ROOT)/flow/mfib_part/report_place.tcl \
	  2>&1 | tee $(PART_WORK)/report_place.log
	cd $(PART_WORK) && env DEF=$(PART_WORK)/placed.def LEFS='$(CELL_LEFS) $(PART_MACRO_LEFS)' PICTURE=$(PART_WORK)/placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(MFIB_ROOT)/flow/mfib_part/picture.tcl

part-early:
	cd $(MFIB_ROOT) && signoff run signoff/mfib_part.toml --early $(PART_WORK)/placed.def

part-congestion:
	cd $(PART_WORK) && env DEF=$(PART_WORK)/placed.def LEFS='$(CELL_LEFS) $(PART_MACRO_LEFS)' PLATFORM_DIR=$(ASAP7) THREADS=$(THREADS) \
	  REPORT=$(PART_WORK)/reports/place/congestion.rpt PICTURE=$(PART_WORK)/congestion.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui $(MFIB_ROOT)/flow/mfib_part/congestion.tcl 2>&1 | tee $(PART_WORK)/congestion.log

# Layout stages from the tree on, each from the database that the stage before saved.
PART_STAGE_REPORT = cd $(PART_WORK) && env RESULTS_DIR=$(PART_RESULTS) PLATFORM_DIR=$(ASAP7) MFIB_SDC=$(MFIB_ROOT)/constraints/mfib_part.func.sdc

# The clock report at one corner, one session each: $(1) stage, $(2) corner, $(3) its libraries, $(4) more settings
part_clock_report = $(PART_STAGE_REPORT) STAGE=$(1) CLOCK_CORNER=$(2) LIBS='$(3) $(PART_MACRO_LIBS)' $(4) \
	  $(LAYPNR) -threads $(THREADS) -exit $(MFIB_ROOT)/flow/mfib_part/report_clock.tcl

part-cts:
	$(PART_ORFS) do-cts
	$(call part_clock_report,4_cts,typical,$(TT_LIBS),REPORTS=$(PART_WORK)/reports/cts \
	  LAYER_PARASITICS_FILE=$(MFIB_ROOT)/tools/part_parasitics.tcl) 2>&1 | tee $(PART_WORK)/report_cts.log
	$(call part_clock_report,4_cts,slow,$(SS_LIBS),REPORTS=$(PART_WORK)/reports/cts \
	  LAYER_PARASITICS_FILE=$(MFIB_ROOT)/tools/part_parasitics.tcl) 2>&1 | tee $(PART_WORK)/report_cts_slow.log
	$(call part_clock_report,4_cts,fast,$(FF_LIBS),REPORTS=$(PART_WORK)/reports/cts \
	  LAYER_PARASITICS_FILE=$(MFIB_ROOT)/tools/part_parasitics.tcl) 2>&1 | tee $(PART_WORK)/report_cts_fast.log

part-grt:
	$(PART_ORFS) do-grt

part-route:
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-final:
	$(PART_ORFS) do-finish do-gds
	cp $(PART_RESULTS)/6_final.odb $(PART_WORK)/final.odb
	cp $(PART_RESULTS)/6_final.def $(PART_WORK)/final.def
	cp $(PART_RESULTS)/6_final.gds $(PART_WORK)/final.gds
	$(MAKE) --no-print-directory -f $(TOOLS_FLOW_MK) part-extract part-picture

part-extract:
	$(PART_STAGE_REPORT) STAGE=6_final REPORTS=$(PART_WORK)/reports/final RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	  SLOW_LIBS='$(SS_LIBS) $(PART_MACRO_LIBS)' FAST_LIBS='$(FF_LIBS) $(PART_MACRO_LIBS)' \
	  $(LAYPNR) -threads $(THREADS) -exit $(MFIB_ROOT)/flow/mfib_part/report_extracted.tcl 2>&1 | tee $(PART_WORK)/report_final.log
	$(call part_clock_report,6_final,typical,$(TT_LIBS),REPORTS=$(PART_WORK)/reports/final \
	  SPEF=$(PART_WORK)/reports/final/final.spef) 2>&1 | tee $(PART_WORK)/report_final_clock.log
	$(call part_clock_report,6_final,slow,$(SS_LIBS),REPORTS=$(PART_WORK)/reports/final \
	  SPEF=$(PART_WORK)/reports/final/final.spef) 2>&1 | tee $(PART_WORK)/report_final_clock_slow.log
	$(call part_clock_report,6_final,fast,$(FF_LIBS),REPORTS=$(PART_WORK)/reports/final \
	  SPEF=$(PART_WORK)/reports/final/final.spef) 2>&1 | tee $(PART_WORK)/report_final_clock_fast.log

# The placed and clock tree estimates are measured against the extraction too, not judged.
part-correlation:
	tclsh $(MFIB_ROOT)/scripts/correlation.tcl $(PART_WORK)/reports/place/endpoints.rpt \
	  $(PART_WORK)/reports/final/extracted_endpoints.rpt $(PART_WORK)/reports/final/correlation_place 500 none
	tclsh $(MFIB_ROOT)/scripts/correlation.tcl $(PART_WORK)/reports/asap7/mfib_part/base/cts_endpoints.rpt \
	  $(PART_WORK)/reports/final/extracted_endpoints.rpt $(PART_WORK)/reports/final/correlation_cts 500 none
	tclsh $(MFIB_ROOT)/scripts/correlation.tcl $(PART_WORK)/reports/asap7/mfib_part/base/grt_endpoints.rpt \
	  $(PART_WORK)/reports/final/extracted_endpoints.rpt $(PART_WORK)/reports/final/correlation

part-picture:
	cd $(PART_WORK) && env DEF=$(PART_WORK)/final.def LEFS='$(CELL_LEFS) $(PART_MACRO_LEFS)' PICTURE=$(PART_WORK)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(MFIB_ROOT)/flow/mfib_part/picture.tcl

# ---------------------------------------------------------------- kit set-up

# Made again when the kit or the scripts that read it change. The rule stands last, so that it
# does not become the default goal.
SETUP_SCRIPTS = $(wildcard $(MFIB_ROOT)/scripts/setup/*.tcl)
SETUP_KIT = $(ASAP7_LIB) $(ASAP7)/lef $(wildcard $(ASAP7_LIB)/*.lib* $(ASAP7)/lef/*.lef) \
            $(ASAP7)/rcx_patterns.rules $(ASAP7)/setRC.tcl

$(SETUP_DIR)/cells.mk: $(SETUP_SCRIPTS) $(SETUP_KIT)
	tclsh $(MFIB_ROOT)/scripts/setup/kit_setup.tcl $(ASAP7) $(SETUP_DIR)

include $(SETUP_DIR)/cells.mk
