# mfib from the clock tree to GDS with laypnr under OpenROAD-flow-scripts, each stage from the
# database that the stage before saved. Included after tools/flow_top.mk.

TOP_ROUTE = $(TOP_ORFS) TOP_STAGE=route

.PHONY: top-cts top-grt top-route top-final top-layout top-extract top-correlation top-routed-picture

top-layout: top-cts top-grt top-route top-final

top-cts:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-cts 2>&1 | tee $(TOP_WORK)/cts.log
	$(call save_stage,4_cts,cts)

top-grt:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-grt 2>&1 | tee $(TOP_WORK)/grt.log

top-route:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(TOP_WORK)/route.log

# The partition's layout with its own cells named apart from the top's: for the merge, without its
# copies of the kit's cells, and whole, as the top's sign-off takes it
TOP_PART_GDS = $(TOP_WORK)/part_cells.gds
TOP_PART_LIBRARY_GDS = $(TOP_WORK)/part_library.gds

top-final:
	$(PYTHON_EXE) $(MFIB_ROOT)/scripts/gds_part_cells.py $(PART_WORK)/final.gds $(TOP_PART_GDS) $(TOP_PART_LIBRARY_GDS) \
	  $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*.gds)
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) TOP_PART_GDS=$(TOP_PART_GDS) do-finish do-gds 2>&1 | tee $(TOP_WORK)/final.log
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds


# Extracted timing of the routed top at SS and FF, with the partition's view of each corner, the
# same report as the partition's
top-extract:
	$(PIPE) cd $(TOP_WORK) && env RESULTS_DIR=$(TOP_RESULTS) PLATFORM_DIR=$(ASAP7) MFIB_SDC=$(MFIB_ROOT)/constraints/mfib.func.sdc \
	  STAGE=6_final REPORTS=$(TOP_WORK)/reports/final RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	  SLOW_LIBS='$(report_libs_slow)' FAST_LIBS='$(report_libs_fast)' \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(MFIB_ROOT)/flow/mfib_part/report_extracted.tcl 2>&1 | tee $(TOP_WORK)/report_final.log

# Global route against extraction on the 500 worst endpoints
top-correlation:
	tclsh $(MFIB_ROOT)/scripts/correlation.tcl $(TOP_WORK)/reports/asap7/mfib/base/grt_endpoints.rpt \
	  $(TOP_WORK)/reports/final/extracted_endpoints.rpt $(TOP_WORK)/reports/final/correlation

top-routed-picture:
	cd $(TOP_WORK) && env DEF=$(TOP_WORK)/final.def LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' PICTURE=$(TOP_WORK)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_FLOW)/picture_routed.tcl
