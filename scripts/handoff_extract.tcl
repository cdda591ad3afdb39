read_db $::env(DESIGN_DB)

# the flow's parasitics script stays out, because its set_layer_rc rewrites the layer resistances that extraction reads
# the platform's rules hold a single model, so every corner takes model 0
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
