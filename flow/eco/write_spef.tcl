# ==============================================================================
# write_spef.tcl   Parasitics of the routed ECO database, one file a corner
# ==============================================================================
# CORNER_RULES pairs each corner name with its extraction rules.

read_db $::env(ROUTED_DB)

foreach {corner rules} $::env(CORNER_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
