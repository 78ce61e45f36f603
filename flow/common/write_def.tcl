# DEF of a saved stage
read_db $::env(DATABASE)
write_def $::env(DEF)
