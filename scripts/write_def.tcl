# Database to DEF

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
puts "write_def: wrote $::env(DEF_OUT)"
