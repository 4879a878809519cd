# DEF of the placed level, for pictures
read_db $::env(BUILD_DIR)/5_place.odb
write_def $::env(BUILD_DIR)/5_place.def
