# Extracts a written database in a session of its own, for a stage that
# goes on working on the database that it holds
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
