# Equivalence of the partition's last netlist with its RTL, proved by eqcheck.
# Include from the project's Makefile, or run as make -f tools/equiv.mk equiv-part.

ifndef PART_WORK
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

.PHONY: equiv-part

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIV_WORK = $(shell readlink -f $(MFIB_ROOT)/build)/equiv/mfib_part

# the routed layout if it exists, else the placed one
EQUIV_PART_DEF ?= $(firstword $(wildcard $(PART_WORK)/final.def) $(PART_WORK)/placed.def)
EQUIV_PART_RTL = $(addprefix $(MFIB_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MFIB_ROOT)/designs/mfib_part.json))
EQUIV_LIBS = $(realpath $(SS_LIBS) $(PART_MACRO_LIBS))
EQUIV_JOB = $(MFIB_ROOT)/tools/equiv_part.yaml.in

equiv-part: $(EQUIV_PART_DEF) $(EQUIV_PART_RTL) $(SS_LIBS) $(PART_MACRO_LIBS) $(EQUIV_JOB)
	test -n "$(EQUIV_PART_RTL)" || { echo "FAIL equiv-part: no RTL files in designs/mfib_part.json"; exit 1; }
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in

# layout copy and its netlist
	cp $(EQUIV_PART_DEF) $(EQUIV_WORK)/layout.def
	tail -n 3 $(EQUIV_WORK)/layout.def | grep -q '^END DESIGN' || { echo "FAIL equiv-part: $(EQUIV_PART_DEF) is cut short"; exit 1; }
	printf 'read_lef %s\n' $(CELL_LEFS) $(PART_MACRO_LEFS) > $(EQUIV_WORK)/netlist.tcl
	printf '%s\n' 'read_def layout.def' 'write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} layout.v' >> $(EQUIV_WORK)/netlist.tcl
	cd $(EQUIV_WORK) && $(LAYPNR) -no_init -threads $(EQUIV_THREADS) -exit netlist.tcl > netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_WORK)/netlist.log; echo "FAIL equiv-part: no netlist from $(EQUIV_PART_DEF)"; exit 1; }

# The stitched scan outputs have no counterpart in the RTL, which ties them low.
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	  $(EQUIV_WORK)/layout.v > $(EQUIV_WORK)/in/netlist.v
	grep -q '^ wire \[7:0\] scan_out;' $(EQUIV_WORK)/in/netlist.v \
	  || { echo "FAIL equiv-part: scan_out not found in the netlist"; exit 1; }

# reference from the RTL
	cd $(EQUIV_WORK) && $(GATESYN) ref --top mfib_part $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox fakeram_256x128 --blackbox fakeram7_256x32 --remove-port scan_out \
	  -o in/reference.v --findings reference.findings $(EQUIV_PART_RTL) > reference.log 2>&1 \
	  || { cat $(EQUIV_WORK)/reference.log; echo "FAIL equiv-part: no reference"; exit 1; }

# proof
	libs=$$(echo $(EQUIV_LIBS) | sed 's/ /, /g'); \
	  sed -e "s|@LIBS@|$$libs|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  $(EQUIV_JOB) > $(EQUIV_WORK)/job.yaml
	cd $(EQUIV_WORK) && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict|error|ERROR' $(EQUIV_WORK)/eqcheck.out; \
	  test $$status = 0 || { tail -30 $(EQUIV_WORK)/eqcheck.out; echo "FAIL equiv-part: eqcheck ended with $$status"; exit 1; }
	echo "PASS equiv-part: $(EQUIV_PART_DEF)"
