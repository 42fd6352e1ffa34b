# Plain instance and net names for the activity of a netlist simulation
#
# The VCD reader takes the dots and brackets of the synthesized names as hierarchy and bus bits,
# so every character other than letters, digits and underscores becomes an underscore. Nets on
# ports keep their names. Renamed, write_verilog leaves them apart from their input ports, which
# then float in simulation.

proc make_names_plain {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        incr renamed [make_plain $inst]
    }
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]] == 0} { incr renamed [make_plain $net] }
    }
    return $renamed
}

proc make_plain {object} {
    set name [$object getName]
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    if {$plain eq $name} { return 0 }
    if {![$object rename $plain]} { fail "cannot rename $name to $plain" }
    return 1
}
