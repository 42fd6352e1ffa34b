# Netlist of a layout with plain names, and the driver of each of its nets, for idle_power.tcl

proc fail {message} {
    puts "FAIL idle_power: $message"
    exit 1
}

foreach file [concat $::env(LEFS) $::env(DEF)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

source [file join [file dirname [info script]] idle_power_names.tcl]
puts "idle_power: [make_names_plain $block] names made plain"
write_verilog $::env(PLAIN_NETLIST)

# The simulation dumps nets, but the power analysis reads the activity of pins. It takes each load's
# activity from its driver, so the driver of each net is listed here, to be named in the dump.
set drivers [open $::env(DRIVERS) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        puts $drivers "[$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        incr count
    }
}
close $drivers
puts "idle_power: $count drivers listed"
