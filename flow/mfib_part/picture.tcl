# Picture of the placed partition
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -width 3000 $::env(PICTURE)

# the west end and the first three levels, near enough to see the channels
save_image -area {0 0 140 95} -width 2000 [file rootname $::env(PICTURE)]_west.png
