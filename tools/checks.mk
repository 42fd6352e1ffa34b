# The project's own checks that run poppy or laypnr: scan shift, idle power and flat timing.
# Include from the project's Makefile, or run as make -f tools/checks.mk TARGET.

ifndef TOP_WORK
include $(dir $(lastword $(MAKEFILE_LIST)))flow_top.mk
endif

POPPY ?= poppy
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECKS_BUILD ?= $(MFIB_ROOT)/build/checks

.PHONY: scan-shift scan-shift-part scan-shift-top idle-power flat-timing

# ---------------------------------------------------------------- scan shift

SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_MODELS = $(SCAN_BUILD)/models.v
KIT_MODELS = $(ASAP7)/verilog/stdcell
PART_SCAN_DEF ?= $(firstword $(wildcard $(PART_RESULTS)/6_final.def) $(PART_WORK)/placed.def)
TOP_SCAN_DEF ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.def) $(TOP_WORK)/placed.def)

scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(SCAN_MODELS)
	$(call scan_shift,mfib_part,$(PART_SCAN_DEF),$(CELL_LEFS) $(PART_MACRO_LEFS),0 1 2 3 4 5 6 7,, \
	  $(MFIB_ROOT)/model/cells/fakeram_256x128.v $(MFIB_ROOT)/model/cells/fakeram7_256x32.v)

# The partitions are empty boxes here, and their chains are checked at their own level.
scan-shift-top: $(SCAN_MODELS)
	$(call scan_shift,mfib,$(TOP_SCAN_DEF),$(CELL_LEFS) $(TOP_MACRO_LEFS),32 33 34 35,mfib_part, \
	  $(MFIB_ROOT)/model/cells/fakeram_256x64.v)

$(SCAN_MODELS): $(MFIB_ROOT)/scripts/scan_shift.awk
	mkdir -p $(SCAN_BUILD)
	for vt in R L SL; do \
	  awk -v vt=$$vt -f $< $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v || exit 1; \
	done > $@.part || { echo "FAIL scan_shift: kit models under $(KIT_MODELS)"; exit 1; }
	mv $@.part $@

# level, DEF, LEFs, chain ports, black boxes, macro models
define scan_shift
	rm -rf $(SCAN_BUILD)/$(1)
	mkdir -p $(SCAN_BUILD)/$(1)
	cd $(SCAN_BUILD)/$(1) && env LEFS='$(3)' DEF=$(2) PORTS='$(4)' BLACK_BOXES='$(5)' \
	  NETLIST=netlist.v CHAINS=chains.svh STUBS=stubs.v \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init $(MFIB_ROOT)/scripts/scan_shift.tcl > walk.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' walk.log; \
	  test $$status = 0 -a -s chains.svh || { echo "FAIL scan_shift $(1): chain walk ended with $$status"; exit 1; }
	cd $(SCAN_BUILD)/$(1) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -I . $(MFIB_ROOT)/tests/scan/scan_shift_tb.sv \
	  netlist.v stubs.v $(SCAN_MODELS) $(6) -nospecify --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) \
	  > sim.log 2>&1; status=$$?; cat sim.log; \
	  test $$status = 0 && grep -q '^SCAN PASS' sim.log || { echo "FAIL scan_shift $(1): simulation ended with $$status"; exit 1; }
endef

# ---------------------------------------------------------------- flat timing

FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
FLAT_PART_SPEF ?= $(PART_RESULTS)/6_final.spef
FLAT_CLOCK_TREE ?= 1

flat-timing:
	mkdir -p $(FLAT_BUILD)
	cd $(FLAT_BUILD) && env TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  SLOW_LIBS='$(call corner_libs,SS) $(ASAP7_LIB)/fakeram_256x64.lib' \
	  FAST_LIBS='$(call corner_libs,FF) $(ASAP7_LIB)/fakeram_256x64.lib' \
	  FUNC_SDC=$(MFIB_ROOT)/constraints/mfib.func.sdc SHIFT_SDC=$(MFIB_ROOT)/constraints/mfib.shift.sdc \
	  REPORTS=$(FLAT_BUILD)/reports SPREAD_LIMIT=37 \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit $(MFIB_ROOT)/scripts/flat_timing.tcl \
	  > flat_timing.log 2>&1; status=$$?; grep -E '^(flat_timing|FIGURE|PASS|FAIL|Error)' flat_timing.log; \
	  test $$status = 0 && grep -q '^PASS flat_timing' flat_timing.log || { echo "FAIL flat_timing: ended with $$status"; exit 1; }

# ---------------------------------------------------------------- idle power

POWER_BUILD = $(CHECKS_BUILD)/power
POWER_DEF ?= $(PART_SCAN_DEF)
POWER_LEFS ?= $(CELL_LEFS) $(PART_MACRO_LEFS)
POWER_SDC ?= $(MFIB_ROOT)/constraints/mfib_part.func.sdc
POWER_SPEF ?=
POWER_SCOPE ?= activity_tb/dut
BUSY_VCD ?= $(POWER_BUILD)/busy.vcd
IDLE_VCD ?= $(POWER_BUILD)/idle.vcd

.PHONY: idle-power-netlist

# netlist with plain names, which the activity must come from
idle-power-netlist:
	mkdir -p $(POWER_BUILD)
	cd $(POWER_BUILD) && env LEFS='$(POWER_LEFS)' DEF=$(POWER_DEF) PLAIN_DEF=$(POWER_BUILD)/plain.def \
	  PLAIN_NETLIST=$(POWER_BUILD)/plain.v $(OPENROAD) -exit -no_init $(MFIB_ROOT)/scripts/idle_power_netlist.tcl \
	  > netlist.log 2>&1 || { grep -E '^(FAIL|Error)' netlist.log; echo "FAIL idle_power: plain netlist"; exit 1; }

idle-power: idle-power-netlist
	cd $(POWER_BUILD) && env LEFS='$(POWER_LEFS)' DEF=$(POWER_BUILD)/plain.def SDC=$(POWER_SDC) SPEF='$(POWER_SPEF)' \
	  LIBS='$(call corner_libs,TT)' PLATFORM_DIR=$(ASAP7) SCOPE=$(POWER_SCOPE) \
	  BUSY_VCD=$(BUSY_VCD) IDLE_VCD=$(IDLE_VCD) REPORTS=$(POWER_BUILD)/reports LIMIT=15 \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init $(MFIB_ROOT)/scripts/idle_power.tcl \
	  > idle_power.log 2>&1; status=$$?; grep -E '^(idle_power|FIGURE|PASS|FAIL|Error)' idle_power.log; \
	  test $$status = 0 && grep -q '^PASS idle_power' idle_power.log || { echo "FAIL idle_power: ended with $$status"; exit 1; }
