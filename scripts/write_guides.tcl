read_db $::env(GUIDE_ODB)
write_guides $::env(GUIDE_FILE)
