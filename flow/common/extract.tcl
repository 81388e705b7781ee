# ============================================================================
# extract.tcl
# Parasitics of a routed database, for an ECO session that follows
# ============================================================================

# The database is not saved here, because extraction drops the router's
# patches from it.
source $::env(FLOW_COMMON)/open.tcl
read_db $::env(STAGE_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
