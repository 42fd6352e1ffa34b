# Picture of the placed top level, with the layers above M3 hidden so that the cells show
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set options {}
foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
