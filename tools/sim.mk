# Simulator commands for the project's own checks (four-state reset check, scan shift, bench regression)

POPPY ?= poppy
SIM_BUILD ?= $(MFIB_ROOT)/build/sim
CELL_MODELS = $(MFIB_ROOT)/model/cells/fakeram_256x128.v $(MFIB_ROOT)/model/cells/fakeram7_256x32.v \
              $(MFIB_ROOT)/model/cells/fakeram_256x64.v $(MFIB_ROOT)/model/cells/ICGx1_ASAP7_75t_R.v \
              $(MFIB_ROOT)/model/cells/ICGx4_ASAP7_75t_R.v
RTL_FILES = $(sort $(wildcard $(MFIB_ROOT)/rtl/*.v))

.PHONY: xcheck regress

# No control output is unknown after reset, from an all-unknown start (four states). The same check then runs from
# three random starts, where a clock gate that stays closed through the reset shows as a missing result.
xcheck:
	mkdir -p $(SIM_BUILD)
	$(POPPY) sim $(MFIB_ROOT)/tests/xcheck/mfib_xcheck_tb.sv $(RTL_FILES) $(CELL_MODELS) \
	  --top mfib_xcheck_tb --seed 1 2>&1 | tee $(SIM_BUILD)/xcheck.log
	grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck.log
	for draw in 1 2 3; do \
	  $(POPPY) sim $(MFIB_ROOT)/tests/xcheck/mfib_xcheck_tb.sv $(RTL_FILES) $(CELL_MODELS) \
	    --top mfib_xcheck_tb --seed 1 --two-state=random:$$draw --two-state-module mfib \
	    > $(SIM_BUILD)/xcheck_random$$draw.log 2>&1; \
	  grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck_random$$draw.log || { echo "XCHECK FAIL from random start $$draw"; exit 1; }; \
	done

# Bench regression: the sign-off bench with the full sweeps, more seeds and random start states. Each line of the
# list is one run's plusargs. A leading "random:N" starts the design from a random state drawn with seed N, and every
# other run starts from unknowns. A run passes only if the simulator exits 0 within the
# time-out, prints no ERROR line and no BENCH FAIL, and its last bench line is BENCH PASS. The runs are independent,
# so make -j N runs N of them at a time.
REGRESS_LIST ?= $(MFIB_ROOT)/tests/regress/bench_runs.txt
REGRESS_BUILD ?= $(MFIB_ROOT)/build/regress
REGRESS_TIMEOUT ?= 600
BENCH_FILES = $(CELL_MODELS) $(RTL_FILES) $(MFIB_ROOT)/model/mfib_model_pkg.sv $(MFIB_ROOT)/tb/mfib_tb.sv
REGRESS_ROWS := $(shell grep -c -v -e '^\#' -e '^[[:space:]]*$$' $(REGRESS_LIST) 2>/dev/null)
REGRESS_LOGS = $(foreach row,$(shell seq 1 $(or $(REGRESS_ROWS),0)),$(REGRESS_BUILD)/run$(row).log)

regress: $(REGRESS_LOGS)
	@test -n "$(REGRESS_LOGS)" || { echo "REGRESS FAIL: no runs in $(REGRESS_LIST)"; exit 1; }
	@failed=0; \
	for log in $(REGRESS_LOGS); do \
	  args=$$(sed -n 's/^# run: //p' $$log); \
	  status=$$(sed -n 's/^# exit: //p' $$log); \
	  if [ "$$status" = 124 ]; then verdict="time-out"; \
	  elif [ "$$status" != 0 ]; then verdict="exit $$status"; \
	  elif grep -q -e '^ERROR' -e 'BENCH FAIL' $$log; then verdict="errors"; \
	  elif [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then verdict="no BENCH PASS"; \
	  else verdict="pass"; fi; \
	  printf '%-8s %-14s %s\n' "$$(sed -n 's/^# seconds: //p' $$log) s" "$$verdict" "$$args"; \
	  [ "$$verdict" = pass ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "REGRESS PASS"; else echo "REGRESS FAIL: $$failed runs"; exit 1; fi

$(REGRESS_BUILD)/run%.log: $(REGRESS_LIST) $(BENCH_FILES) $(wildcard $(MFIB_ROOT)/tb/*.svh)
	@mkdir -p $(REGRESS_BUILD)
	@row=$$(grep -v -e '^#' -e '^[[:space:]]*$$' $(REGRESS_LIST) | sed -n '$*p'); \
	echo "# run: $$row" > $@.tmp; \
	start=""; \
	case "$$row" in random:*) \
	  draw=$${row%% *}; row=$${row#* }; \
	  start="--two-state=random:$${draw#random:} --two-state-module mfib";; \
	esac; \
	begin=$$(date +%s); \
	timeout $(REGRESS_TIMEOUT) $(POPPY) sim $(BENCH_FILES) -I$(MFIB_ROOT)/tb --top mfib_tb --seed 1 \
	  --threads 1 --build-threads 1 $$start $$row >> $@.tmp 2>&1; \
	echo "# exit: $$?" >> $@.tmp; \
	echo "# seconds: $$(( $$(date +%s) - begin ))" >> $@.tmp; \
	mv $@.tmp $@
