# Parasitics of a routed database, in a session of its own: extraction drops
# the router's patches from the database in memory, so the database it reads
# is never written back.
source $::env(FLOW)/common/libraries.tcl

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
