# DEF of a layout database
read_db $::env(DATABASE)
write_def $::env(DEF)
