# PARASITICS FOR THE VT ECO
# Extracted in a session of its own: extract_parasitics drops the router's
# patches from the wires, so the session that writes the database must not
# run it.
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
