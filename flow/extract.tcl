# Extraction of a saved routed database into a SPEF, in a session of its own
# extract_parasitics drops the router's min-area patches from the wires it
# reads, so the routing session must not extract its own database.

read_db $::env(EXTRACT_DB)

# Contact and top-via resistances, which the technology LEF leaves out, as
# sign-off's extraction sets them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
