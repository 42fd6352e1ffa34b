# Each port's buffer beside its pin. Global placement spreads the buffers of a partition's densely
# packed key and result pins up to 30 um along the narrow columns, and their wires then run up and
# down the column. Detailed placement legalizes them from here.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} { lappend buffers $inst }
    }
    if {[llength $buffers] != 1} continue
    set inst [lindex $buffers 0]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "port buffers: $moved moved beside their pins"
