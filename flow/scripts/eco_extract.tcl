# Extraction of the ECO's block in a session of its own, so that the ECO's
# database keeps its wires as the router wrote them (flow/scripts/eco_util.tcl,
# extracted_parasitics). Reads MOORHEN_EXTRACT_ODB, writes MOORHEN_EXTRACT_SPEF.

read_db $::env(MOORHEN_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MOORHEN_EXTRACT_SPEF)
