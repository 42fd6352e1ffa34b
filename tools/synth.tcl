# gatesyn synthesis of one level at the slow corner; tools/flow.mk sets the environment

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Registers stay as the RTL names them, never merged or inverted, so that sign-off's RTL check and
# the equivalence check can pair them. The RTL's clock gates are instantiated and stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, so the tree's depth must not be added
# to port paths. A latency of 0 makes the estimate take the clock as ideal there.
set_clock_latency 0 [all_clocks]

if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
} else {
    synthesize -effort $::env(SYNTH_EFFORT)
}

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $out
