# Extracted timing of the routed partition at the slow and fast corners

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set reports $::env(REPORTS)
file mkdir $reports

# The technology LEF gives the cuts no resistance, so the extraction takes the platform's via
# values, as sign-off does. Without them the clock branches read about 10 ps early at FF.
source [file join [file dirname [info script]] via_resistance.tcl]
set_via_resistance $::env(KIT_LAYER_RC)

# one extraction, read for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/final.spef
read_spef $reports/final.spef

# The port delays count from the mean clock arrival on these wires, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(MFIB_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 100000 > $reports/extracted_endpoints.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} -group_path_count 5 > $reports/worst_paths.rpt
report_checks -path_delay min -format end -group_path_count 50 > $reports/hold.rpt
# the clock gates' enables, where the level has gates of its own (the top has none)
set enables [get_pins -quiet -hierarchical */ENA]
if {[llength $enables]} {
    report_checks -to $enables -format full_clock_expanded -digits 1 -group_path_count 2 > $reports/gate_enable.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# scan_en is a constant in both modes, so its tree is checked with the case analysis lifted
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/limits_scan_enable.rpt
set worst_pin ""
set worst_slew 0.0
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "worst scan enable slew %.1f ps at %s" $worst_slew $worst_pin]
set_case_analysis 0 [get_ports scan_en]
report_clock_skew
report_design_area
