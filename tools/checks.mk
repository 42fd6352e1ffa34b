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

# Each level's netlist and its slow and fast extraction as the sign-off wrote them for its slack
# check, so that flat timing reads the parasitics of each corner that the sign-off reads
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_SIGNOFF ?= $(MFIB_ROOT)/build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/mfib/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/mfib/parasitics/SS.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_SIGNOFF)/mfib/parasitics/FF.spef
FLAT_PART_NETLIST ?= $(FLAT_SIGNOFF)/mfib_part/layout/final.v
FLAT_PART_SPEF ?= $(FLAT_SIGNOFF)/mfib_part/parasitics/SS.spef
FLAT_PART_SPEF_FAST ?= $(FLAT_SIGNOFF)/mfib_part/parasitics/FF.spef
FLAT_CLOCK_TREE ?= 1

flat-timing:
	mkdir -p $(FLAT_BUILD)
	cd $(FLAT_BUILD) && env TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
	  PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) PART_SPEF_FAST=$(FLAT_PART_SPEF_FAST) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  SLOW_LIBS='$(call corner_libs,SS) $(ASAP7_LIB)/fakeram_256x64.lib' \
	  FAST_LIBS='$(call corner_libs,FF) $(ASAP7_LIB)/fakeram_256x64.lib' \
	  FUNC_SDC=$(MFIB_ROOT)/constraints/mfib.func.sdc SHIFT_SDC=$(MFIB_ROOT)/constraints/mfib.shift.sdc \
	  REPORTS=$(FLAT_BUILD)/reports SPREAD_LIMIT=37 \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit $(MFIB_ROOT)/scripts/flat_timing.tcl \
	  > flat_timing.log 2>&1; status=$$?; grep -E '^(flat_timing|FIGURE|PASS|FAIL|Error)' flat_timing.log; \
	  test $$status = 0 && grep -q '^PASS flat_timing' flat_timing.log || { echo "FAIL flat_timing: ended with $$status"; exit 1; }

# ---------------------------------------------------------------- idle power

POWER_BUILD ?= $(CHECKS_BUILD)/power
POWER_DEF ?= $(PART_SCAN_DEF)
POWER_SPEF ?= $(if $(findstring 6_final,$(POWER_DEF)),$(wildcard $(PART_RESULTS)/6_final.spef))
POWER_LEFS ?= $(CELL_LEFS) $(PART_MACRO_LEFS)
POWER_LIBS ?= $(call corner_libs,TT)
POWER_SDC ?= $(MFIB_ROOT)/constraints/mfib_part.func.sdc
POWER_SCOPE ?= mfib_tb/dut/u_part0
POWER_TOP_DEF ?= $(TOP_SCAN_DEF)
POWER_TOP_SPEF ?= $(if $(findstring 6_final,$(POWER_TOP_DEF)),$(wildcard $(TOP_RESULTS)/6_final.spef))
POWER_TOP_LEFS ?= $(CELL_LEFS) $(TOP_MACRO_LEFS)
POWER_TOP_LIBS ?= $(call corner_libs,TT) $(ASAP7_LIB)/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_typical.lib
POWER_TOP_SDC ?= $(MFIB_ROOT)/constraints/mfib.func.sdc
POWER_TOP_SCOPE ?= mfib_tb/dut
POWER_INSTANCES ?= 4 $(POWER_BUILD)/part/reports/standard_cells.txt
POWER_RUN ?= +test=workload +seed=8 +period_ns=0.7407
BUSY_VCD ?= $(POWER_BUILD)/busy.vcd
IDLE_VCD ?= $(POWER_BUILD)/idle.vcd

POWER_SIM = $(POWER_BUILD)/sim
POWER_TB ?= $(MFIB_ROOT)/tb
POWER_BENCH ?= $(MFIB_ROOT)/model/mfib_model_pkg.sv $(POWER_TB)/mfib_tb.sv $(sort $(wildcard $(MFIB_ROOT)/rtl/*.v)) \
               $(wildcard $(MFIB_ROOT)/model/cells/*.v)
POWER_LEVEL = $(if $(POWER_TOP_DEF),block,part)

.PHONY: idle-power idle-power-netlist idle-power-sim idle-power-part idle-power-top

# The partition's final netlist runs in u_part0 and, when the top has a layout, the top's netlist
# around it. The other three partitions stay RTL.
idle-power: idle-power-sim
	$(power_part)
	$(if $(POWER_TOP_DEF),$(power_top))

idle-power-netlist:
	$(call power_netlist,part,$(POWER_DEF),$(POWER_LEFS))
	$(if $(POWER_TOP_DEF),$(call power_netlist,top,$(POWER_TOP_DEF),$(POWER_TOP_LEFS)))

# The dump slows the simulation several times over, so a run without it gives the windows first.
idle-power-sim: idle-power-netlist $(SCAN_MODELS)
	rm -rf $(POWER_SIM)
	mkdir -p $(POWER_SIM)/bench $(POWER_SIM)/dump
	$(call power_run,bench,$(POWER_LEVEL)_bench_cfg)
	grep -E '^(FIGURE|checked|BENCH)' $(POWER_SIM)/bench/sim.log
	cd $(POWER_SIM) && windows=$$(sed -n 's/^FIGURE \(busy\|idle\)_\(start\|end\)_ns /+\1_\2_ns=/p' bench/sim.log | tr '\n' ' ') && \
	  $(call power_run,dump,$(POWER_LEVEL)_dump_cfg,$$windows)
	grep -E '^power_dump' $(POWER_SIM)/dump/sim.log
	cd $(POWER_SIM) && env SIM_LOG=bench/sim.log VCD=dump/windows.vcd \
	  DRIVERS='mfib_tb.dut.u_part0 $(POWER_BUILD)/part/drivers.txt $(if $(POWER_TOP_DEF),mfib_tb.dut $(POWER_BUILD)/top/drivers.txt)' \
	  BUSY_VCD=$(POWER_BUILD)/busy.vcd IDLE_VCD=$(POWER_BUILD)/idle.vcd tclsh $(MFIB_ROOT)/scripts/idle_power_windows.tcl

# folder, configuration, plusargs
define power_run
	cd $(POWER_SIM)/$(1) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -I $(POWER_TB) $(POWER_BENCH) \
	  $(MFIB_ROOT)/tests/power/power_dump.sv $(MFIB_ROOT)/tests/power/power_cfg.sv \
	  -work cells $(SCAN_MODELS) -work part $(POWER_BUILD)/part/plain.v $(if $(POWER_TOP_DEF),-work top $(POWER_BUILD)/top/plain.v) \
	  --top $(2) -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(POWER_RUN) $(3) \
	  > sim.log 2>&1; status=$$?; test $$status = 0 || \
	  { grep -E '^(ERROR|FATAL|BENCH)' sim.log | head; echo "FAIL idle_power: $(1) run ended with $$status"; exit 1; }
endef

# from dumps that exist already
idle-power-part:
	$(power_part)

idle-power-top:
	$(power_top)

define power_part
	$(call power_report,part,$(POWER_DEF),$(POWER_SPEF),$(POWER_LEFS),$(POWER_LIBS),$(POWER_SDC),$(POWER_SCOPE),idle_power_pct,)
endef

# Each of the four partitions adds the standard cells of u_part0.
define power_top
	$(call power_report,top,$(POWER_TOP_DEF),$(POWER_TOP_SPEF),$(POWER_TOP_LEFS),$(POWER_TOP_LIBS),$(POWER_TOP_SDC),$(POWER_TOP_SCOPE),idle_power_block_pct,$(POWER_INSTANCES))
endef

# level, DEF, LEFs
define power_netlist
	mkdir -p $(POWER_BUILD)/$(1)
	cd $(POWER_BUILD)/$(1) && env LEFS='$(3)' DEF=$(2) PLAIN_NETLIST=$(POWER_BUILD)/$(1)/plain.v \
	  DRIVERS=$(POWER_BUILD)/$(1)/drivers.txt \
	  $(OPENROAD) -exit -no_init $(MFIB_ROOT)/scripts/idle_power_netlist.tcl > netlist.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' netlist.log; echo "FAIL idle_power: plain netlist of $(1)"; exit 1; }
endef

# level, DEF, SPEF, LEFs, libraries, SDC, scope in the dump, figure, hardened instances
define power_report
	mkdir -p $(POWER_BUILD)/$(1)
	cd $(POWER_BUILD)/$(1) && env LEFS='$(4)' DEF=$(2) SPEF='$(3)' LIBS='$(5)' SDC=$(6) PLATFORM_DIR=$(ASAP7) \
	  SCOPE=$(7) FIGURE=$(8) INSTANCES='$(9)' BUSY_VCD=$(BUSY_VCD) IDLE_VCD=$(IDLE_VCD) \
	  REPORTS=$(POWER_BUILD)/$(1)/reports LIMIT=15 \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init $(MFIB_ROOT)/scripts/idle_power.tcl \
	  > idle_power.log 2>&1; status=$$?; grep -E '^(idle_power|FIGURE|PASS|FAIL|Error)' idle_power.log; \
	  test $$status = 0 && grep -q '^PASS idle_power' idle_power.log || { echo "FAIL idle_power $(1): ended with $$status"; exit 1; }
endef
