# Placed layout as DEF, for sign-off's early run and the pictures
read_db $::env(RESULTS_DIR)/3_place.odb
write_def [file normalize placed.def]
