foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

# one corner in the session, or the early arcs of a fast view take the slow corner's clock-to-output
write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)
