# DEF of a saved stage, for sign-off's early run and the pictures
read_db $::env(ODB)
write_def $::env(DEF)
