# Netlist and chain table for the scan shift simulation of one placed level

proc fail {message} {
    puts "FAIL scan_shift: $message"
    exit 1
}

foreach name {LEFS DEF NETLIST CHAINS PORTS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(LEFS) $::env(DEF)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(DEF)" }
set design [$block getName]
write_verilog $::env(NETLIST)

# Chain successors of a net: scan inputs and scan_out ports reached through buffers and inverters.
# Each entry is {kind object inverted}.
proc successors {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
            continue
        }
        if {[regexp {^(BUF|HB\d)} $master]} {
            set flip 0
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set flip 1
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[successors [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
            lappend found [list port $port $inverted]
        }
    }
    return $found
}

# walk each chain from its scan_in port
set lengths {}
set inversions {}
set seen [dict create]
foreach port $::env(PORTS) {
    set bterm [$block findBTerm scan_in\[$port\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "chain $port: scan_in\[$port\] is missing or unconnected" }
    set net [$bterm getNet]
    set length 0
    set inverted 0
    while 1 {
        set next [successors $net 0]
        if {[llength $next] != 1} {
            fail "chain $port: [llength $next] successors after $length flops on net [$net getName]"
        }
        lassign [lindex $next 0] kind object flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            if {$object != $port} { fail "chain $port ends at scan_out\[$object\]" }
            break
        }
        set name [$object getName]
        if {[dict exists $seen $name]} { fail "chain $port: $name is reached twice" }
        dict set seen $name $port
        incr length
        set inverted [expr {$inverted ^ 1}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { fail "chain $port: QN of $name is unconnected" }
    }
    if {$length == 0} { fail "chain $port holds no flop" }
    lappend lengths $length
    lappend inversions $inverted
    puts "scan_shift: chain $port has $length flops, [expr {$inverted ? {inverting} : {non-inverting}}]"
}

# scan flops on no chain
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} { incr loose }
}
puts "scan_shift: [dict size $seen] flops on [llength $lengths] chains, $loose scan flops on none"

# Empty modules for the black boxes, with the ports that the netlist connects
set stubs {}
foreach master_name [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : {}}] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "black box $master_name is not in the LEFs" }
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        set sig [$mterm getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND"} continue
        set pin [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
        dict set directions $pin [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        set top [expr {[dict exists $widths $pin] ? max([dict get $widths $pin], $bit) : $bit}]
        dict set widths $pin $top
    }
    append stubs "module $master_name (\n    "
    set declarations {}
    dict for {pin top} $widths {
        set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
        lappend declarations "[dict get $directions $pin] wire $range$pin"
    }
    append stubs [join $declarations ",\n    "] "\n);\nendmodule\n\n"
}
if {[info exists ::env(STUBS)]} {
    set file [open $::env(STUBS) w]
    puts -nonewline $file $stubs
    close $file
}

# chain table and the design's instance for the testbench
set clocks {}
foreach clock {core_clk ring_clk} {
    if {[$block findBTerm $clock] ne "NULL"} { lappend clocks ".$clock\($clock\)" }
}
set width [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set file [open $::env(CHAINS) w]
puts $file "localparam int CHAINS = [llength $lengths];"
puts $file "localparam int PORT \[CHAINS\] = '{[join $::env(PORTS) {, }]};"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
puts $file "`define SCAN_DESIGN $design dut ([join $clocks {, }], .scan_en(scan_en), .scan_in(scan_in\[[expr {$width - 1}]:0\]), .scan_out(scan_out\[[expr {$width - 1}]:0\]));"
close $file
