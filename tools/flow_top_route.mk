# mfib from the clock tree to GDS with laypnr under OpenROAD-flow-scripts, each stage from the
# database that the stage before saved. Included after tools/flow_top.mk.

TOP_ROUTE = $(TOP_ORFS) TOP_STAGE=route

.PHONY: top-cts top-grt top-route top-final top-layout

top-layout: top-cts top-grt top-route top-final

top-cts:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-cts 2>&1 | tee $(TOP_WORK)/cts.log
	$(call save_stage,4_cts,cts)

top-grt:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-grt 2>&1 | tee $(TOP_WORK)/grt.log

top-route:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(TOP_WORK)/route.log

top-final:
	$(PIPE) $(TOP_ROUTE) $(TOP_KEEP) do-finish do-gds 2>&1 | tee $(TOP_WORK)/final.log
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

