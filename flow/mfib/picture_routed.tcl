# Picture of the routed top level, with the supply layers M8 and M9 hidden so that the wires show
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
