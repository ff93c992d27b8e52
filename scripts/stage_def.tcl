set stage $::env(DEF_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
write_def $::env(BUILD_DIR)/views_work/$stage.def
