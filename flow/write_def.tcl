read_db $::env(LAYOUT_STAGE).odb
write_def $::env(LAYOUT_STAGE).def
