write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
