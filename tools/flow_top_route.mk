# mfib from the clock tree to GDS with laypnr under OpenROAD-flow-scripts, each stage from the
# database that the stage before saved. Included after tools/flow_top.mk.

TOP_ROUTE = $(TOP_ORFS) TOP_STAGE=route

.PHONY: top-cts top-grt top-route top-final top-layout top-extract top-correlation top-stage-correlation top-routed-picture top-eco top-part-gds top-own-views

top-layout: top-cts top-grt top-route top-final top-eco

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

top-part-gds:
	$(PYTHON_EXE) $(MFIB_ROOT)/scripts/gds_part_cells.py --keep 'fakeram.*' $(PART_WORK)/final.gds $(TOP_PART_GDS) $(TOP_PART_LIBRARY_GDS) \
	  $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*.gds)

top-final: top-part-gds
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

# Global route against the sign-off's extraction of the routed top before its ECO, on the 500 worst
# endpoints: the ECO's buffers are not part of what global route estimated
top-correlation:
	tclsh $(MFIB_ROOT)/scripts/correlation.tcl $(TOP_WORK)/reports/asap7/mfib/base/grt_endpoints.rpt \
	  $(TOP_WORK)/reports/eco/extracted_endpoints.rpt $(TOP_WORK)/reports/eco/correlation

# Placement's and the clock tree's estimates against the same extraction, for the record of each
# stage's error (not judged: only the global route's error has a limit)
TOP_STAGE_REPORTS = $(TOP_WORK)/reports/stages
define top_stage_endpoints
	cd $(TOP_WORK) && env LIBS='$(report_libs_slow)' STAGE_DB=$(TOP_RESULTS)/$(1).odb STAGE_SDC=$(TOP_RESULTS)/$(1).sdc \
	  STAGE_PARASITICS=$(MFIB_ROOT)/tools/part_parasitics.tcl KIT_LAYER_RC=$(KIT_LAYER_RC) PLATFORM_DIR=$(ASAP7) \
	  STAGE_CLOCK_TREE=$(2) STAGE_REPORT=$(TOP_STAGE_REPORTS)/$(1)_endpoints.rpt \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/stage_endpoints.tcl 2>&1 | tee $(TOP_STAGE_REPORTS)/$(1).log
	tclsh $(MFIB_ROOT)/scripts/correlation.tcl $(TOP_STAGE_REPORTS)/$(1)_endpoints.rpt \
	  $(TOP_WORK)/reports/eco/extracted_endpoints.rpt $(TOP_STAGE_REPORTS)/correlation_$(1) 500 none
endef

top-stage-correlation:
	mkdir -p $(TOP_STAGE_REPORTS)
	$(call top_stage_endpoints,3_place,0)
	$(call top_stage_endpoints,4_cts,1)

top-routed-picture:
	cd $(TOP_WORK) && env DEF=$(TOP_WORK)/final.def LEFS='$(CELL_LEFS) $(TOP_MACRO_LEFS)' PICTURE=$(TOP_WORK)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_FLOW)/picture_routed.tcl

# Hold ECO on the routed top with laypnr, then the final report and GDS again from its database.
# The fill is the kit set-up's, in each threshold.
TOP_ECO_FILL = $(KIT_FILL_CELLS)
# Against the sign-off's extraction, which read hold up to 10 ps worse than the flow's
TOP_ECO_HOLD_MARGIN ?= 8

TOP_ECO_SETUP_MARGIN ?= 15
# Hold repair buffers only the ends that miss the margin: by default laypnr also pads ends that
# meet it, 27 of top-gate-8's 202 hold buffers on output ports with 18 ps and more in hand.
TOP_ECO_HOLD_ARGS ?= -hold_missed_only
TOP_ECO_SIGNOFF = $(TOP_WORK)/eco_signoff

# The sign-off's extraction of the routed top first: its hold read 10 ps worse than the flow's
# own extraction on the partitions' event outputs (top-final-2).
top-eco: top-part-gds
	$(SIGNOFF) run signoff/mfib.toml --only parasitics --out $(TOP_ECO_SIGNOFF)
	$(PIPE) cd $(TOP_WORK) && env RESULTS_DIR=$(TOP_RESULTS) REPORTS=$(TOP_WORK)/reports/eco \
	  ECO_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/SS.spef SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  SLOW_LIBS='$(report_libs_slow)' FAST_LIBS='$(report_libs_fast)' \
	  FUNC_SDC=$(MFIB_ROOT)/constraints/mfib.func.sdc SHIFT_SDC=$(MFIB_ROOT)/constraints/mfib.shift.sdc \
	  HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) HOLD_REPAIR_ARGS='$(TOP_ECO_HOLD_ARGS)' FILL_CELLS='$(TOP_ECO_FILL)' DONT_USE='$(LAYOUT_DONT_USE)' \
	  RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/eco_hold.tcl 2>&1 | tee $(TOP_WORK)/eco.log
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) TOP_PART_GDS=$(TOP_PART_GDS) do-6_report do-gds 2>&1 | tee $(TOP_WORK)/eco_final.log
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

# The top's own abstract and timing view at each corner, for the hand-off: one session a corner, from
# the routed top's database and parasitics and a copy of its SDC without set_driving_cell, with the
# partition's view of the same corner
TOP_OWN_VIEWS = $(TOP_WORK)/views
top_view_libs = $(KIT_LIBS_$(2)) $(ASAP7_LIB)/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_$(1).lib
define top_own_view
	cd $(TOP_WORK) && env PART_DB=$(TOP_RESULTS)/6_final.odb PART_SPEF=$(TOP_RESULTS)/6_final.spef PART_CLOCK_TREE=1 \
	  ABSTRACT_ARGS='$(ABSTRACT_ARGS)' CORNER_LIBS='$(call top_view_libs,$(1),$(2))' VIEW_SDC=$(VIEW_SDC_DIR)/mfib.func.sdc \
	  PLATFORM_DIR=$(ASAP7) VIEWS=$(TOP_OWN_VIEWS) VIEW_CORNER=$(1) VIEW_CELL=mfib \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/part_views.tcl 2>&1 | tee $(TOP_WORK)/own_views_$(1).log
	test -s $(TOP_OWN_VIEWS)/mfib_$(1).lib
endef

top-own-views: top-view-sdc
	mkdir -p $(TOP_OWN_VIEWS)
	$(call top_own_view,slow,SS)
	$(call top_own_view,typical,TT)
	$(call top_own_view,fast,FF)
