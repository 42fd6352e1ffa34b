# Placed netlist with plain instance and net names, for simulation and power from its activity
#
# The VCD reader takes the dots and brackets of the synthesized names as hierarchy and bus bits,
# so every character other than letters, digits and underscores becomes an underscore.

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

set renamed 0
foreach objects [list [$block getInsts] [$block getNets]] {
    foreach object $objects {
        set name [$object getName]
        set plain [regsub -all {[^A-Za-z0-9_]} $name _]
        if {$plain eq $name} continue
        if {![$object rename $plain]} { fail "cannot rename $name to $plain" }
        incr renamed
    }
}
puts "idle_power: $renamed names made plain"

write_def $::env(PLAIN_DEF)
write_verilog $::env(PLAIN_NETLIST)
