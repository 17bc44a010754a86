# DEF of one stage's database, for pictures

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_def $::env(BUILD_DIR)/$::env(STAGE).def
