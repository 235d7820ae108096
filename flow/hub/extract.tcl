set platform $::env(FLOW_HOME)/platforms/asap7

# Extraction drops the router's patches from the database in memory, and a detailed route in the
# same session then saw three million violations. So the parasitics come from a session of their own.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
