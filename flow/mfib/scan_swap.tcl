# Scan flops in place of the plain ones, all enabled by scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each flop is made again under its own name, as swapMaster needs equal pins.
source $::env(KIT_SCAN_TWINS)
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
