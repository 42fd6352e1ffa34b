# Slack of one input and one output group of a level at one corner, in a session of one of two kinds:
# the hand-off's netlist, SPEF and constraints alone (SESSION=handoff, in OpenSTA), or the final
# layout with the project's constraints read as the sign-off reads them (SESSION=signoff, in OpenROAD)
# env: SESSION, LEVEL, CORNER, LIBS, SPEF, SDC, NETLIST (handoff) or DEF and LEFS (signoff), INPUTS,
# OUTPUTS (port patterns)

proc stop {message} {
    puts "FAIL handoff_sdc_check: $message"
    exit 1
}

foreach name {SESSION LEVEL CORNER LIBS SPEF SDC INPUTS OUTPUTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set session $::env(SESSION)
if {$session ni {handoff signoff}} { stop "unknown session $session" }
set design [expr {$session eq "handoff" ? "NETLIST" : "DEF LEFS"}]
foreach name $design {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
foreach path [concat $::env(LIBS) $::env(SPEF) $::env(SDC) {*}[lmap name $design { set ::env($name) }]] {
    if {![file readable $path]} { stop "cannot read $path" }
}

# A clean session knows nothing of the sign-off's helper or its variable.
if {$session eq "handoff"} {
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} { stop "$command is defined before the constraints are read" }
    }
    if {[info exists ::clock_tree_built]} { stop "clock_tree_built is set before the constraints are read" }
}

foreach lib $::env(LIBS) { read_liberty $lib }
if {$session eq "handoff"} {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
} else {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DEF)
}
read_spef $::env(SPEF)
if {$session eq "signoff"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$session eq "signoff"} {
    set_propagated_clock [all_clocks]
}

# Setup at SS and hold at FF, as the sign-off judges them
set check [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
proc worst {key direction patterns} {
    global check
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { stop "no port matches $patterns" }
    set ends [find_timing_paths -$direction $ports -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { stop "no timed path $direction $patterns" }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set pin [get_full_name [$end pin]]
    puts [format "MEASURE %s %.2f %s" $key $slack $pin]
}
worst input from $::env(INPUTS)
worst output to $::env(OUTPUTS)
