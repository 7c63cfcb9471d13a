read_db $::env(GUIDES_DB)
write_def $::env(GUIDES_DEF)
write_guides $::env(GUIDES_FILE)
