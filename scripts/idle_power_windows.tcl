# Cuts the busy and idle windows out of the workload's dump, by the FIGURE lines of the workload run

proc fail {message} {
    puts "FAIL idle_power: $message"
    exit 1
}

foreach name {SIM_LOG VCD BUSY_VCD IDLE_VCD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

if {[catch {open $::env(SIM_LOG)} log]} { fail "cannot read $::env(SIM_LOG)" }
set text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $text]} { fail "the workload run did not pass, see $::env(SIM_LOG)" }

# Drivers of the dumped nets, by scope: DRIVERS holds pairs of scope and list from idle_power_netlist.tcl.
set driver_maps [dict create]
if {[info exists ::env(DRIVERS)]} {
    foreach {scope file} $::env(DRIVERS) {
        if {[catch {open $file} list]} { fail "cannot read $file" }
        set map [dict create]
        while {[gets $list line] >= 0} {
            lassign $line net inst pin
            dict lappend map $net [list $inst $pin]
        }
        close $list
        dict set driver_maps $scope $map
    }
}

# The power analysis reads pins, not nets. Each net of a listed scope that has a driver gets a second
# name, the driver pin under its instance, with the same identifier and so the same changes.
proc alias_header {header} {
    global driver_maps
    set result ""
    set path {}
    set map {}
    array set added {}
    foreach line [split [string trimright $header "\n"] "\n"] {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            {$scope} {
                lappend path [lindex $words 2]
                set added([llength $path]) {}
                set map [dict_or_empty $driver_maps [join $path .]]
            }
            {$var} {
                set net [lindex $words 4]
                if {[lindex $words 2] == 1 && [llength $words] == 6 && [dict exists $map $net]} {
                    foreach driver [dict get $map $net] {
                        lassign $driver inst pin
                        dict lappend added([llength $path]) $inst [list $pin [lindex $words 3]]
                    }
                }
            }
            {$upscope} {
                dict for {inst pins} $added([llength $path]) {
                    append result "\$scope module $inst \$end\n"
                    foreach item $pins {
                        lassign $item pin id
                        if {[regexp {^(.*)(\[\d+\])$} $pin -> base bit]} { set pin "$base $bit" }
                        append result "\$var wire 1 $id $pin \$end\n"
                    }
                    append result "\$upscope \$end\n"
                }
                set path [lrange $path 0 end-1]
                set map [dict_or_empty $driver_maps [join $path .]]
            }
        }
        append result $line "\n"
    }
    return $result
}

proc dict_or_empty {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return {}
}

# Text not yet handled starts at $position in $buffer, always at the start of a line.
proc refill {} {
    global vcd buffer position
    set buffer [string range $buffer $position end]
    set position 0
    set data [read $vcd 4194304]
    append buffer $data
    return [expr {$data ne ""}]
}

proc next_line {} {
    global buffer position
    while {[set newline [string first "\n" $buffer $position]] < 0} {
        if {![refill]} {
            if {$position >= [string length $buffer]} { return -code break }
            set line [string range $buffer $position end]
            set position [string length $buffer]
            return $line
        }
    }
    set line [string range $buffer $position [expr {$newline - 1}]]
    set position [expr {$newline + 1}]
    return $line
}

# Inside a window the dump is copied as it stands, from one timestamp to the next, up to the first
# timestamp after the end. Returns 0 if the dump ends or stops first.
proc copy_to {out end} {
    global buffer position
    while 1 {
        if {[string index $buffer $position] eq "#"} {
            set mark [expr {$position - 1}]
        } else {
            set mark [string first "\n#" $buffer $position]
        }
        set stamp_end -1
        if {$mark >= $position - 1} { set stamp_end [string first "\n" $buffer [expr {$mark + 1}]] }
        if {$stamp_end < 0} {
            set last [string last "\n" $buffer]
            if {$last >= $position} {
                set text [string range $buffer $position $last]
                if {[string first {$dumpoff} $text] >= 0} { return 0 }
                puts -nonewline $out $text
                set position [expr {$last + 1}]
            }
            if {![refill]} { return 0 }
            continue
        }
        set text [string range $buffer $position $mark]
        if {[string first {$dumpoff} $text] >= 0} { return 0 }
        puts -nonewline $out $text
        set position [expr {$mark + 1}]
        set next [string range $buffer [expr {$mark + 2}] [expr {$stamp_end - 1}]]
        if {$next > $end} { return 1 }
        puts $out "#$next"
        set position [expr {$stamp_end + 1}]
    }
}

# Windows in the order of time: name, start and end in ps, and the file to write
set windows {}
foreach name {busy idle} {
    set ends {}
    foreach end {start end} {
        if {![regexp -line "^FIGURE ${name}_${end}_ns (\[0-9.\]+)\$" $text -> value]} {
            fail "no FIGURE ${name}_${end}_ns in $::env(SIM_LOG)"
        }
        lappend ends [expr {round($value * 1000.0)}]
    }
    lappend windows [list $name {*}$ends $::env([string toupper $name]_VCD)]
}

set source $::env(VCD)
if {[catch {open $source} vcd]} { fail "cannot read $source" }
fconfigure $vcd -translation lf
set buffer ""
set position 0

set header ""
while 1 {
    set line [next_line]
    append header $line "\n"
    if {[string match {$enddefinitions*} $line]} break
}
if {![string match {$enddefinitions*} $line]} { fail "$source has no header" }
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} { fail "$source is not in picoseconds" }
set header [alias_header $header]

# A window starts with the value of every signal. These are kept by identifier from the last
# $dumpvars or $dumpon, which gives them all, and the window must lie in the same stretch of dump.
array set values {}
set complete 0
set block ""
set windows [lassign $windows window]
lassign $window name start end target
while {$name ne ""} {
    set line [next_line]
    set first [string index $line 0]

    if {$first eq "#"} {
        set time [string range $line 1 end]
        if {$time <= $start} continue
        if {!$complete} { fail "$name window from $start ps is not in [file tail $source]" }
        set out [open $target w]
        fconfigure $out -translation lf -buffersize 4194304
        puts -nonewline $out $header
        puts $out "#$start"
        puts $out {$dumpvars}
        foreach {id value} [array get values] {
            puts $out [expr {[string length $value] == 1 ? "$value$id" : "$value $id"}]
        }
        puts $out {$end}
        if {$time <= $end} {
            puts $out $line
            if {![copy_to $out $end]} { fail "[file tail $source] stops before the $name window ends at $end ps" }
            set complete 0
        }
        puts $out "#$end"
        close $out
        puts [format "idle_power: %s window %.1f to %.1f ns" $name [expr {$start / 1000.0}] [expr {$end / 1000.0}]]
        set windows [lassign $windows window]
        lassign $window name start end target
        continue
    }

    if {$first eq "\$"} {
        switch -- [string trim $line] {
            {$dumpvars} - {$dumpon} - {$dumpall} {
                set complete 1
                set block on
            }
            {$dumpoff} {
                set complete 0
                set block off
            }
            {$end} { set block "" }
        }
        continue
    }

    # A $dumpoff block sets every signal unknown, which stands for no activity.
    if {$block eq "off" || $line eq ""} continue
    if {$first eq "b" || $first eq "r"} {
        set space [string first " " $line]
        set values([string range $line [expr {$space + 1}] end]) [string range $line 0 [expr {$space - 1}]]
    } else {
        set values([string range $line 1 end]) $first
    }
}
close $vcd
if {$name ne ""} { fail "$name window from $start ps is not in [file tail $source]" }
