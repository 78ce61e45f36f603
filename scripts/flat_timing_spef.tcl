# Parasitics of a level's routed database, one SPEF a corner
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit's rules hold a single model, so every corner gets the same
# extraction under its own name.
foreach corner $::env(SPEF_CORNERS) {
  write_spef [file join $::env(SPEF_DIR) $::env(SPEF_NAME)_$corner.spef]
}
