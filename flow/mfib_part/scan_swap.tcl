# Scan flops in place of the plain ones, with their enables on scan_en, at either level

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# OpenDB's swapMaster needs equal pins, so each flop is made again under its own name.
source $::env(KIT_SCAN_TWINS)
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} {
        if {[string match DFF* [$master getName]]} { lappend plain [$inst getName] }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    if {$dont_touch} { $inst setDoNotTouch 1 }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $plain]} { puts "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]" }
