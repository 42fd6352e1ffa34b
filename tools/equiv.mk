# Equivalence of each level's last netlist with its RTL, proved by eqcheck.
# Include from the project's Makefile, or run as make -f tools/equiv.mk equiv-part equiv-top.

ifndef PART_WORK
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))flow_top.mk
endif

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

.PHONY: equiv-part equiv-top

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIV_BUILD = $(shell readlink -f $(MFIB_ROOT)/build)/equiv
EQUIV_LIBS_part = $(realpath $(SS_LIBS) $(PART_MACRO_LIBS))
EQUIV_LIBS_top = $(realpath $(SS_LIBS) $(ASAP7_LIB)/fakeram_256x64.lib $(PART_VIEWS)/mfib_part_slow.lib)
rtl_of = $(addprefix $(MFIB_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# the routed layout if it exists, else the placed one
EQUIV_PART_DEF ?= $(firstword $(wildcard $(PART_WORK)/final.def) $(PART_WORK)/placed.def)
EQUIV_TOP_DEF ?= $(firstword $(wildcard $(TOP_WORK)/final.def) $(TOP_WORK)/placed.def)

# The partition is compared with its memories as boxes; the top with its memories and the four
# partitions as boxes at their pins, and with two clocks, whose crossings the sign-off's own check
# covers.
equiv-part: $(EQUIV_PART_DEF) $(SS_LIBS) $(PART_MACRO_LIBS) $(MFIB_ROOT)/tools/equiv_part.yaml.in
	$(call equiv_level,mfib_part,$(EQUIV_PART_DEF),$(call rtl_of,$(MFIB_ROOT)/designs/mfib_part.json),$(EQUIV_LIBS_part),\
	  $(CELL_LEFS) $(PART_MACRO_LEFS),fakeram_256x128 fakeram7_256x32,7,equiv_part.yaml.in)

equiv-top: $(EQUIV_TOP_DEF) $(SS_LIBS) $(MFIB_ROOT)/tools/equiv_top.yaml.in
	$(call equiv_level,mfib,$(EQUIV_TOP_DEF),$(call rtl_of,$(MFIB_ROOT)/design.json),$(EQUIV_LIBS_top),\
	  $(CELL_LEFS) $(TOP_MACRO_LEFS),fakeram_256x64 mfib_part,35,equiv_top.yaml.in)

# level, layout, RTL files, libraries, LEFs, boxes, highest scan output bit, job template
define equiv_level
	test -n "$(3)" || { echo "FAIL equiv $(1): no RTL files"; exit 1; }
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in

# layout copy and its netlist
	cp $(2) $(EQUIV_BUILD)/$(1)/layout.def
	tail -n 3 $(EQUIV_BUILD)/$(1)/layout.def | grep -q '^END DESIGN' || { echo "FAIL equiv $(1): $(2) is cut short"; exit 1; }
	printf 'read_lef %s\n' $(5) > $(EQUIV_BUILD)/$(1)/netlist.tcl
	printf '%s\n' 'read_def layout.def' 'write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} layout.v' >> $(EQUIV_BUILD)/$(1)/netlist.tcl
	cd $(EQUIV_BUILD)/$(1) && $(LAYPNR) -no_init -threads $(EQUIV_THREADS) -exit netlist.tcl > netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/$(1)/netlist.log; echo "FAIL equiv $(1): no netlist from $(2)"; exit 1; }

# The stitched scan outputs have no counterpart in the RTL, which ties them low.
	sed -z -e 's/\n *scan_out,\n/\n/' -e 's/,\n *scan_out);/);/' -e 's/\n *output \[$(7):0\] scan_out;/\n wire [$(7):0] scan_out;/' \
	  $(EQUIV_BUILD)/$(1)/layout.v > $(EQUIV_BUILD)/$(1)/in/netlist.v
	grep -q '^ wire \[$(7):0\] scan_out;' $(EQUIV_BUILD)/$(1)/in/netlist.v \
	  || { echo "FAIL equiv $(1): scan_out not found in the netlist"; exit 1; }

# reference from the RTL
	cd $(EQUIV_BUILD)/$(1) && $(GATESYN) ref --top $(1) $(addprefix --lib ,$(4)) \
	  $(addprefix --blackbox ,$(6)) --remove-port scan_out \
	  -o in/reference.v --findings reference.findings $(3) > reference.log 2>&1 \
	  || { cat $(EQUIV_BUILD)/$(1)/reference.log; echo "FAIL equiv $(1): no reference"; exit 1; }

# proof
	libs=$$(echo $(4) | sed 's/ /, /g'); \
	  sed -e "s|@LIBS@|$$libs|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  $(MFIB_ROOT)/tools/$(8) > $(EQUIV_BUILD)/$(1)/job.yaml
	cd $(EQUIV_BUILD)/$(1) && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict|error|ERROR' $(EQUIV_BUILD)/$(1)/eqcheck.out; \
	  test $$status = 0 || { tail -30 $(EQUIV_BUILD)/$(1)/eqcheck.out; echo "FAIL equiv $(1): eqcheck ended with $$status"; exit 1; }
	echo "PASS equiv $(1): $(2)"
endef
