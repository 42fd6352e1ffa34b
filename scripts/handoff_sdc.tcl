# Hand-off constraints of one mode that stand alone, with the port budgets' reference registers
# resolved on the final layout
# env: LEVEL, MODE_SDC (the project's file of the mode), OUT_SDC, DEF (final), LEFS, SPEF_SS, SPEF_TT,
# SPEF_FF, LIBS_SS, LIBS_TT, LIBS_FF

proc stop {message} {
    puts "FAIL handoff_sdc: $message"
    exit 1
}

foreach name {LEVEL MODE_SDC OUT_SDC DEF LEFS SPEF_SS SPEF_TT SPEF_FF LIBS_SS LIBS_TT LIBS_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corners {SS TT FF}
foreach path [concat $::env(MODE_SDC) $::env(DEF) $::env(LEFS) $::env(LIBS_SS) $::env(LIBS_TT) $::env(LIBS_FF) \
                  $::env(SPEF_SS) $::env(SPEF_TT) $::env(SPEF_FF)] {
    if {![file readable $path]} { stop "cannot read $path" }
}

# layout at every corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
foreach corner $corners { read_spef -corner $corner $::env(SPEF_$corner) }

# The project's constraints, as the sign-off reads them once the tree is built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach command {at_mean_arrival ::clock_arrival::measure ::clock_arrival::edges} {
    if {[info commands $command] eq ""} { stop "the constraints' helper defines no $command" }
}

# The mode's file and the files that it sources from beside it, in one text
proc gather {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend lines "" "# from $name" {*}[gather [file join [file dirname $path] $name]] ""
        } else {
            lappend lines $line
        }
    }
    return $lines
}

# The sign-off reads the constraints one corner at a time, and at each corner the budgets count from
# the register whose clock arrives nearest the mean there, midway between its early and late
# arrival. One file serves every corner, so it names the register whose early and late arrivals
# come nearest those of the sign-off's registers at SS and FF, where timing is judged. Registers
# with the same midway arrival can differ by some ps in their early and late ones.
set judged {SS FF}
proc reference {clock} {
    global corners judged
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { stop "no register reached by $clock" }
    set arrivals {}
    dict for {pin -} $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key edge_clock corner edge
                if {$edge_clock eq $name && $edge eq "rise"} { dict set arrivals $pin $corner $side $time }
            }
        }
    }

    # the sign-off's register at each corner, the first by name of equals
    set ordered [lmap entry [lsort -index 0 [lmap pin [dict keys $arrivals] { list [get_full_name $pin] $pin }]] { lindex $entry 1 }]
    set picks {}
    foreach corner $corners {
        set best ""
        foreach pin $ordered {
            if {![dict exists $arrivals $pin $corner max]} continue
            set off [expr {abs(([dict get $arrivals $pin $corner min] + [dict get $arrivals $pin $corner max]) / 2 - [dict get $means $corner])}]
            if {$best eq "" || $off < $best_off} {
                set best $pin
                set best_off $off
            }
        }
        if {$best eq ""} { stop "no register of $clock at $corner" }
        dict set picks $corner $best
    }

    set chosen ""
    foreach pin $ordered {
        set times [dict get $arrivals $pin]
        set worst 0.0
        foreach corner $judged {
            set pick [dict get $picks $corner]
            foreach side {min max} {
                if {![dict exists $times $corner $side]} { set worst Inf; break }
                set worst [expr {max($worst, abs([dict get $times $corner $side] - [dict get $arrivals $pick $corner $side]))}]
            }
        }
        if {$chosen eq "" || $worst < $chosen_worst} {
            set chosen $pin
            set chosen_worst $worst
        }
    }
    set text [lmap corner $corners {
        set pick [dict get $picks $corner]
        set gap 0.0
        foreach side {min max} {
            set gap [expr {max($gap, abs([dict get $arrivals $chosen $corner $side] - [dict get $arrivals $pick $corner $side]))}]
        }
        format "%s %.2f ps from %s" $corner [expr {1e12 * $gap}] [get_full_name $pick]
    }]
    puts "handoff_sdc: $name budgets count from [get_full_name $chosen], against the sign-off's register at [join $text {, at }]"
    return [get_full_name $chosen]
}

# The clocks are propagated, as on any routed layout.
set out {}
set references 0
foreach line [gather $::env(MODE_SDC)] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        lappend out "" "# clocks propagated on the final layout" "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
        set name [reference $clock]
        lappend out "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
        incr references
        continue
    }
    lappend out $line
}
if {!$references} { stop "$::env(MODE_SDC) sets no budget from the mean arrival" }
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built sdc.tcl} {
    if {[string first $word [join $out \n]] >= 0} { stop "$word is left in the $::env(LEVEL) constraints" }
}

set handle [open $::env(OUT_SDC) w]
puts $handle "# $::env(LEVEL) constraints of the final layout, written by scripts/handoff_sdc.tcl from [file tail $::env(MODE_SDC)]"
puts $handle [join $out \n]
close $handle
puts "handoff_sdc: $::env(OUT_SDC) with $references references"
