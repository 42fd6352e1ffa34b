# The technology LEF gives the cuts no resistance, so an extraction takes the platform's via values:
# each via layer gets the resistance of its set_layer_rc line in the given file (kilohms there).
proc set_via_resistance {file} {
    set tech [ord::get_db_tech]
    set values [open $file]
    foreach line [split [read $values] \n] {
        if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
            [$tech findLayer $via] setResistance [expr {$kilohms * 1000}]
        }
    }
    close $values
}
