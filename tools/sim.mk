# Simulator commands for the project's own checks (four-state reset check, scan shift)

POPPY ?= poppy
SIM_BUILD ?= $(MFIB_ROOT)/build/sim
CELL_MODELS = $(MFIB_ROOT)/model/cells/fakeram_256x128.v $(MFIB_ROOT)/model/cells/fakeram7_256x32.v \
              $(MFIB_ROOT)/model/cells/fakeram_256x64.v $(MFIB_ROOT)/model/cells/ICGx1_ASAP7_75t_R.v
RTL_FILES = $(sort $(wildcard $(MFIB_ROOT)/rtl/*.v))

.PHONY: xcheck

# No control output is unknown after reset, from an all-unknown start (four states).
xcheck:
	mkdir -p $(SIM_BUILD)
	$(POPPY) sim $(MFIB_ROOT)/tests/xcheck/mfib_xcheck_tb.sv $(RTL_FILES) $(CELL_MODELS) \
	  --top mfib_xcheck_tb --seed 1 2>&1 | tee $(SIM_BUILD)/xcheck.log
	grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck.log
