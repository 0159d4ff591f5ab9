# DEF of a saved stage
#   DEF_STAGE: the stage's database, such as 3_place

read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
