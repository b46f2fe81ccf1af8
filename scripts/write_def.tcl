# DEF of a stage database

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
puts "Wrote $::env(DEF_OUT) from $::env(DEF_DB)"
