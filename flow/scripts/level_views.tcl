# Abstract of a level, and its extracted parasitics once it is routed

read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

if {[info exists ::env(VIEW_SPEF)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
}
