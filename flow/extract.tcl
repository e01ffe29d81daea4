# Extraction of a saved routed database into a SPEF, in a session of its own
# extract_parasitics drops the router's min-area patches from the wires it
# reads, so the routing session must not extract its own database.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
