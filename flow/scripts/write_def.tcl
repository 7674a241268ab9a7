# Layout database to DEF, for the open tools
read_db $::env(DB)
write_def $::env(DEF)
