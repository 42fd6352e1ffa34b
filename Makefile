# Tarporley-MFIB: simulation, layout of both levels, hand-off views and sign-off

include tools/flow_top.mk
include tools/flow_top_route.mk
include tools/sim.mk
include tools/checks.mk
include tools/equiv.mk
include formal/formal.mk

SIGNOFF ?= signoff
OPENROAD ?= openroad
OWN = scripts/own_check.sh
PART_CHECK_LEFS = $(CELL_LEFS) $(PART_MACRO_LEFS)
TOP_CHECK_LEFS = $(CELL_LEFS) $(TOP_MACRO_LEFS)

.PHONY: ir-spread ir-spread-check all ci lock proofs handoff handoff-part handoff-top function function-top function-part flow-part flow-top early-part early-top \
        layout-part layout-top own-checks floorplan-check slvt-check correlation-check flat-timing-check signoff signoff-levels clean

all: flow-part flow-top

# what CI runs on every landing
ci: lock function xcheck regress proofs flow-part early-part layout-part flow-top early-top layout-top own-checks equiv-part equiv-top

lock:
	$(SIGNOFF) lock

# the formal proofs, four at a time
proofs:
	$(MAKE) --no-print-directory -j4 formal

# bench, design rules and mutants at both levels
FUNCTION_CHECKS ?= lock,design,bench,mutants

function: function-top function-part

function-top:
	$(SIGNOFF) run signoff/mfib.toml --only $(FUNCTION_CHECKS)

function-part:
	$(SIGNOFF) run signoff/mfib_part.toml --only $(FUNCTION_CHECKS)

# Both levels go to GDS; the top's last stage is its hold ECO on the routed database.
flow-part: part-synth part-floorplan part-place part-report part-cts part-grt part-route part-final

flow-top: top-views top-synth top-floorplan top-place top-report top-layout top-extract

early-part:
	$(SIGNOFF) run signoff/mfib_part.toml --early $(PART_WORK)/placed.def

early-top:
	$(SIGNOFF) run signoff/mfib.toml --early $(TOP_WORK)/placed.def

# slack, routing, macros and supplies of the routed partition, against signoff/pending
LAYOUT_CHECKS ?= slack,routing,macros,grid,placement

layout-part:
	$(SIGNOFF) run signoff/mfib_part.toml --only $(LAYOUT_CHECKS)

# The top's routing check takes most of an hour, so CI leaves it to the whole run; the router's
# own count of violations stands in the flow's log.
LAYOUT_CHECKS_TOP ?= slack,electrical,macros,grid,placement

layout-top:
	$(SIGNOFF) run signoff/mfib.toml --only $(LAYOUT_CHECKS_TOP)

# the project's own checks, each held to signoff/pending
own-checks: floorplan-check slvt-check correlation-check flat-timing-check scan-shift

# each level's flow, and for the top its later stages and ECO
PART_FLOW_FILES = $(wildcard flow/mfib_part/*.tcl flow/mfib_part/*.mk) tools/flow.mk
TOP_FLOW_FILES = $(wildcard flow/mfib/*.tcl flow/mfib/*.mk) tools/flow_top.mk tools/flow_top_route.mk

floorplan-check:
	$(OWN) floorplan_part env LEVEL=mfib_part NETLIST=$(PART_WORK)/synth.v DEF=$(PART_WORK)/placed.def LEFS='$(PART_CHECK_LEFS)' \
	  CONFIG=flow/mfib_part/config.mk SETUP=$(SETUP_DIR)/cells.mk FLOW_FILES='$(PART_FLOW_FILES)' \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	$(OWN) floorplan_top env LEVEL=mfib NETLIST=$(TOP_WORK)/synth.v DEF=$(TOP_WORK)/placed.def LEFS='$(TOP_CHECK_LEFS)' \
	  CONFIG=flow/mfib/config.mk SETUP=$(SETUP_DIR)/cells.mk FLOW_FILES='$(TOP_FLOW_FILES)' \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

slvt-check:
	$(OWN) slvt_share_part tclsh scripts/slvt_share.tcl $(PART_WORK)/final.def 35
	$(OWN) slvt_share_top tclsh scripts/slvt_share.tcl $(firstword $(wildcard $(TOP_WORK)/final.def) $(TOP_WORK)/placed.def) 35

correlation-check:
	$(OWN) correlation_part $(MAKE) --no-print-directory part-correlation
	$(OWN) correlation_top $(MAKE) --no-print-directory top-correlation

flat-timing-check:
	$(OWN) flat_timing $(MAKE) --no-print-directory flat-timing

# Whole sign-off from a clean checkout: every level to GDS, the sign-off command on the partition
# and then the top (whose check of its levels reads the partition's report), and the project's own
# checks. Every step runs even after one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory flow-part top-views flow-top || status=1; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory -k proofs own-checks idle-power ir-spread-check || status=1; \
	exit $$status

signoff-levels:
	status=0; \
	$(SIGNOFF) run signoff/mfib_part.toml || status=1; \
	$(SIGNOFF) run signoff/mfib.toml || status=1; \
	exit $$status

# The top's static drop with each partition's power drawn over its own M6 straps, at the power
# that both levels' sign-off runs gave (it reads their reports, so it follows signoff-levels). It
# stands in for the sign-off's own drop analysis, which draws each partition's power at one node.
IR_BUILD = build/checks/ir
IR_SUPPLY_V = 0.7

ir-spread-check:
	$(OWN) ir_spread $(MAKE) --no-print-directory ir-spread

ir-spread:
	rm -rf $(IR_BUILD)
	mkdir -p $(IR_BUILD)
	env STEP=slices LEFS='$(TOP_CHECK_LEFS) $(PART_MACRO_LEFS)' TOP_DEF=$(TOP_WORK)/final.def PART_DEF=$(PART_WORK)/final.def \
	  PART_POWER=build/signoff/mfib_part/power/instances.tsv PART_REPORT=build/signoff/mfib_part/report.json \
	  PART_LIMITS=signoff/mfib_part.limits.toml SLICE_WIDTH=5.4 OUT_ODB=$(IR_BUILD)/slices.odb SLICE_POWER=$(IR_BUILD)/slices.tsv \
	  $(OPENROAD) -threads 1 -exit -no_init scripts/ir_spread.tcl > $(IR_BUILD)/slices.log 2>&1; status=$$?; \
	  grep -E '^(ir_spread|FAIL|Error)' $(IR_BUILD)/slices.log; test $$status = 0 -a -s $(IR_BUILD)/slices.odb
	env STEP=solve OUT_ODB=$(IR_BUILD)/slices.odb SLICE_POWER=$(IR_BUILD)/slices.tsv \
	  TOP_POWER=build/signoff/mfib/power/instances.tsv TOP_LIMITS=signoff/mfib.limits.toml \
	  RC_FILE=$(ASAP7)/setRC.tcl SUPPLY_V=$(IR_SUPPLY_V) REPORTS=$(IR_BUILD)/reports \
	  $(OPENROAD) -threads 1 -exit -no_init scripts/ir_spread.tcl > $(IR_BUILD)/solve.log 2>&1; status=$$?; \
	  grep -E '^(ir_spread|PASS|FAIL|Error)' $(IR_BUILD)/solve.log; \
	  test $$status = 0 && grep -q '^PASS ir_spread' $(IR_BUILD)/solve.log

# Hand-off views of each level into build/handoff, each level's files with a manifest; the top's
# own abstract and Liberty are written from its final database first. Each mode's constraints are
# written to stand alone, and then read alone against the sign-off's reading of the project's.
HANDOFF = build/handoff
STA ?= sta
PART_HANDOFF_LIBS = $(call corner_libs,$(1))
TOP_HANDOFF_LIBS = $(call corner_libs,$(1)) $(ASAP7_LIB)/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_$(2).lib

# $(1) level, $(2) final DEF, $(3) its LEFs, $(4) to $(6) SS, TT and FF libraries
define handoff_sdc
	mkdir -p $(HANDOFF)/sdc
	for mode in func shift; do \
	  env LEVEL=$(1) MODE_SDC=constraints/$(1).$$mode.sdc OUT_SDC=$(HANDOFF)/sdc/$(1).$$mode.sdc DEF=$(2) LEFS='$(3)' \
	    SPEF_SS=$(HANDOFF)/extraction/$(1)/parasitics/SS.spef SPEF_TT=$(HANDOFF)/extraction/$(1)/parasitics/TT.spef \
	    SPEF_FF=$(HANDOFF)/extraction/$(1)/parasitics/FF.spef LIBS_SS='$(4)' LIBS_TT='$(5)' LIBS_FF='$(6)' \
	    $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF)/sdc/$(1).$$mode.log 2>&1; status=$$?; \
	  grep -E '^(handoff_sdc|FAIL|Error)' $(HANDOFF)/sdc/$(1).$$mode.log; test $$status = 0 || exit 1; \
	done
endef

handoff: flow-part top-views flow-top
	status=0; \
	$(MAKE) --no-print-directory handoff-part || status=1; \
	$(MAKE) --no-print-directory handoff-top || status=1; \
	exit $$status

handoff-part:
	$(SIGNOFF) run signoff/mfib_part.toml --only parasitics --out $(HANDOFF)/extraction/mfib_part
	$(call handoff_sdc,mfib_part,$(PART_WORK)/final.def,$(PART_CHECK_LEFS),$(call PART_HANDOFF_LIBS,SS),$(call PART_HANDOFF_LIBS,TT),$(call PART_HANDOFF_LIBS,FF))
	scripts/handoff.sh mfib_part $(HANDOFF)/mfib_part $(PART_WORK)/final.gds $(PART_VIEWS)/mfib_part.lef \
	  $(PART_RESULTS)/6_final.v $(HANDOFF)/extraction/mfib_part/parasitics $$(cat $(PART_VIEWS)/source.txt) $(HANDOFF)/sdc \
	  $(PART_VIEWS)/mfib_part_slow.lib $(PART_VIEWS)/mfib_part_typical.lib $(PART_VIEWS)/mfib_part_fast.lib
	env LEVEL=mfib_part HANDOFF=$(HANDOFF)/mfib_part DEF=$(PART_WORK)/final.def LEFS='$(PART_CHECK_LEFS)' SDC_DIR=constraints \
	  LIBS_SS='$(call PART_HANDOFF_LIBS,SS)' LIBS_FF='$(call PART_HANDOFF_LIBS,FF)' STA=$(STA) OPENROAD=$(OPENROAD) \
	  INPUTS='lane*_key_*' FUNC_OUTPUTS='lane*_res_*' SHIFT_OUTPUTS='scan_out*' \
	  scripts/handoff_sdc_check.sh

handoff-top: top-own-views
	$(SIGNOFF) run signoff/mfib.toml --only parasitics --out $(HANDOFF)/extraction/mfib
	$(call handoff_sdc,mfib,$(TOP_WORK)/final.def,$(TOP_CHECK_LEFS),$(call TOP_HANDOFF_LIBS,SS,slow),$(call TOP_HANDOFF_LIBS,TT,typical),$(call TOP_HANDOFF_LIBS,FF,fast))
	scripts/handoff.sh mfib $(HANDOFF)/mfib $(TOP_WORK)/final.gds $(TOP_WORK)/views/mfib.lef \
	  $(TOP_RESULTS)/6_final.v $(HANDOFF)/extraction/mfib/parasitics $(TOP_RESULTS)/6_final.odb $(HANDOFF)/sdc \
	  $(TOP_WORK)/views/mfib_slow.lib $(TOP_WORK)/views/mfib_typical.lib $(TOP_WORK)/views/mfib_fast.lib
	env LEVEL=mfib HANDOFF=$(HANDOFF)/mfib DEF=$(TOP_WORK)/final.def LEFS='$(TOP_CHECK_LEFS)' SDC_DIR=constraints \
	  LIBS_SS='$(call TOP_HANDOFF_LIBS,SS,slow)' LIBS_FF='$(call TOP_HANDOFF_LIBS,FF,fast)' STA=$(STA) OPENROAD=$(OPENROAD) \
	  INPUTS='key*_data* key*_valid' FUNC_OUTPUTS='res*' SHIFT_OUTPUTS='scan_out*' \
	  scripts/handoff_sdc_check.sh

clean:
	rm -rf build/flow build/signoff build/checks build/sim build/formal build/setup build/handoff
